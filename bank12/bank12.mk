# 12-BANK DERIVATIVE
# The level splitter_12bank is the same RTL with NUM_BANKS = 12 at its top. Its sources are copies
# under $(BANK12_SRC) with the patches below applied, so that rtl/ and tb/ stay those of the
# 8-bank levels, and it has its own synthesis, layout folder and sign-off configuration.
BANK12 := build/bank12
BANK12_CONFIG := signoff/splitter_12bank.toml
BANK12_LIMITS := signoff/splitter_12bank.limits.toml

# SOURCES
BANK12_SRC := $(BANK12)/src
BANK12_RTL_PATCH := bank12/num_banks.patch
# The locked testbench reads the bank count from ID only at bring-up, and its reset run, which
# has none, expects the 8-bank ID; the first patch has that run read it. The others add the
# range run, the model's order of the range and duplicate checks, the range run's set and clear
# of ROW_RANGE in one cycle, and the merges run.
BANK12_BENCH_PATCHES := bank12/id_read_bench.patch bank12/range_bench.patch bank12/range_model.patch \
  bank12/range_clear_bench.patch bank12/merges_bench.patch
BANK12_RTL := $(addprefix $(BANK12_SRC)/,$(RTL))
BANK12_BENCH_FILES := $(addprefix $(BANK12_SRC)/,$(BENCH_FILES))
BANK12_DESIGN := $(BANK12_SRC)/design.json
BANK12_RUNS := $(shell cat bank12/runs.txt)

$(STAMPS)/bank12_src.md5: $(RTL) $(BENCH_FILES) design.json eco/design.py $(BANK12_RTL_PATCH) \
  $(BANK12_BENCH_PATCHES) bank12/runs.txt

$(BANK12_SRC)/applied: $(STAMPS)/bank12_src.md5
	@rm -rf $(BANK12_SRC).new
	@mkdir -p $(BANK12_SRC).new
	@cp --parents $(RTL) $(BENCH_FILES) $(BANK12_SRC).new
	@for change in $(BANK12_RTL_PATCH) $(BANK12_BENCH_PATCHES); do \
	  patch -s -d $(BANK12_SRC).new -p1 --no-backup-if-mismatch < $$change || exit 1; \
	done
	@python3 eco/design.py design.json $(BANK12_SRC).new/design.json $(BANK12_SRC) $(BANK12_RUNS)
	@rm -rf $(BANK12_SRC)
	@mv $(BANK12_SRC).new $(BANK12_SRC)
	@touch $@

$(BANK12_RTL) $(BANK12_BENCH_FILES) $(BANK12_DESIGN): $(BANK12_SRC)/applied
	@test -f $@

bank12_sources: $(BANK12_SRC)/applied

# BENCH
# The locked testbench and the level's own runs on the 12-bank RTL, with coverage and mutants.
$(STAMPS)/bank12_bench.md5: $(BANK12_CONFIG) $(BANK12_LIMITS) $(BANK12_DESIGN) $(BANK12_RTL) \
  $(BANK12_BENCH_FILES) $(wildcard signoff/pending tb/pending)

$(SIGNOFF)/bank12_bench.passed: $(STAMPS)/bank12_bench.md5
	$(SIGNOFF_RUN) $(BANK12_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF)/bank12_bench
	@touch $@

bank12_bench: $(SIGNOFF)/bank12_bench.passed

include bank12/cases.mk

# SYNTHESIS
BANK12_SYNTH := $(BANK12)/synth
BANK12_SYNTH_RUN_DIR := $(BANK12_SYNTH)/run
BANK12_NETLIST := $(BANK12_SYNTH)/$(TOP).v

$(STAMPS)/bank12_synth.md5: $(BANK12_RTL) constraints/func.sdc tools/tools.mk $(SYNTH_TOOL_FILES)

