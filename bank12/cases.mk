# 12-BANK CASES
# Each case breaks a copy of the 12-bank RTL where a split is dropped by the range check or where
# its credit comes back. The range run must fail on every copy and pass on the unbroken level.
BANK12_CASES_DIR := $(CASES_DIR)/bank12
BANK12_CASES := $(patsubst tests/cases/bank12_%.sed,%,$(wildcard tests/cases/bank12_*.sed))
BANK12_CASE_INPUTS := $(BANK12_SRC)/applied $(CASE_FILES) bank12/cases.mk
bank12_case_rtl = $(addprefix $(BANK12_CASES_DIR)/$*/,$(RTL))

$(BANK12_CASES_DIR)/case_%.done: tests/cases/bank12_%.sed $(BANK12_CASE_INPUTS)
	$(call case_copy,$<,$(BANK12_SRC),$(BANK12_CASES_DIR)/$*)
	$(call case_run,bank12_$*,fail,$(BANK12_CASES_DIR),$(bank12_case_rtl),$(BANK12_BENCH_FILES),+test=range)
	@touch $@

$(BANK12_CASES_DIR)/design.done: $(BANK12_CASE_INPUTS)
	$(call case_run,design,pass,$(BANK12_CASES_DIR),$(BANK12_RTL),$(BANK12_BENCH_FILES),+test=range)
	@touch $@

bank12_cases: $(BANK12_CASES_DIR)/design.done $(addprefix $(BANK12_CASES_DIR)/case_,$(addsuffix .done,$(BANK12_CASES)))
	@echo "bank12_cases: $(words $(BANK12_CASES)) cases caught by the range run, and the 12-bank RTL passed it"

.PHONY: bank12_cases
