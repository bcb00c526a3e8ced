METAL_SEGMENT ?= 480
METAL_BASE_REVA ?= $(FLOW_DIR)
METAL_BASE_REVB ?= $(ECO_DIR)
METAL_FILES = flow/setup.tcl flow/checks.tcl flow/timing.tcl eco/eco.tcl eco/metal/def_nets.py $(PNR_HOOKS)

# $(call metal_route,LEVEL,PASS)
define metal_route
METAL_DEF=build/$(1)/1_map.def METAL_NETS=build/$(1)/route_nets.txt \
	  METAL_BRANCHES=build/$(1)/branch_nets.txt METAL_OUT=build/$(1)/2_route_$(2)_session.def \
	  METAL_DRC=build/$(1)/2_route_$(2)_drc.rpt METAL_TOP_LAYER=Metal3 FLOW_DIR=build/$(1) FLOW_THREADS=$(FLOW_THREADS) \
	  $(PNR_RUN) eco/metal/route.tcl > build/$(1)/2_route_$(2).log 2>&1 || { tail -n 20 build/$(1)/2_route_$(2).log; exit 1; }; \
	  echo "route pass $(2): $$(grep -c '^violation type' build/$(1)/2_route_$(2)_drc.rpt || true) markers in the routing session"
endef

# LEVELS
# $(call metal_level,NAME,BASE FOLDER,FUNCTION SDC,SHIFT SDC)
# Each level reads only its base's DEF and writes only to build/NAME.
define metal_level
$(1)_DIR := build/$(1)

build/$(1)/1_map.def: eco/metal/map.tcl $$(METAL_FILES) $(2)/splitter_final.def
	@mkdir -p build/$(1)
	@echo "metal $(1) map"
	@METAL_BASE_DEF=$(2)/splitter_final.def METAL_DIR=build/$(1) METAL_SEGMENT=$$(METAL_SEGMENT) \
	  FLOW_DIR=build/$(1) FLOW_THREADS=$$(FLOW_THREADS) \
	  $$(PNR_RUN) eco/metal/map.tcl > build/$(1)/1_map.log 2>&1 || { tail -n 20 build/$(1)/1_map.log; exit 1; }
	@grep '^map: [0-9]' build/$(1)/1_map.log

# A second pass adds the neighbours of the first pass's markers that hold no Via3 or higher, so
# that the router may move them on Metal1 to Metal3 as well.
build/$(1)/2_route.def: eco/metal/route.tcl $$(METAL_FILES) build/$(1)/1_map.def
	@echo "metal $(1) route"
	@cp build/$(1)/touched_nets.txt build/$(1)/route_nets.txt
	@$$(call metal_route,$(1),1)
	@python3 eco/metal/def_nets.py --def build/$(1)/1_map.def --nets build/$(1)/route_nets.txt \
	  --markers build/$(1)/2_route_1_drc.rpt --layers Metal1,Metal2,Metal3 --margin 1000
	@$$(call metal_route,$(1),2)
	@python3 eco/metal/def_nets.py --def build/$(1)/1_map.def --nets build/$(1)/route_nets.txt \
	  --branches build/$(1)/branch_nets.txt --routed build/$(1)/2_route_2_session.def --out $$@

build/$(1)/9_final.odb: eco/metal/finish.tcl $$(METAL_FILES) $(3) $(4) build/$(1)/2_route.def
	@echo "metal $(1) finish"
	@ECO_DIR=build/$(1) FLOW_DIR=build/$(1) FLOW_SDC=$(3) FLOW_SHIFT_SDC=$(4) FLOW_THREADS=$$(FLOW_THREADS) \
	  $$(PNR_RUN) eco/metal/finish.tcl > build/$(1)/9_final.log 2>&1 || { tail -n 40 build/$(1)/9_final.log; exit 1; }
	@sed -n '/^CHANGED PATHS/,/^Startpoint/p' build/$(1)/9_final.log | grep -v '^Startpoint'

build/$(1)/splitter_final.def build/$(1)/splitter_final.v build/$(1)/splitter_final.spef: build/$(1)/9_final.odb
	@test -f $$@ || { echo "$$@ is missing: delete $$< to run its stage again"; exit 1; }

build/$(1)/splitter.gds: flow/merge_gds.py build/$(1)/splitter_final.def
	@echo "metal $(1) gds"
	@klayout -zz -rd routed=build/$(1)/splitter_final.def -rd merged=$$@ -r flow/merge_gds.py \
	  > build/$(1)/gds.log 2>&1 || { tail -n 20 build/$(1)/gds.log; exit 1; }
	@grep '^merge_gds:' build/$(1)/gds.log