$(BANK12_SYNTH)/run.done: $(STAMPS)/bank12_synth.md5
	@mkdir -p $(BANK12_SYNTH_RUN_DIR)
	$(SYNTH_RUN) $(TOP) $(BANK12_SYNTH_RUN_DIR) constraints/func.sdc $(BANK12_RTL) > $(BANK12_SYNTH_RUN_DIR)/synth.log 2>&1 || { tail -n 20 $(BANK12_SYNTH_RUN_DIR)/synth.log; exit 1; }
	@cat $(BANK12_SYNTH_RUN_DIR)/counts.txt $(BANK12_SYNTH_RUN_DIR)/area.txt
	@cmp -s $(BANK12_SYNTH_RUN_DIR)/$(TOP).v $(BANK12_NETLIST) || cp $(BANK12_SYNTH_RUN_DIR)/$(TOP).v $(BANK12_NETLIST)
	@touch $@

$(BANK12_NETLIST): $(BANK12_SYNTH)/run.done
	@test -f $@

bank12_synth: $(BANK12_NETLIST)

# LAYOUT
# The flow's own stages, run in a make of their own on the level's folder, netlist and settings.
BANK12_FLOW_DIR := $(BANK12)/flow
BANK12_SETTINGS := bank12/settings.tcl
BANK12_CHECK_LIMITS := bank12/check_floorplan.tcl
BANK12_FLOW := FLOW_DIR=$(BANK12_FLOW_DIR) FLOW_NETLIST=$(BANK12_NETLIST) FLOW_SETTINGS=$(BANK12_SETTINGS) \
  FLOW_CHECK_LIMITS=$(BANK12_CHECK_LIMITS) FLOW_ROUTE_REPAIR=bank12/route_repair.tcl

# The top make reaches the level's routed DEF, which the picture and the feed points read, through
# the same make of its own.
ifneq ($(FLOW_DIR),$(BANK12_FLOW_DIR))
$(BANK12_FLOW_DIR)/splitter_final.def: $(BANK12_NETLIST)
	@$(MAKE) --no-print-directory $(BANK12_FLOW) $@
endif

bank12_floorplan: $(BANK12_NETLIST)
	@$(MAKE) --no-print-directory $(BANK12_FLOW) $(BANK12_FLOW_DIR)/1_floorplan.odb

bank12_place: $(BANK12_NETLIST)
	@$(MAKE) --no-print-directory $(BANK12_FLOW) $(BANK12_FLOW_DIR)/splitter_placed.def $(BANK12_FLOW_DIR)/splitter_placed.v

bank12_check: bank12_place
	@$(MAKE) --no-print-directory $(BANK12_FLOW) $(BANK12_FLOW_DIR)/check_floorplan.passed

bank12_global_route: $(BANK12_NETLIST)
	@$(MAKE) --no-print-directory $(BANK12_FLOW) $(BANK12_FLOW_DIR)/8_global_route.odb

bank12_gds: $(BANK12_NETLIST)
	@$(MAKE) --no-print-directory $(BANK12_FLOW) $(BANK12_FLOW_DIR)/splitter.gds

.PHONY: bank12_sources bank12_bench bank12_synth bank12_floorplan bank12_place bank12_check bank12_global_route \
  bank12_gds

# TRIAL ARRANGEMENT
# Every bank row with its pins south, each upper row over a channel of its own, taken to global
# route in a folder of its own against the arrangement above. bank12/arrangement.tcl and
# bank12/overflow_areas.py compare the two.
BANK12_SOUTH_DIR := $(BANK12)/south

bank12_south_global_route: $(BANK12_NETLIST)
	@$(MAKE) --no-print-directory FLOW_DIR=$(BANK12_SOUTH_DIR) FLOW_NETLIST=$(BANK12_NETLIST) \
	  FLOW_SETTINGS=bank12/rows_south.tcl $(BANK12_SOUTH_DIR)/8_global_route.odb

