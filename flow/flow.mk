FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/splitter.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
# The layout runs on 4 threads whatever the machine offers, because the placer's and router's
# results change with the thread count and a layout must repeat exactly.
FLOW_THREADS := 4
FLOW_CHECK_LIMITS ?=
FLOW_SETTINGS ?=

export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_THREADS FLOW_SETTINGS

FLOW_COMMON = flow/setup.tcl flow/checks.tcl $(FLOW_SETTINGS)

# STAGES
# Scan flops go in before the grid is built, because the swap crashes once it exists.
define flow_stage
	@mkdir -p $(FLOW_DIR)
	@echo "stage $(1)"
	@$(3) $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || { tail -n 40 $(FLOW_DIR)/$(2).log; exit 1; }
endef

$(FLOW_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC)
	$(call flow_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_DIR)/1_floorplan.odb
	$(call flow_stage,scan_swap,2_scan_swap)

$(FLOW_DIR)/3_pdn.odb: flow/pdn.tcl $(FLOW_DIR)/2_scan_swap.odb
	$(call flow_stage,pdn,3_pdn)

$(FLOW_DIR)/4_global_place.odb: flow/global_place.tcl $(FLOW_DIR)/3_pdn.odb
	$(call flow_stage,global_place,4_global_place)

# Spare groups join the design after global placement, so that stitching takes their flops in.
$(FLOW_DIR)/4_spares.odb: flow/spares.tcl $(FLOW_DIR)/4_global_place.odb
	$(call flow_stage,spares,4_spares)

$(FLOW_DIR)/5_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_DIR)/4_spares.odb
	$(call flow_stage,scan_stitch,5_scan_stitch,FLOW_INPUT_STAGE=4_spares)

$(FLOW_DIR)/6_detail_place.odb: flow/detail_place.tcl $(FLOW_DIR)/5_scan_stitch.odb
	$(call flow_stage,detail_place,6_detail_place)

# The stage writes these beside its database. One that is missing stops make, since the
# database alone would not make the stage run again.
$(FLOW_DIR)/splitter_placed.def $(FLOW_DIR)/splitter_placed.v: $(FLOW_DIR)/6_detail_place.odb
	@test -f $@ || { echo "$@ is missing: delete $< to run its stage again"; exit 1; }

# Behind the tree every stage times both modes at both corners with the clocks propagated.
FLOW_TIMED = $(FLOW_COMMON) flow/timing.tcl flow/scale_spef.awk flow/extract.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)

# A level that extracts its routed wires as sign-off does runs the open extractor on a DEF.
export EXTRACTION_RUN := $(OPENROAD_RUN)

$(FLOW_DIR)/7_clock_tree.odb: flow/clock_tree.tcl $(FLOW_TIMED) $(PNR_HOOKS) $(FLOW_DIR)/6_detail_place.odb
	$(call flow_stage,clock_tree,7_clock_tree)

$(FLOW_DIR)/8_global_route.odb: flow/global_route.tcl $(FLOW_TIMED) $(FLOW_DIR)/7_clock_tree.odb
	$(call flow_stage,global_route,8_global_route)

$(FLOW_DIR)/8_detail_route.odb: flow/detail_route.tcl $(FLOW_TIMED) $(FLOW_DIR)/8_global_route.odb
	$(call flow_stage,detail_route,8_detail_route)

# A level can mend the last misses of its routed layout in a stage of its own, whose script
# FLOW_ROUTE_REPAIR names, and the finish then reads that stage's database.
FLOW_ROUTE_REPAIR ?=
FINISH_INPUT := $(if $(FLOW_ROUTE_REPAIR),8_repair,8_detail_route)

$(FLOW_DIR)/8_repair.odb: $(FLOW_ROUTE_REPAIR) $(FLOW_TIMED) $(FLOW_DIR)/8_detail_route.odb
	@echo "stage route_repair"
	@$(PNR_RUN) $(FLOW_ROUTE_REPAIR) > $(FLOW_DIR)/8_repair.log 2>&1 || { tail -n 40 $(FLOW_DIR)/8_repair.log; exit 1; }
	@grep -E '^repair: [0-9]' $(FLOW_DIR)/8_repair.log

$(FLOW_DIR)/9_final.odb: flow/finish.tcl $(FLOW_TIMED) $(FLOW_DIR)/$(FINISH_INPUT).odb
	$(call flow_stage,finish,9_final,FLOW_INPUT_STAGE=$(FINISH_INPUT))

$(FLOW_DIR)/splitter_final.def $(FLOW_DIR)/splitter_final.v $(FLOW_DIR)/splitter_final.spef: $(FLOW_DIR)/9_final.odb
	@test -f $@ || { echo "$@ is missing: delete $< to run its stage again"; exit 1; }

