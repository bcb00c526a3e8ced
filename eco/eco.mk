ECO_DIR ?= build/revb
ECO_SDC := eco/constraints/func.sdc
ECO_SHIFT_SDC := eco/constraints/shift.sdc
ECO_COMMON = flow/setup.tcl flow/checks.tcl flow/timing.tcl flow/scale_spef.awk eco/eco.tcl \
  $(ECO_SDC) $(ECO_SHIFT_SDC) $(PNR_HOOKS)

# STAGES
# Each stage reads rev A from $(FLOW_DIR) or the last ECO stage, and writes only to $(ECO_DIR).
# The finish and view stages are the flow's own scripts, run on the ECO's folder.
define eco_stage
	@mkdir -p $(ECO_DIR)
	@echo "eco $(2)"
	@FLOW_DIR=$(3) ECO_DIR=$(ECO_DIR) FLOW_SDC=$(ECO_SDC) FLOW_SHIFT_SDC=$(ECO_SHIFT_SDC) \
	  $(PNR_RUN) $(1) > $(ECO_DIR)/$(2).log 2>&1 || { tail -n 40 $(ECO_DIR)/$(2).log; exit 1; }
endef

$(ECO_DIR)/1_before_missed.rpt: eco/before.tcl $(ECO_COMMON) $(FLOW_DIR)/9_final.odb
	$(call eco_stage,eco/before.tcl,1_before,$(FLOW_DIR))
	@grep -A 8 '^MISSED' $(ECO_DIR)/1_before.log

$(ECO_DIR)/2_pins.odb: eco/pins.tcl eco/pin_order.tcl doc/integration.rst $(ECO_COMMON) $(FLOW_DIR)/9_final.odb
	$(call eco_stage,eco/pins.tcl,2_pins,$(FLOW_DIR))
	@grep -A 8 '^MISSED' $(ECO_DIR)/2_pins.log

$(ECO_DIR)/8_detail_route.odb: eco/repair.tcl $(ECO_COMMON) $(ECO_DIR)/2_pins.odb
	$(call eco_stage,eco/repair.tcl,3_repair,$(FLOW_DIR))
	@grep -A 8 '^MISSED' $(ECO_DIR)/3_repair.log

$(ECO_DIR)/9_final.odb: flow/finish.tcl $(ECO_COMMON) $(ECO_DIR)/8_detail_route.odb
	$(call eco_stage,flow/finish.tcl,9_final,$(ECO_DIR))

$(ECO_DIR)/splitter_final.def $(ECO_DIR)/splitter_final.v $(ECO_DIR)/splitter_final.spef: $(ECO_DIR)/9_final.odb
	@test -f $@ || { echo "$@ is missing: delete $< to run its stage again"; exit 1; }

$(ECO_DIR)/splitter.gds: flow/merge_gds.py $(ECO_DIR)/splitter_final.def
	@echo "eco gds"
	@klayout -zz -rd routed=$(ECO_DIR)/splitter_final.def -rd merged=$@ -r flow/merge_gds.py \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	@grep '^merge_gds:' $(ECO_DIR)/gds.log

# CHANGE AGAINST REV A
$(ECO_DIR)/compare_def.txt: scripts/compare_def.py $(FLOW_DIR)/splitter_final.def $(ECO_DIR)/splitter_final.def
	@python3 scripts/compare_def.py $(FLOW_DIR)/splitter_final.def $(ECO_DIR)/splitter_final.def > $@.new; \
	  status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# EQUIVALENCE
# Rev B's routed netlist is proved equal to the RTL, as rev A's placed one is.
$(ECO_DIR)/equivalence.passed: $(ECO_DIR)/splitter_final.v $(SYNTH_NETLIST) $(RTL) tools/tools.mk $(EQUIV_TOOL_FILES)
	@rm -f $@
	$(EQUIV_RUN) $(ECO_DIR)/equivalence $(ECO_DIR)/splitter_final.v $(SYNTH_RUN_DIR)/stages $(RTL)
	@touch $@

# Each case must make its check fail, and the good inputs must pass.
ECO_CASES := tests/cases/compare_def_macro_moved.def tests/cases/compare_def_over_limit.def
PIN_ORDER_CASES := tests/cases/pin_order_missing.rst tests/cases/pin_order_repeated.rst

revb_cases:
	@python3 scripts/compare_def.py tests/cases/compare_def_start.def tests/cases/compare_def_within.def
	@for case in $(ECO_CASES); do \
	  if python3 scripts/compare_def.py tests/cases/compare_def_start.def $$case; then \
	    echo "revb_cases: $$case passed, and must fail"; exit 1; fi; \
	done
	@tclsh eco/pin_order.tcl doc/integration.rst rtl/splitter.sv
	@for case in $(PIN_ORDER_CASES); do \
	  if tclsh eco/pin_order.tcl $$case rtl/splitter.sv; then \
	    echo "revb_cases: $$case passed, and must fail"; exit 1; fi; \
	done
	@echo "revb_cases: every case fails as it must"