# $(call bank12_arrangement,FOLDER,SETTINGS)
define bank12_arrangement
	@FLOW_DIR=$(1) FLOW_NETLIST=$(BANK12_NETLIST) FLOW_SETTINGS=$(2) $(PNR_RUN) bank12/arrangement.tcl \
	  > $(1)/arrangement.log 2>&1 || { tail -n 20 $(1)/arrangement.log; exit 1; }
	@grep -E '^(arrangement|  func_slow)' $(1)/arrangement.log
	@python3 bank12/overflow_areas.py $(1)/8_congestion.rpt $(1)/splitter_placed.def
endef

bank12_arrangements: bank12_global_route bank12_south_global_route
	$(call bank12_arrangement,$(BANK12_FLOW_DIR),$(BANK12_SETTINGS))
	$(call bank12_arrangement,$(BANK12_SOUTH_DIR),bank12/rows_south.tcl)

.PHONY: bank12_south_global_route bank12_arrangements

# FLOORPLAN CASE
# The level's placed database must fail the check that wants every bank row's pins south.
bank12_check_case: bank12_place
	@if FLOW_ODB=$(BANK12_FLOW_DIR)/6_detail_place.odb FLOW_CHECK_LIMITS=tests/cases/floorplan_rows_south.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(BANK12_FLOW_DIR)/check_floorplan_case.log 2>&1; then \
	  echo "bank12_check_case: the facing rows passed the all-south check, and must fail"; exit 1; fi
	@grep -E '^FAIL' $(BANK12_FLOW_DIR)/check_floorplan_case.log

.PHONY: bank12_check_case

# OWN CHECKS
# The checks of rev A on the level's routed netlist and database. They share stamps and folders
# with the other levels' runs of the same checks, so they run one at a time.
BANK12_ROUTED_NETLIST := $(BANK12_FLOW_DIR)/splitter_final.v
BANK12_REPORT := $(SIGNOFF)/splitter_12bank

bank12_scan_shift: $(BANK12_ROUTED_NETLIST)
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(BANK12_ROUTED_NETLIST)

bank12_xcheck: $(BANK12_ROUTED_NETLIST) $(BANK12_SRC)/applied
	$(MAKE) --no-print-directory xcheck XCHECK_SOURCE=$(BANK12_SRC) XCHECK_NETLIST=$(BANK12_ROUTED_NETLIST) \
	  XCHECK_DIR=build/checks/bank12/xcheck

bank12_clock_trees: $(BANK12_FLOW_DIR)/9_final.odb
	@mkdir -p build/checks/bank12
	@FLOW_DIR=$(BANK12_FLOW_DIR) $(PNR_RUN) scripts/clock_trees.tcl > build/checks/bank12/clock_trees.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|clock_trees)' build/checks/bank12/clock_trees.log || tail -n 20 build/checks/bank12/clock_trees.log; \
	  [ $$status -eq 0 ] && grep -q '^clock_trees: PASS' build/checks/bank12/clock_trees.log

bank12_check_spares: $(BANK12_FLOW_DIR)/7_clock_tree.odb
	$(MAKE) --no-print-directory check_spares $(BANK12_FLOW)

# The scan enable tree on the final layout: each leaf's span, and the slews in shift mode at the
# slow corner by level of the tree. The case holds the same layout to a span of 20 um and a slew
# of 0.5 ns, which its leaves must break.
bank12_scan_enable_tree: $(BANK12_FLOW_DIR)/9_final.odb
	@mkdir -p build/checks/bank12
	@$(BANK12_FLOW) $(PNR_RUN) bank12/scan_enable_tree.tcl > build/checks/bank12/scan_enable_tree.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' build/checks/bank12/scan_enable_tree.log || tail -n 20 build/checks/bank12/scan_enable_tree.log; \
	  [ $$status -eq 0 ]
	@if $(BANK12_FLOW) SCAN_SPAN_MOST=20 SCAN_SLEW_MOST=0.5 $(PNR_RUN) bank12/scan_enable_tree.tcl \
	  > build/checks/bank12/scan_enable_tree_case.log 2>&1; then \
	  echo "bank12_scan_enable_tree: the leaves met a 20 um span and a 0.5 ns slew, and must fail both"; exit 1; fi
	@grep -E '^FAIL [0-9]+ scan enable leaves span' build/checks/bank12/scan_enable_tree_case.log
	@grep -E '^FAIL scan enable leaf:' build/checks/bank12/scan_enable_tree_case.log

