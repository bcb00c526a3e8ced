# RECOVERY FIGURES
# Area and power of a routed layout by unit and kind. RECOVERY_BUILD names the build that is read,
# so that the same targets give the figures of another release's build.
RECOVERY_BUILD ?= build
RECOVERY_NETLIST ?= $(RECOVERY_BUILD)/synth/$(TOP).v
RECOVERY_DEF ?= $(RECOVERY_BUILD)/flow/$(TOP)_final.def
RECOVERY_ROUTED ?= $(RECOVERY_BUILD)/flow/$(TOP)_final.v
RECOVERY_SPEF ?= $(RECOVERY_BUILD)/flow/$(TOP)_final.spef
RECOVERY_SIGNOFF ?= $(RECOVERY_BUILD)/signoff/$(TOP)
RECOVERY_DIR ?= build/recovery
RECOVERY_LAYOUT = $(RECOVERY_NETLIST) $(RECOVERY_DEF)
RECOVERY_SCRIPTS = scripts/cell_kinds.py scripts/layout_units.py

# AREA
$(RECOVERY_DIR)/unit_areas.rst: scripts/unit_areas.py $(RECOVERY_SCRIPTS) $(RECOVERY_LAYOUT)
	@mkdir -p $(@D)
	python3 scripts/unit_areas.py $(RECOVERY_LAYOUT) --out $@

$(RECOVERY_DIR)/repair_paths.rst: scripts/repair_paths.py $(RECOVERY_SCRIPTS) $(RECOVERY_LAYOUT)
	@mkdir -p $(@D)
	python3 scripts/repair_paths.py $(RECOVERY_LAYOUT) --out $@

$(RECOVERY_DIR)/hold_endpoints.rst: scripts/hold_endpoints.py $(RECOVERY_SCRIPTS) $(RECOVERY_LAYOUT)
	@mkdir -p $(@D)
	python3 scripts/hold_endpoints.py $(RECOVERY_LAYOUT) --out $@

recovery_areas: $(RECOVERY_DIR)/unit_areas.rst $(RECOVERY_DIR)/repair_paths.rst $(RECOVERY_DIR)/hold_endpoints.rst

# SIGN-OFF POWER BY UNIT
$(RECOVERY_DIR)/power_units.rst: scripts/power_units.py $(RECOVERY_SCRIPTS) $(RECOVERY_LAYOUT) \
    $(RECOVERY_SIGNOFF)/power/instances.tsv $(RECOVERY_SIGNOFF)/report.json
	@mkdir -p $(@D)
	python3 scripts/power_units.py $(RECOVERY_LAYOUT) $(RECOVERY_SIGNOFF)/power/instances.tsv \
	  --report $(RECOVERY_SIGNOFF)/report.json --out $@

recovery_power_units: $(RECOVERY_DIR)/power_units.rst

# WINDOWED POWER
# The workload runs three times on the routed netlist: once whole, which also finds the window at
# the ports, and once from each end of the window, whose difference is the window's activity.
POWER_DIR := $(RECOVERY_DIR)/power
POWER_SIM_FILES = $(BENCH_FILES) scripts/event_window.sv $(RECOVERY_ROUTED) $(SRAM_MODELS) $(CELL_MODELS)
POWER_SIM = $(SIM_ACTIVITY_RUN) $(1) $(2) splitter_tb.dut splitter_tb $(POWER_SIM_FILES) +test=workload \
  > $(basename $(1)).log 2>&1 || { tail -n 20 $(basename $(1)).log; exit 1; }

$(POWER_DIR)/whole.saif: $(POWER_SIM_FILES) $(SIM_ACTIVITY_FILES)
	@mkdir -p $(@D)
	$(call POWER_SIM,$@,0)

$(POWER_DIR)/window.txt: $(POWER_DIR)/whole.saif scripts/saif_window.py
	python3 scripts/saif_window.py window $(POWER_DIR)/whole.log --out $@

$(POWER_DIR)/from.saif: $(POWER_DIR)/window.txt
	$(call POWER_SIM,$@,$$(awk '$$1 == "from_ps" {print $$2}' $<))

$(POWER_DIR)/to.saif: $(POWER_DIR)/window.txt
	$(call POWER_SIM,$@,$$(awk '$$1 == "to_ps" {print $$2}' $<))

# Until the tables are first read, the SRAM read data and the logic behind it are unknown, about
# 7% of the whole run's net time, so the whole run is let through at 10%. The window keeps the
# default of 0.1%.
$(POWER_DIR)/whole.tcl: $(POWER_DIR)/whole.saif scripts/saif_window.py
	python3 scripts/saif_window.py activity $< --label whole --unknown-limit 0.1 --out $@