# GDS
# The routed DEF is streamed with the kit's layouts of the cells and SRAMs in place of their LEF.
$(FLOW_DIR)/splitter.gds: flow/merge_gds.py $(FLOW_DIR)/splitter_final.def
	@echo "stage gds"
	@klayout -zz -rd routed=$(FLOW_DIR)/splitter_final.def -rd merged=$@ -r flow/merge_gds.py \
	  > $(FLOW_DIR)/gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep '^merge_gds:' $(FLOW_DIR)/gds.log

# VIEWS
# Each corner's timing view is written in a session of its own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output.
# A derivative level names the cell of its views in VIEW_CELL. Its database keeps the top module
# splitter, and every view takes the cell name as it is written.
VIEW_CELL ?= splitter
VIEW_DIR = $(FLOW_DIR)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_CELL)_$(corner).lib)
VIEW_SDC = $(VIEW_DIR)/$(VIEW_CELL)_func.sdc $(VIEW_DIR)/$(VIEW_CELL)_shift.sdc

# A corner's parasitics: the finish stage's nominal extraction, and its copies scaled for the slow
# and fast corners.
view_spef = $(1)/splitter_final.spef$(if $(findstring slow,$(2)),.slow)$(if $(findstring fast,$(2)),.fast)

define view_session
	@mkdir -p $(VIEW_DIR)
	@echo "view $(1)"
	@VIEW=$(1) VIEW_CELL=$(VIEW_CELL) VIEW_SPEF=$(call view_spef,$(FLOW_DIR),$(1)) \
	  $(PNR_RUN) flow/views.tcl > $(FLOW_DIR)/views_$(1).log 2>&1 || { tail -n 40 $(FLOW_DIR)/views_$(1).log; exit 1; }
endef

# TIMING OF THE VIEWS
# Each corner's Liberty is held to the routed block timed on that corner's parasitics, in a
# session of its own.
# $(call view_timing,FOLDER,VIEW CELL,FUNCTION SDC)
define view_timing
$(1)/views/timing_%.txt: scripts/view_timing.tcl $$(FLOW_COMMON) $(3) $(1)/splitter_final.def $(1)/splitter_final.spef
	@mkdir -p $(1)/views
	@echo "view timing $$*"
	@VIEW=$$* VIEW_TIMING=$$@ VIEW_DEF=$(1)/splitter_final.def VIEW_SPEF=$$(call view_spef,$(1),$$*) FLOW_SDC=$(3) \
	  $$(OPENROAD_RUN) scripts/view_timing.tcl > $(1)/views/timing_$$*.log 2>&1 || { tail -n 20 $(1)/views/timing_$$*.log; exit 1; }

$(1)/views/timing.passed: scripts/check_view_timing.py $$(foreach corner,$$(VIEW_CORNERS),$(1)/views/$(2)_$$(corner).lib $(1)/views/timing_$$(corner).txt)
	@rm -f $$@
	python3 scripts/check_view_timing.py $$(foreach corner,$$(VIEW_CORNERS),$(1)/views/$(2)_$$(corner).lib=$(1)/views/timing_$$(corner).txt)
	@touch $$@
endef

$(VIEW_DIR)/$(VIEW_CELL).lef: flow/views.tcl $(FLOW_COMMON) $(FLOW_DIR)/9_final.odb
	$(call view_session,abstract)

$(VIEW_DIR)/$(VIEW_CELL)_%.lib: flow/views.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/9_final.odb $(FLOW_DIR)/splitter_final.spef
	$(call view_session,$*)

$(eval $(call view_timing,$(FLOW_DIR),$(VIEW_CELL),$(FLOW_SDC)))

# The slow view timed on the nominal wires must fail the check.
$(VIEW_DIR)/timing_case.passed: $(VIEW_DIR)/timing.passed
	@echo "view timing case: slow view on nominal wires"
	@VIEW=slow_1p08V_125C VIEW_TIMING=$(VIEW_DIR)/timing_case.txt VIEW_DEF=$(FLOW_DIR)/splitter_final.def \
	  VIEW_SPEF=$(FLOW_DIR)/splitter_final.spef \
	  $(OPENROAD_RUN) scripts/view_timing.tcl > $(VIEW_DIR)/timing_case.log 2>&1 || { tail -n 20 $(VIEW_DIR)/timing_case.log; exit 1; }
	@if python3 scripts/check_view_timing.py $(VIEW_DIR)/$(VIEW_CELL)_slow_1p08V_125C.lib=$(VIEW_DIR)/timing_case.txt \
	  > $(VIEW_DIR)/timing_case.out; then echo "the slow view passed on nominal wires, and must fail"; exit 1; fi
	@grep -E 'largest|FAIL' $(VIEW_DIR)/timing_case.out
	@touch $@