bank12_current_density:
	python3 scripts/current_density.py $(addprefix --macro-lef ,$(SRAM_LEFS)) $(TECH_LEF) $(BANK12_FLOW_DIR)/splitter_final.def \
	  $(BANK12_REPORT)/ir/VDD.current.csv $(BANK12_REPORT)/ir/VSS.current.csv

# The placed netlist is held against the level's RTL, as rev A's is.
$(BANK12)/equivalence.passed: $(BANK12_FLOW_DIR)/splitter_placed.v $(BANK12_NETLIST) $(BANK12_RTL) tools/tools.mk $(EQUIV_TOOL_FILES)
	@rm -f $@
	$(EQUIV_RUN) $(BANK12)/equivalence $(BANK12_FLOW_DIR)/splitter_placed.v $(BANK12_SYNTH_RUN_DIR)/stages $(BANK12_RTL)
	@touch $@

bank12_equivalence: bank12_place
	@$(MAKE) --no-print-directory $(BANK12)/equivalence.passed

# EARLY RUN
$(STAMPS)/bank12_early.md5: $(BANK12_CONFIG) $(BANK12_LIMITS) $(BANK12_DESIGN) $(BANK12_FLOW_DIR)/splitter_placed.def \
  constraints/func.sdc constraints/shift.sdc $(wildcard signoff/pending tb/pending)

$(SIGNOFF)/bank12_early.passed: $(STAMPS)/bank12_early.md5
	$(SIGNOFF_RUN) $(BANK12_CONFIG) --early $(BANK12_FLOW_DIR)/splitter_placed.def --out $(SIGNOFF)/bank12_early
	@touch $@

bank12_early: bank12_place
	@$(MAKE) --no-print-directory $(SIGNOFF)/bank12_early.passed

# WHOLE RUN
# Feed points of the level's own grid, from its routed DEF.
BANK12_POWER_SOURCES := signoff/splitter_12bank_power_sources.toml

$(BANK12_POWER_SOURCES): scripts/power_sources.py $(BANK12_FLOW_DIR)/splitter_final.def
	python3 scripts/power_sources.py $(BANK12_FLOW_DIR)/splitter_final.def $@

judge_splitter_12bank:
	$(call signoff_whole,$(BANK12_CONFIG),splitter_12bank)

bank12_signoff_run: bank12_gds $(BANK12_POWER_SOURCES) $(BANK12_DESIGN)
	$(MAKE) --no-print-directory judge_splitter_12bank

.PHONY: bank12_scan_shift bank12_xcheck bank12_clock_trees bank12_check_spares bank12_current_density \
  bank12_scan_enable_tree bank12_correlation \
  bank12_equivalence bank12_early judge_splitter_12bank bank12_signoff_run

# FLOW AGAINST SIGN-OFF
# The level's worst paths at the end of its flow, timed on the flow's extraction and on the last
# whole run's SPEF, against that run's own slack at each endpoint. It reads a whole run's reports,
# so it follows make signoff.
BANK12_CORRELATION := build/checks/bank12/correlation