.PHONY: $(1)
$(1): build/$(1)/splitter.gds build/$(1)/splitter_final.spef build/$(1)/splitter_final.v
endef

$(eval $(call metal_level,reva1,$(METAL_BASE_REVA),constraints/func.sdc,constraints/shift.sdc))
$(eval $(call metal_level,revb1,$(METAL_BASE_REVB),eco/constraints/func.sdc,eco/constraints/shift.sdc))

# VIEWS
# The hand-off set of each metal-only level, as rev A and rev B have theirs. The abstract's pins
# must sit on the edges of the level's base.
# $(call metal_views,NAME,FUNCTION SDC,SHIFT SDC,SUM EDGE)
define metal_views
build/$(1)/views/splitter.lef: flow/views.tcl $$(FLOW_COMMON) build/$(1)/9_final.odb
	@mkdir -p build/$(1)/views
	@echo "$(1) view abstract"
	@VIEW=abstract FLOW_DIR=build/$(1) FLOW_SDC=$(2) FLOW_SHIFT_SDC=$(3) \
	  $$(PNR_RUN) flow/views.tcl > build/$(1)/views_abstract.log 2>&1 || { tail -n 40 build/$(1)/views_abstract.log; exit 1; }

build/$(1)/views/splitter_%.lib: flow/views.tcl $$(FLOW_COMMON) $(2) build/$(1)/9_final.odb build/$(1)/splitter_final.spef
	@mkdir -p build/$(1)/views
	@echo "$(1) view $$*"
	@VIEW=$$* FLOW_DIR=build/$(1) FLOW_SDC=$(2) FLOW_SHIFT_SDC=$(3) VIEW_SPEF=$$(call view_spef,build/$(1),$$*) \
	  $$(PNR_RUN) flow/views.tcl > build/$(1)/views_$$*.log 2>&1 || { tail -n 40 build/$(1)/views_$$*.log; exit 1; }

$$(eval $$(call view_timing,build/$(1),splitter,$(2)))

build/$(1)/views/splitter.gds: build/$(1)/splitter.gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/splitter.v: build/$(1)/splitter_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/splitter.spef: build/$(1)/splitter_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/splitter_func.sdc: $(2)
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/splitter_shift.sdc: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/views/edges.passed: scripts/check_abstract.py build/$(1)/views/splitter.lef
	python3 scripts/check_abstract.py --sum-edge $(4) build/$(1)/views/splitter.lef
	@touch $$@

.PHONY: $(1)_views
$(1)_views: build/$(1)/views/splitter.lef $$(foreach corner,$$(VIEW_CORNERS),build/$(1)/views/splitter_$$(corner).lib) \
  build/$(1)/views/splitter.gds build/$(1)/views/splitter.v build/$(1)/views/splitter.spef \
  build/$(1)/views/splitter_func.sdc build/$(1)/views/splitter_shift.sdc build/$(1)/views/edges.passed \
  build/$(1)/views/timing.passed
endef

$(eval $(call metal_views,reva1,constraints/func.sdc,constraints/shift.sdc,north))
$(eval $(call metal_views,revb1,eco/constraints/func.sdc,eco/constraints/shift.sdc,east))

# SPLICE CASES
# tests/cases/splice_routed.def is rev B1's routed branch of net35284, whose Metal1 bridge and via
# close a loop with the held wiring and must be dropped. splice_loop_routed.def adds a second joint
# on Metal3, which the splice must refuse.
SPLICE_CASE = --def tests/cases/splice_base.def --nets /dev/null --branches tests/cases/splice_branches.txt

.PHONY: splice_cases
splice_cases: eco/metal/def_nets.py
	@mkdir -p build/splice_cases
	@python3 eco/metal/def_nets.py $(SPLICE_CASE) --routed tests/cases/splice_routed.def --out build/splice_cases/routed.def
	@if grep -q "Metal1 ( 4789440 1071420 ) ( \* 1071840 )" build/splice_cases/routed.def; then \
	  echo "splice_cases: the looping bridge of net35284 is still in the splice"; exit 1; fi
	@if python3 eco/metal/def_nets.py $(SPLICE_CASE) --routed tests/cases/splice_loop_routed.def \
	  --out build/splice_cases/loop.def; then echo "splice_cases: the loop case passed, and must fail"; exit 1; fi
	@echo "splice_cases: the bridge is dropped and the loop case fails"
