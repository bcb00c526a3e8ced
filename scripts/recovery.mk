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

recovery: recovery_areas recovery_power_units

# BAD INPUTS
# Every script of the recovery figures must stop on the case in tests/cases that it can't read
# or class.
RECOVERY_CASE = tests/cases/recovery
RECOVERY_CASES = \
  "unit_areas.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_no_unit.def" \
  "repair_paths.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_repair_undriven.def" \
  "hold_endpoints.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_hold_unclocked.def" \
  "power_units.py $(RECOVERY_CASE)_synth.v $(RECOVERY_CASE)_small.def $(RECOVERY_CASE)_power_unparsed.tsv"

recovery_cases:
	@mkdir -p $(RECOVERY_DIR)
	@for case in $(RECOVERY_CASES); do \
	  if python3 scripts/$$case > /dev/null 2> $(RECOVERY_DIR)/cases.log; then \
	    echo "recovery_cases: $${case%% *} passed a bad input"; exit 1; \
	  else echo "recovery_cases: $${case%% *} stopped: $$(tail -n 1 $(RECOVERY_DIR)/cases.log)"; fi; \
	done

.PHONY: recovery recovery_areas recovery_power_units recovery_cases
