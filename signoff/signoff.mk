SIGNOFF_THREADS ?= 6
ROUTED_DEF := $(FLOW_DIR)/$(TOP)_final.def
ROUTED_NETLIST := $(FLOW_DIR)/$(TOP)_final.v
SIGNOFF_REPORT = $(SIGNOFF)/$(TOP)
TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# FEED POINTS
# The file is committed, so that CI can read the configuration on a checkout with no layout. A
# new grid shows up as a change to it.
POWER_SOURCES := signoff/power_sources.toml

$(POWER_SOURCES): scripts/power_sources.py $(ROUTED_DEF)
	python3 scripts/power_sources.py $(ROUTED_DEF) $@

power_sources: $(POWER_SOURCES)

# WHOLE RUN
# Only SIGNOFF PASS counts. Both revisions run with the release bars, so nothing may stand open
# in signoff/pending, and an OPEN verdict fails here as well.
# $(call signoff_whole,CONFIG,NAME)
define signoff_whole
	@mkdir -p $(SIGNOFF)
	signoff run $(1) --release -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF)/$(2).log
	@verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF)/$(2).log | tail -n 1); \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    "SIGNOFF OPEN"*) echo "$@: open items remain in signoff/pending"; exit 1 ;; \
	    "") echo "$@: no verdict"; exit 1 ;; \
	    *) exit 1 ;; \
	  esac
endef

# A judge_ target runs the command alone and has no prerequisites, so that it builds nothing and
# writes no stamp. The lanes of make signoff call these, after everything has been built.
judge_$(TOP):
	$(call signoff_whole,$(CONFIG),$(TOP))

# Rev B is the ECO of the routed rev A, on the same grid and feed points.
judge_$(TOP)_revb:
	$(call signoff_whole,signoff/$(TOP)_revb.toml,$(TOP)_revb)

signoff_run: $(POWER_SOURCES)
	$(MAKE) --no-print-directory judge_$(TOP)

signoff_revb_run: $(POWER_SOURCES)
	$(MAKE) --no-print-directory judge_$(TOP)_revb

# CLOCK TREES
# CLOCK_TREES_LIMITS names a Tcl file that overrides the limits, and a case in tests/cases/ must
# then fail. The check always runs, since it takes under a minute.
CLOCK_TREES_LIMITS ?=
CLOCK_TREES_DIR := build/checks/clock_trees

clock_trees: $(FLOW_DIR)/9_final.odb
	@mkdir -p $(CLOCK_TREES_DIR)
	@CLOCK_TREES_LIMITS=$(CLOCK_TREES_LIMITS) $(PNR_RUN) scripts/clock_trees.tcl \
	  > $(CLOCK_TREES_DIR)/clock_trees.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|clock_trees)' $(CLOCK_TREES_DIR)/clock_trees.log || tail -n 20 $(CLOCK_TREES_DIR)/clock_trees.log; \
	  [ $$status -eq 0 ] && grep -q '^clock_trees: PASS' $(CLOCK_TREES_DIR)/clock_trees.log

# CURRENT DENSITY
# Reads the segment currents of the last whole run. CURRENT_FILES can name a case instead, and
# tests/cases/VDD.current_over.csv must fail.
CURRENT_FILES ?= $(SIGNOFF_REPORT)/ir/VDD.current.csv $(SIGNOFF_REPORT)/ir/VSS.current.csv
SRAM_LEFS := $(foreach master,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)

current_density:
	python3 scripts/current_density.py $(addprefix --macro-lef ,$(SRAM_LEFS)) $(TECH_LEF) $(ROUTED_DEF) $(CURRENT_FILES)

# REV B CHECKS
# The same own checks on the ECO's layout, with rev B's constraints and the tower sums on the east
# edge. The floorplan check reads the routed database, since rev B has no placement of its own.
REVB_REPORT = $(SIGNOFF)/$(TOP)_revb
REVB_CHECKS := build/checks/revb

revb_scan_shift: $(ECO_DIR)/splitter_final.v
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(ECO_DIR)/splitter_final.v

revb_xcheck: $(ECO_DIR)/splitter_final.v
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO_DIR)/splitter_final.v XCHECK_DIR=$(REVB_CHECKS)/xcheck

revb_check: $(ECO_DIR)/9_final.odb
	@mkdir -p $(REVB_CHECKS)
	@FLOW_ODB=$(ECO_DIR)/9_final.odb FLOW_CHECK_LIMITS=eco/check_floorplan.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(REVB_CHECKS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(REVB_CHECKS)/check_floorplan.log; \
	  [ $$status -eq 0 ]

revb_clock_trees: $(ECO_DIR)/9_final.odb
	@mkdir -p $(REVB_CHECKS)
	@FLOW_DIR=$(ECO_DIR) FLOW_SDC=$(ECO_SDC) FLOW_SHIFT_SDC=$(ECO_SHIFT_SDC) $(PNR_RUN) scripts/clock_trees.tcl \
	  > $(REVB_CHECKS)/clock_trees.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|clock_trees)' $(REVB_CHECKS)/clock_trees.log || tail -n 20 $(REVB_CHECKS)/clock_trees.log; \
	  [ $$status -eq 0 ] && grep -q '^clock_trees: PASS' $(REVB_CHECKS)/clock_trees.log

