SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := splitter
CONFIG := signoff/$(TOP).toml
design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL := $(call design,["files"])
BENCH_FILES := $(call design,["bench"]["files"])

all: bench model synth place equivalence early check scan_shift xcheck picture \
  bank12_bench bank12_place bank12_equivalence bank12_early bank12_check

include tools/tools.mk

# STAMPS
# A stamp holds the checksums of a step's inputs and is rewritten only when one of them changes,
# so a step reruns on new content and never on a new date alone.
STAMPS := build/stamps

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# The netlist is copied out of the run only when it differs, so that a run which gives the same
# netlist leaves the layout stages alone.
SYNTH := build/synth
SYNTH_RUN_DIR := $(SYNTH)/run
SYNTH_NETLIST := $(SYNTH)/$(TOP).v

$(STAMPS)/synth.md5: $(RTL) constraints/func.sdc tools/tools.mk $(SYNTH_TOOL_FILES)

$(SYNTH)/run.done: $(STAMPS)/synth.md5
	@mkdir -p $(SYNTH_RUN_DIR)
	$(SYNTH_RUN) $(TOP) $(SYNTH_RUN_DIR) constraints/func.sdc $(RTL) > $(SYNTH_RUN_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_RUN_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_RUN_DIR)/counts.txt $(SYNTH_RUN_DIR)/area.txt
	@cmp -s $(SYNTH_RUN_DIR)/$(TOP).v $(SYNTH_NETLIST) || cp $(SYNTH_RUN_DIR)/$(TOP).v $(SYNTH_NETLIST)
	@touch $@

$(SYNTH_NETLIST): $(SYNTH)/run.done
	@test -f $@

synth: $(SYNTH_NETLIST)

include flow/flow.mk
include eco/eco.mk
include eco/sources.mk
include eco/metal.mk
include scripts/checks.mk
include scripts/bench_cases.mk
include scripts/queue_sizes.mk
include signoff/signoff.mk

# EQUIVALENCE
# The netlist that global placement and scan stitching leave is held against the RTL.
EQUIVALENCE := build/equivalence
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/$(TOP)_placed.v

$(STAMPS)/equivalence.md5: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST) $(RTL) tools/tools.mk $(EQUIV_TOOL_FILES)

$(EQUIVALENCE).passed: $(STAMPS)/equivalence.md5
	$(EQUIV_RUN) $(EQUIVALENCE) $(EQUIVALENCE_NETLIST) $(SYNTH_RUN_DIR)/stages $(RTL)
	@touch $@

equivalence: $(EQUIVALENCE).passed

# SIGN-OFF
SIGNOFF := build/signoff
SIGNOFF_CONFIG := $(CONFIG) signoff/$(TOP).limits.toml design.json $(wildcard signoff/pending tb/pending)
SIGNOFF_RUN := signoff run -j $(THREADS)
BENCH_CHECKS := lock,design,bench,coverage,mutants
PLACED_DEF := $(FLOW_DIR)/$(TOP)_placed.def

$(STAMPS)/bench.md5: $(SIGNOFF_CONFIG) $(RTL) $(BENCH_FILES)

$(SIGNOFF)/bench.passed: $(STAMPS)/bench.md5
	$(SIGNOFF_RUN) $(CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF)/bench
	@touch $@

bench: $(SIGNOFF)/bench.passed

# The metal-only revisions' bench: the patched bench on the patched RTL.
ECO_CONFIG := signoff/$(TOP)_reva1.toml

$(STAMPS)/eco_bench.md5: $(ECO_CONFIG) signoff/$(TOP).limits.toml $(ECO_DESIGN) $(ECO_RTL) $(ECO_BENCH_FILES) \
  $(wildcard signoff/pending tb/pending)

$(SIGNOFF)/eco_bench.passed: $(STAMPS)/eco_bench.md5
	$(SIGNOFF_RUN) $(ECO_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF)/reva1_bench
	@touch $@

eco_bench: $(SIGNOFF)/eco_bench.passed

$(STAMPS)/early.md5: $(SIGNOFF_CONFIG) $(PLACED_DEF) constraints/func.sdc constraints/shift.sdc

$(SIGNOFF)/early.passed: $(STAMPS)/early.md5
	$(SIGNOFF_RUN) $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF)/early
	@touch $@

early: $(SIGNOFF)/early.passed

include scripts/recovery.mk
include bank12/bank12.mk

# LAYOUT
place: detail_place

check: check_floorplan

# MODELS
model:
	$(MAKE) -C model

# CI
# Every step runs in order and the first failure ends the run, so later steps are reported as
# not run.
CI_STEPS := bench eco_bench bank12_ci_bench eco_cases bank12_cases read_gate_case splice_cases synth place equivalence early check scan_shift \
  xcheck bank12_place bank12_equivalence bank12_early bank12_check bank12_check_case

ci:
	@failed=; \
	for step in $(CI_STEPS); do \
	  if [ -n "$$failed" ]; then echo "ci: $$step not run"; continue; fi; \
	  if $(MAKE) --no-print-directory $$step; then echo "ci: $$step passed"; \
	  else echo "ci: $$step failed"; failed=1; fi; \
	done; \
	[ -z "$$failed" ]

clean:
	rm -rf build/synth build/flow build/equivalence $(EQUIVALENCE).passed build/signoff $(STAMPS)

.PHONY: all synth place equivalence bench eco_bench early check model ci clean FORCE