bank12_correlation: $(BANK12_FLOW_DIR)/9_final.odb
	@mkdir -p $(BANK12_CORRELATION)
	@for parasitics in flow signoff; do \
	  $(BANK12_FLOW) CORRELATION_OUT=$(BANK12_CORRELATION) CORRELATION_SIGNOFF=$(BANK12_REPORT) \
	    CORRELATION_PARASITICS=$$parasitics $(PNR_RUN) bank12/correlation.tcl > $(BANK12_CORRELATION)/$$parasitics.log 2>&1 \
	    || { tail -n 20 $(BANK12_CORRELATION)/$$parasitics.log; exit 1; }; \
	done
	python3 bank12/correlation.py --folder $(BANK12_CORRELATION) --sets flow signoff \
	  --signoff-setup $(BANK12_REPORT)/timing/func/slow_1p08V_125C/sta.tsv \
	  --signoff-hold-fast $(BANK12_REPORT)/timing/func/fast_1p32V_m40C/sta.tsv \
	  --flow-spef $(BANK12_FLOW_DIR)/splitter_final.spef.slow --signoff-spef $(BANK12_REPORT)/parasitics/slow_1p08V_125C.spef \
	  --def $(BANK12_FLOW_DIR)/splitter_final.def | tee $(BANK12_CORRELATION)/summary.txt

# HAND-OFF VIEWS
# The level's views name the cell splitter_12bank, so that one library can hold it beside the 8-bank
# splitter. They are written from the routed database, whose top module stays splitter. The case's
# pins sit on their edges and its macro is splitter, so it must pass under that name and fail
# under the level's.
BANK12_VIEW_CELL := splitter_12bank
BANK12_VIEW_CASE := tests/cases/abstract_named_splitter.lef

bank12_views: $(BANK12_NETLIST)
	@$(MAKE) --no-print-directory $(BANK12_FLOW) VIEW_CELL=$(BANK12_VIEW_CELL) views
	@python3 scripts/check_abstract.py --sum-edge north --macro splitter $(BANK12_VIEW_CASE)
	@if python3 scripts/check_abstract.py --sum-edge north --macro $(BANK12_VIEW_CELL) $(BANK12_VIEW_CASE) \
	  > $(BANK12_FLOW_DIR)/views/name_case.log; then \
	  echo "bank12_views: an abstract whose macro is splitter passed as $(BANK12_VIEW_CELL), and must fail"; exit 1; fi
	@cat $(BANK12_FLOW_DIR)/views/name_case.log

.PHONY: bank12_views

# CI BENCH
# CI runs the level's bench and coverage. Its mutants took 41 minutes in release 1.3's whole run,
# which judges them, so CI leaves them out.
BANK12_CI_CHECKS := lock,design,bench,coverage

$(SIGNOFF)/bank12_ci_bench.passed: $(STAMPS)/bank12_bench.md5
	$(SIGNOFF_RUN) $(BANK12_CONFIG) --only $(BANK12_CI_CHECKS) --out $(SIGNOFF)/bank12_ci_bench
	@touch $@

bank12_ci_bench: $(SIGNOFF)/bank12_ci_bench.passed

.PHONY: bank12_ci_bench

# EXTRA DRC RULES
# The kit's extra rules on the level's GDS, outside make signoff, since they run on one core for
# over an hour.
bank12_extra_drc: $(BANK12_DESIGN) $(BANK12_NETLIST)
	signoff run signoff/splitter_12bank_extra_rules.toml --only drc 2>&1 | tee $(SIGNOFF)/splitter_12bank_extra_rules.log

.PHONY: bank12_extra_drc

# PATH GROUPS
# The worst setup path of each group that the 12 banks lengthen, and the five worst endpoints,
# on the whole run's layout and slow-corner parasitics.
bank12_path_groups:
	@SIGNOFF_RUN=$(BANK12_REPORT) $(PNR_RUN) bank12/path_groups.tcl > $(BANK12_REPORT)/path_groups.log 2>&1 || \
	  { tail -n 5 $(BANK12_REPORT)/path_groups.log; exit 1; }
	@grep '^path_groups' $(BANK12_REPORT)/path_groups.log

.PHONY: bank12_path_groups