revb_current_density:
	python3 scripts/current_density.py $(addprefix --macro-lef ,$(SRAM_LEFS)) $(TECH_LEF) $(ECO_DIR)/$(TOP)_final.def \
	  $(REVB_REPORT)/ir/VDD.current.csv $(REVB_REPORT)/ir/VSS.current.csv

# Rev A's database, with its tower sums north, must fail rev B's floorplan check.
revb_check_case: $(FLOW_DIR)/9_final.odb
	@mkdir -p $(REVB_CHECKS)
	@if FLOW_ODB=$(FLOW_DIR)/9_final.odb FLOW_CHECK_LIMITS=eco/check_floorplan.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(REVB_CHECKS)/check_floorplan_case.log 2>&1; then \
	  echo "revb_check_case: rev A passed rev B's floorplan check, and must fail"; exit 1; fi
	@grep -E '^FAIL' $(REVB_CHECKS)/check_floorplan_case.log

.PHONY: revb_scan_shift revb_xcheck revb_check revb_check_case revb_clock_trees revb_current_density

# METAL-ONLY REVISIONS
# A1 and B1 carry the own checks of A and B on their routed netlists and databases. The unknown
# output check runs the patched RTL, which the patch of the ECO gives as its case. The spare check
# is not run, since the ECO takes spares off their ties.
# $(call metal_checks,LEVEL,FUNCTION SDC,SHIFT SDC,FLOORPLAN LIMITS)
define metal_checks
$(1)_scan_shift: build/$(1)/splitter_final.v
	$$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=build/$(1)/splitter_final.v

$(1)_xcheck: build/$(1)/splitter_final.v
	$$(MAKE) --no-print-directory xcheck XCHECK_CASE=eco/full_scale.patch \
	  XCHECK_NETLIST=build/$(1)/splitter_final.v XCHECK_DIR=build/checks/$(1)/xcheck

$(1)_check: build/$(1)/9_final.odb
	@mkdir -p build/checks/$(1)
	@FLOW_ODB=build/$(1)/9_final.odb FLOW_CHECK_LIMITS=$(4) \
	  $$(PNR_RUN) scripts/check_floorplan.tcl > build/checks/$(1)/check_floorplan.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|check_floorplan)' build/checks/$(1)/check_floorplan.log; \
	  [ $$$$status -eq 0 ]

$(1)_clock_trees: build/$(1)/9_final.odb
	@mkdir -p build/checks/$(1)
	@FLOW_DIR=build/$(1) FLOW_SDC=$(2) FLOW_SHIFT_SDC=$(3) $$(PNR_RUN) scripts/clock_trees.tcl \
	  > build/checks/$(1)/clock_trees.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|clock_trees)' build/checks/$(1)/clock_trees.log || tail -n 20 build/checks/$(1)/clock_trees.log; \
	  [ $$$$status -eq 0 ] && grep -q '^clock_trees: PASS' build/checks/$(1)/clock_trees.log

$(1)_current_density:
	python3 scripts/current_density.py $$(addprefix --macro-lef ,$$(SRAM_LEFS)) $$(TECH_LEF) build/$(1)/$$(TOP)_final.def \
	  $$(SIGNOFF)/$$(TOP)_$(1)/ir/VDD.current.csv $$(SIGNOFF)/$$(TOP)_$(1)/ir/VSS.current.csv

judge_$$(TOP)_$(1):
	$$(call signoff_whole,signoff/$$(TOP)_$(1).toml,$$(TOP)_$(1))

signoff_$(1)_run: $$(POWER_SOURCES) $$(ECO_DESIGN) $$(ECO_SYNTH_NETLIST)
	$$(MAKE) --no-print-directory judge_$$(TOP)_$(1)

$(1)_extra_drc: $$(ECO_DESIGN) $$(ECO_SYNTH_NETLIST)
	signoff run signoff/$$(TOP)_$(1)_extra_rules.toml --only drc 2>&1 | tee $$(SIGNOFF)/$$(TOP)_$(1)_extra_rules.log

.PHONY: $(1)_scan_shift $(1)_xcheck $(1)_check $(1)_clock_trees $(1)_current_density signoff_$(1)_run judge_$$(TOP)_$(1) $(1)_extra_drc
endef

