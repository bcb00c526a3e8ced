# BENCH CASES
# A case in tests/cases is a sed script that breaks a copy of the RTL. The bench run named for it
# must fail on the copy, and the same run must pass on the unbroken RTL. The runs take the
# simulator with the kit's SRAM and cell models, as the unknown-output check does.
CASES_DIR := build/cases
CASE_TIMEOUT_S := 600
CASE_FILES := scripts/bench_cases.mk scripts/bench_verdict.sh $(SIM_TOOL_FILES)

# $(call case_copy,SED,FROM,TO) copies the RTL under FROM to TO and applies the case to every file.
# A case that changes no file stops the run.
define case_copy
	@rm -rf $(3)
	@mkdir -p $(3)
	@cd $(2) && cp --parents $(RTL) $(abspath $(3))
	@for file in $(RTL); do sed -i -f $(1) $(3)/$$file; done
	@if diff -rq $(2)/rtl $(3)/rtl > /dev/null; then echo "$(1) changes no file of the RTL"; exit 1; fi
endef

# $(call case_run,NAME,pass|fail,LOG FOLDER,RTL FILES,BENCH FILES,PLUSARGS)
define case_run
	@mkdir -p $(3)
	@timeout $(CASE_TIMEOUT_S) env $(SIM_RUN) splitter_tb $(5) $(4) $(SRAM_MODELS) $(CELL_MODELS) $(6) \
	  > $(3)/$(1).log 2>&1; \
	  SIM_ERROR_LINE='$(SIM_ERROR_LINE)' scripts/bench_verdict.sh $(1) $(2) $(3)/$(1).log $$?
endef

# ECO CASES
# Each full-scale case breaks a copy of the patched RTL, and the part of the full-scale test named
# beside it must fail there. The patched RTL must pass every part named, and the patched bench
# must fail on the unpatched RTL.
ECO_CASES_DIR := $(CASES_DIR)/eco
ECO_CASE_TESTS := axi_clock:towers clear_wins:timing id:id late:timing low_bits:none no_clear:clear \
  no_core_reset:core_reset sum_held:core_reset tower_missing:towers

# The set term qualified by ts_valid differs from the design only while ts_valid is low, and the
# bench asserts that ts_sum is zero then, so no run at the ports can fail on it. Its run here must
# pass, and the equivalence of A1 and B1 with the patched RTL is the check that catches it.
ECO_CASES_EQUIVALENCE := valid_term:towers

ECO_CASES := $(patsubst tests/cases/full_scale_%.sed,%,$(wildcard tests/cases/full_scale_*.sed))
ECO_CASE_PAIRS := $(ECO_CASE_TESTS) $(ECO_CASES_EQUIVALENCE)
eco_case_test = $(patsubst $(1):%,%,$(filter $(1):%,$(ECO_CASE_PAIRS)))
ECO_CASE_PARTS := $(sort $(foreach pair,$(ECO_CASE_PAIRS),$(lastword $(subst :, ,$(pair)))))
ECO_CASE_INPUTS := $(ECO_SRC)/applied $(CASE_FILES)
eco_case_expect = $(if $(filter $*:%,$(ECO_CASES_EQUIVALENCE)),pass,fail)
eco_case_rtl = $(addprefix $(ECO_CASES_DIR)/$*/,$(RTL))
eco_case_test_arg = +test=full_scale_$(call eco_case_test,$*)

$(ECO_CASES_DIR)/case_%.done: tests/cases/full_scale_%.sed $(ECO_CASE_INPUTS)
	$(if $(call eco_case_test,$*),,$(error $< has no test in ECO_CASE_TESTS or ECO_CASES_EQUIVALENCE))
	$(call case_copy,$<,$(ECO_SRC),$(ECO_CASES_DIR)/$*)
	$(call case_run,full_scale_$*,$(eco_case_expect),$(ECO_CASES_DIR),$(eco_case_rtl),$(ECO_BENCH_FILES),$(eco_case_test_arg))
	@touch $@

$(ECO_CASES_DIR)/design_%.done: $(ECO_CASE_INPUTS)
	$(call case_run,design_$*,pass,$(ECO_CASES_DIR),$(ECO_RTL),$(ECO_BENCH_FILES),+test=full_scale_$*)
	@touch $@

$(ECO_CASES_DIR)/unpatched.done: $(RTL) $(ECO_CASE_INPUTS)
	$(call case_run,unpatched,fail,$(ECO_CASES_DIR),$(RTL),$(ECO_BENCH_FILES),+test=full_scale_towers)
	@touch $@

eco_cases: $(addprefix $(ECO_CASES_DIR)/design_,$(addsuffix .done,$(ECO_CASE_PARTS))) \
  $(addprefix $(ECO_CASES_DIR)/case_,$(addsuffix .done,$(ECO_CASES))) $(ECO_CASES_DIR)/unpatched.done
	@echo "eco_cases: $(words $(ECO_CASE_TESTS)) cases caught, the patched RTL passed $(words $(ECO_CASE_PARTS)) parts and the unpatched RTL failed"
	@echo "eco_cases: not caught at the ports, by design: $(foreach pair,$(ECO_CASES_EQUIVALENCE),full_scale_$(firstword $(subst :, ,$(pair)))), left to the equivalence of A1 and B1"

# READ DATA GATE
# The table read of tests/cases/table_reads.patch runs on a lane that keeps taking cells, and must
# fail where the core read-data gate is held open.
READ_GATE_DIR := $(CASES_DIR)/read_gate
READ_GATE_BENCH := $(addprefix $(READ_GATE_DIR)/bench/,$(BENCH_FILES))
READ_GATE_RTL := $(addprefix $(READ_GATE_DIR)/read_gate_open/,$(RTL))

$(READ_GATE_DIR)/bench.applied: $(BENCH_FILES) tests/cases/table_reads.patch
	@rm -rf $(READ_GATE_DIR)/bench
	@mkdir -p $(READ_GATE_DIR)/bench
	@cp --parents $(BENCH_FILES) $(READ_GATE_DIR)/bench
	@patch -s -d $(READ_GATE_DIR)/bench -p1 --no-backup-if-mismatch < tests/cases/table_reads.patch
	@touch $@

$(READ_GATE_DIR)/design.done: $(READ_GATE_DIR)/bench.applied $(RTL) $(CASE_FILES)
	$(call case_run,design,pass,$(READ_GATE_DIR),$(RTL),$(READ_GATE_BENCH),+test=table_reads)
	@touch $@

$(READ_GATE_DIR)/case.done: $(READ_GATE_DIR)/bench.applied $(RTL) tests/cases/read_gate_open.sed $(CASE_FILES)
	$(call case_copy,tests/cases/read_gate_open.sed,.,$(READ_GATE_DIR)/read_gate_open)
	$(call case_run,read_gate_open,fail,$(READ_GATE_DIR),$(READ_GATE_RTL),$(READ_GATE_BENCH),+test=table_reads)
	@touch $@

read_gate_case: $(READ_GATE_DIR)/design.done $(READ_GATE_DIR)/case.done

.PHONY: eco_cases read_gate_case