$(POWER_DIR)/window.tcl: $(POWER_DIR)/from.saif $(POWER_DIR)/to.saif scripts/saif_window.py
	python3 scripts/saif_window.py window $(POWER_DIR)/whole.log $(POWER_DIR)/from.log $(POWER_DIR)/to.log
	python3 scripts/saif_window.py activity $< --minus $(POWER_DIR)/to.saif --label window --out $@

$(POWER_DIR)/window.json: $(POWER_DIR)/window.tcl $(POWER_DIR)/whole.tcl scripts/power_window.tcl \
    $(RECOVERY_ROUTED) $(RECOVERY_SPEF) constraints/func.sdc
	POWER_NETLIST=$(RECOVERY_ROUTED) POWER_SDC=constraints/func.sdc POWER_SPEF=$(RECOVERY_SPEF) \
	  POWER_ACTIVITIES="whole $(POWER_DIR)/whole.tcl window $(POWER_DIR)/window.tcl" POWER_OUT=$(POWER_DIR) \
	  sta -no_init -no_splash -threads $(THREADS) -exit scripts/power_window.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/power.log; exit 1; }
	@grep -q '^power_window: done' $(POWER_DIR)/power.log

$(RECOVERY_DIR)/power_window.rst: $(POWER_DIR)/window.json $(RECOVERY_SIGNOFF)/report.json
	python3 scripts/saif_window.py table $(POWER_DIR)/window.txt $< $(POWER_DIR)/whole.json \
	  --report $(RECOVERY_SIGNOFF)/report.json --out $@

recovery_power: $(RECOVERY_DIR)/power_window.rst

# LEVERS
# What each lever of the recovery is expected to free, against the goals of release 1.1: the
# area and power that release 1.0's sign-off figures must lose.
AREA_GOAL_UM2 ?= 159700
POWER_GOAL_MW ?= 6.3

$(RECOVERY_DIR)/area_levers.rst: scripts/area_levers.py scripts/hold_endpoints.py $(RECOVERY_SCRIPTS) \
    $(RECOVERY_LAYOUT)
	@mkdir -p $(@D)
	python3 scripts/area_levers.py $(RECOVERY_LAYOUT) --goal $(AREA_GOAL_UM2) --out $@

$(RECOVERY_DIR)/power_levers.rst: scripts/power_levers.py scripts/power_units.py scripts/saif_window.py \
    $(RECOVERY_SCRIPTS) $(RECOVERY_LAYOUT) $(RECOVERY_SIGNOFF)/power/instances.tsv $(POWER_DIR)/whole.saif
	python3 scripts/power_levers.py $(RECOVERY_LAYOUT) $(RECOVERY_SIGNOFF)/power/instances.tsv \
	  $(POWER_DIR)/whole.saif --goal $(POWER_GOAL_MW) --out $@

recovery_levers: $(RECOVERY_DIR)/area_levers.rst $(RECOVERY_DIR)/power_levers.rst

recovery: recovery_areas recovery_power_units recovery_power recovery_levers

# BAD INPUTS
# Every script of the recovery figures must stop on the case in tests/cases that it can't read
# or class.
RECOVERY_CASE = tests/cases/recovery
RECOVERY_CASES = \
  "unit_areas.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_no_unit.def" \
  "unit_areas.py $(RECOVERY_CASE)_queue_synth.v $(RECOVERY_CASE)_queue_unclassified.def" \
  "repair_paths.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_repair_undriven.def" \
  "hold_endpoints.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_hold_unclocked.def" \
  "power_units.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_small.def $(RECOVERY_CASE)_power_unparsed.tsv" \
  "saif_window.py activity $(RECOVERY_CASE)_truncated.saif --out /dev/null" \
  "area_levers.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_repair_undriven.def --goal 1" \
  "power_levers.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_small.def $(RECOVERY_CASE)_small_power.tsv \
    $(RECOVERY_CASE)_clock_missing.saif --goal 1"

recovery_cases:
	@mkdir -p $(RECOVERY_DIR)
	@for case in $(RECOVERY_CASES); do \
	  if python3 scripts/$$case > /dev/null 2> $(RECOVERY_DIR)/cases.log; then \
	    echo "recovery_cases: $${case%% *} passed a bad input"; exit 1; \
	  else echo "recovery_cases: $${case%% *} stopped: $$(tail -n 1 $(RECOVERY_DIR)/cases.log)"; fi; \
	done

.PHONY: recovery recovery_areas recovery_power_units recovery_power recovery_levers recovery_cases