# VIEWS
ECO_VIEW_DIR = $(ECO_DIR)/views
ECO_VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/splitter_$(corner).lib)
ECO_VIEW_COPIES = $(ECO_VIEW_DIR)/splitter.gds $(ECO_VIEW_DIR)/splitter.v $(ECO_VIEW_DIR)/splitter.spef \
  $(ECO_VIEW_DIR)/splitter_func.sdc $(ECO_VIEW_DIR)/splitter_shift.sdc

define eco_view_session
	@mkdir -p $(ECO_VIEW_DIR)
	@echo "eco view $(1)"
	@VIEW=$(1) FLOW_DIR=$(ECO_DIR) FLOW_SDC=$(ECO_SDC) FLOW_SHIFT_SDC=$(ECO_SHIFT_SDC) VIEW_SPEF=$(call view_spef,$(ECO_DIR),$(1)) \
	  $(PNR_RUN) flow/views.tcl > $(ECO_DIR)/views_$(1).log 2>&1 || { tail -n 40 $(ECO_DIR)/views_$(1).log; exit 1; }
endef

$(ECO_VIEW_DIR)/splitter.lef: flow/views.tcl $(FLOW_COMMON) $(ECO_DIR)/9_final.odb
	$(call eco_view_session,abstract)

$(ECO_VIEW_DIR)/splitter_%.lib: flow/views.tcl $(FLOW_COMMON) $(ECO_SDC) $(ECO_DIR)/9_final.odb $(ECO_DIR)/splitter_final.spef
	$(call eco_view_session,$*)

$(eval $(call view_timing,$(ECO_DIR),splitter,$(ECO_SDC)))

$(ECO_VIEW_DIR)/splitter.gds: $(ECO_DIR)/splitter.gds
$(ECO_VIEW_DIR)/splitter.v: $(ECO_DIR)/splitter_final.v
$(ECO_VIEW_DIR)/splitter.spef: $(ECO_DIR)/splitter_final.spef
$(ECO_VIEW_DIR)/splitter_func.sdc: $(ECO_SDC)
$(ECO_VIEW_DIR)/splitter_shift.sdc: $(ECO_SHIFT_SDC)

$(ECO_VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# The abstract's pins must sit on rev B's edges, and rev A's abstract must fail that check.
$(ECO_VIEW_DIR)/edges.passed: scripts/check_abstract.py $(ECO_VIEW_DIR)/splitter.lef $(VIEW_DIR)/splitter.lef
	python3 scripts/check_abstract.py --sum-edge east $(ECO_VIEW_DIR)/splitter.lef
	@if python3 scripts/check_abstract.py --sum-edge east $(VIEW_DIR)/splitter.lef > $(ECO_VIEW_DIR)/edges_case.log; then \
	  echo "rev A's abstract passed rev B's edges, and must fail"; exit 1; fi
	@tail -n 1 $(ECO_VIEW_DIR)/edges_case.log
	@touch $@

.PHONY: eco_before eco_pins eco_repair revb revb_equivalence revb_cases revb_views
eco_before: $(ECO_DIR)/1_before_missed.rpt
eco_pins: $(ECO_DIR)/2_pins.odb
eco_repair: $(ECO_DIR)/8_detail_route.odb
revb: $(ECO_DIR)/1_before_missed.rpt $(ECO_DIR)/splitter.gds $(ECO_DIR)/compare_def.txt $(ECO_DIR)/equivalence.passed
revb_equivalence: $(ECO_DIR)/equivalence.passed
revb_views: $(ECO_VIEW_DIR)/splitter.lef $(ECO_VIEW_LIBERTY) $(ECO_VIEW_COPIES) $(ECO_VIEW_DIR)/edges.passed \
  $(ECO_VIEW_DIR)/timing.passed

# FLOORPLAN PICTURE
# Both revisions and the 12-bank derivative in one picture, for the README.
PICTURE_LEFS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef)

doc/floorplan.png: scripts/floorplan_picture.py $(FLOW_DIR)/splitter_final.def $(ECO_DIR)/splitter_final.def \
  build/bank12/flow/splitter_final.def
	python3 scripts/floorplan_picture.py $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --panel "Rev A, tower sums north=$(FLOW_DIR)/splitter_final.def" \
	  --panel "Rev B, tower sums east=$(ECO_DIR)/splitter_final.def" \
	  --panel "12-bank derivative splitter_12bank, rows M and N facing=build/bank12/flow/splitter_final.def" $@

picture: doc/floorplan.png