$(eval $(call metal_checks,reva1,constraints/func.sdc,constraints/shift.sdc,))
$(eval $(call metal_checks,revb1,eco/constraints/func.sdc,eco/constraints/shift.sdc,eco/check_floorplan.tcl))

# SIGN-OFF
# The layouts are built first, two at a time, and a failure there ends the target. The five whole
# runs go in two lanes side by side, since each peaks near 12 GB (the 12-bank level more), and the
# lanes only call the sign-off command, so they share no stamp. The own checks follow one at a
# time, because several of them share a stamp and a build folder, and then the hand-off views of
# every level, three sessions at a time. Every step runs even when an earlier one fails, so that
# one run lists all that is open.
SIGNOFF_LANES := judge_$(TOP):judge_$(TOP)_reva1:judge_$(TOP)_revb1 judge_splitter_12bank:judge_$(TOP)_revb
SIGNOFF_CHECKS := scan_shift_routed xcheck check clock_trees check_spares current_density \
  revb_scan_shift revb_xcheck revb_check revb_clock_trees revb_current_density \
  reva1_scan_shift reva1_xcheck reva1_check reva1_clock_trees reva1_current_density \
  revb1_scan_shift revb1_xcheck revb1_check revb1_clock_trees revb1_current_density \
  bank12_scan_shift bank12_xcheck bank12_check bank12_clock_trees bank12_check_spares bank12_current_density \
  bank12_scan_enable_tree bank12_correlation
SIGNOFF_VIEWS := views revb_views reva1_views revb1_views bank12_views

scan_shift_routed: $(ROUTED_NETLIST)
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(ROUTED_NETLIST)

signoff:
	$(MAKE) --no-print-directory -j 2 gds revb reva1 revb1 bank12_gds
	$(MAKE) --no-print-directory $(POWER_SOURCES) $(BANK12_POWER_SOURCES) $(ECO_DESIGN) $(ECO_SYNTH_NETLIST) \
	  $(BANK12_DESIGN)
	@mkdir -p $(SIGNOFF)
	@rm -f $(SIGNOFF)/lanes.failed; \
	for lane in $(SIGNOFF_LANES); do \
	  ( for step in $${lane//:/ }; do \
	      if $(MAKE) --no-print-directory $$step > $(SIGNOFF)/$$step.make.log 2>&1; then echo "signoff: $$step passed"; \
	      else echo "signoff: $$step failed"; echo $$step >> $(SIGNOFF)/lanes.failed; fi; \
	    done ) & \
	done; \
	wait; \
	failed=$$(cat $(SIGNOFF)/lanes.failed 2>/dev/null | tr '\n' ' '); \
	for step in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "signoff: $$step passed"; \
	  else echo "signoff: $$step failed"; failed="$$failed $$step"; fi; \
	done; \
	if $(MAKE) --no-print-directory -k -j 3 THREADS=4 $(SIGNOFF_VIEWS); then echo "signoff: views passed"; \
	else echo "signoff: views failed"; failed="$$failed views"; fi; \
	if [ -n "$${failed// /}" ]; then echo "signoff: FAIL, $$failed"; exit 1; fi; \
	echo "signoff: PASS"

# EXTRA DRC RULES
# The kit's extra rules run on one core for over an hour, and a release of this size leaves them
# out, so they run here on each revision's GDS, outside make signoff.
extra_drc:
	signoff run signoff/$(TOP)_extra_rules.toml --only drc 2>&1 | tee $(SIGNOFF)/$(TOP)_extra_rules.log

revb_extra_drc:
	signoff run signoff/$(TOP)_revb_extra_rules.toml --only drc 2>&1 | tee $(SIGNOFF)/$(TOP)_revb_extra_rules.log

.PHONY: extra_drc revb_extra_drc power_sources signoff_run signoff_revb_run judge_$(TOP) judge_$(TOP)_revb clock_trees current_density scan_shift_routed signoff

# SET PATH
# The FULL_SCALE set path of A1 or B1 at each corner, on a whole run's layout and parasitics, one
# session a corner. SET_PATH_RUN names the run's folder and SET_PATH_SDC the level's function SDC.
SET_PATH_RUN ?= $(SIGNOFF)/$(TOP)_reva1
SET_PATH_SDC ?= constraints/func.sdc

set_path_slack:
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  SIGNOFF_RUN=$(SET_PATH_RUN) CORNER=$$corner FUNC_SDC=$(SET_PATH_SDC) $(PNR_RUN) scripts/set_path.tcl \
	    > $(SET_PATH_RUN)/set_path_$$corner.log 2>&1 || { tail -n 5 $(SET_PATH_RUN)/set_path_$$corner.log; exit 1; }; \
	  grep '^set_path' $(SET_PATH_RUN)/set_path_$$corner.log; \
	done

.PHONY: set_path_slack