# KLayout writes its own time stamps into a GDS, so the flow's GDS is copied where the cell keeps
# its name.
ifeq ($(VIEW_CELL),splitter)
$(VIEW_DIR)/splitter.gds: $(FLOW_DIR)/splitter.gds
	@mkdir -p $(@D)
	cp $< $@
else
$(VIEW_DIR)/$(VIEW_CELL).gds: flow/rename_gds.py $(FLOW_DIR)/splitter.gds
	@mkdir -p $(@D)
	klayout -zz -rd source=$(FLOW_DIR)/splitter.gds -rd renamed=$@ -rd cell=$(VIEW_CELL) -r flow/rename_gds.py
endif

# Only the module's declaration names the top in the netlist, and only the design line in the SPEF.
$(VIEW_DIR)/$(VIEW_CELL).v: $(FLOW_DIR)/splitter_final.v
	@mkdir -p $(@D)
	sed 's/^module splitter /module $(VIEW_CELL) /' $< > $@
	@grep -q '^module $(VIEW_CELL) ' $@

$(VIEW_DIR)/$(VIEW_CELL).spef: $(FLOW_DIR)/splitter_final.spef
	@mkdir -p $(@D)
	sed 's/^\*DESIGN "splitter"$$/*DESIGN "$(VIEW_CELL)"/' $< > $@
	@grep -q '^\*DESIGN "$(VIEW_CELL)"$$' $@

$(VIEW_DIR)/$(VIEW_CELL)_func.sdc: $(FLOW_SDC)
$(VIEW_DIR)/$(VIEW_CELL)_shift.sdc: $(FLOW_SHIFT_SDC)

$(VIEW_SDC):
	@mkdir -p $(@D)
	cp $< $@

# The abstract's pins must sit on the edges of rev A's floorplan, and its macro must carry the
# cell name.
$(VIEW_DIR)/edges.passed: scripts/check_abstract.py $(VIEW_DIR)/$(VIEW_CELL).lef
	python3 scripts/check_abstract.py --sum-edge north --macro $(VIEW_CELL) $(VIEW_DIR)/$(VIEW_CELL).lef
	@touch $@

# CHECKS AND PICTURE
$(FLOW_DIR)/check_floorplan.passed: scripts/check_floorplan.tcl $(FLOW_DIR)/6_detail_place.odb $(FLOW_CHECK_LIMITS)
	@rm -f $@
	@FLOW_ODB=$(FLOW_DIR)/6_detail_place.odb FLOW_CHECK_LIMITS=$(FLOW_CHECK_LIMITS) \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(FLOW_DIR)/check_floorplan.log; \
	  [ $$status -eq 0 ] && touch $@

doc/placed.png doc/final.png: doc/%.png: flow/picture.tcl $(FLOW_DIR)/splitter_%.def
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/picture.tcl > $(FLOW_DIR)/picture_$*.log 2>&1 || { tail -n 20 $(FLOW_DIR)/picture_$*.log; exit 1; }
	convert $(FLOW_DIR)/$*.png -colors 32 PNG8:$@

.PHONY: floorplan scan_swap pdn global_place spares scan_stitch detail_place check_floorplan picture
.PHONY: cts route final gds views
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan_swap: $(FLOW_DIR)/2_scan_swap.odb
pdn: $(FLOW_DIR)/3_pdn.odb
global_place: $(FLOW_DIR)/4_global_place.odb
spares: $(FLOW_DIR)/4_spares.odb
scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
detail_place: $(FLOW_DIR)/6_detail_place.odb
check_floorplan: $(FLOW_DIR)/check_floorplan.passed
picture: doc/placed.png doc/final.png
cts: $(FLOW_DIR)/7_clock_tree.odb
route: $(FLOW_DIR)/8_detail_route.odb
final: $(FLOW_DIR)/9_final.odb
gds: $(FLOW_DIR)/splitter.gds
views: $(VIEW_DIR)/$(VIEW_CELL).lef $(VIEW_LIBERTY) $(VIEW_DIR)/$(VIEW_CELL).gds $(VIEW_DIR)/$(VIEW_CELL).v \
  $(VIEW_DIR)/$(VIEW_CELL).spef $(VIEW_SDC) $(VIEW_DIR)/edges.passed $(VIEW_DIR)/timing.passed \
  $(if $(filter splitter,$(VIEW_CELL)),$(VIEW_DIR)/timing_case.passed)
