# 12-BANK CASES
# Each case breaks a copy of the 12-bank RTL, and the bench run named for it below must fail on
# the copy and pass on the unbroken level. A case not named below must fail the range run.
# The merge cases stop one lane's merges into one entry of one bank's queue, as the sign-off
# survivors 100 and 107 do, which the ports see only as a longer event.
BANK12_CASE_RUNS := merge_key_bank6:merges merge_valid_bank10:merges
BANK12_CASES_DIR := $(CASES_DIR)/bank12
BANK12_CASES := $(patsubst tests/cases/bank12_%.sed,%,$(wildcard tests/cases/bank12_*.sed))
BANK12_CASE_INPUTS := $(BANK12_SRC)/applied $(CASE_FILES) bank12/cases.mk
bank12_case_rtl = $(addprefix $(BANK12_CASES_DIR)/$*/,$(RTL))
bank12_case_test = $(or $(patsubst $(1):%,%,$(filter $(1):%,$(BANK12_CASE_RUNS))),range)
BANK12_CASE_TESTS := $(sort $(foreach case,$(BANK12_CASES),$(call bank12_case_test,$(case))))

$(BANK12_CASES_DIR)/case_%.done: tests/cases/bank12_%.sed $(BANK12_CASE_INPUTS)
	$(call case_copy,$<,$(BANK12_SRC),$(BANK12_CASES_DIR)/$*)
	$(call case_run,bank12_$*,fail,$(BANK12_CASES_DIR),$(bank12_case_rtl),$(BANK12_BENCH_FILES),+test=$(call bank12_case_test,$*))
	@touch $@

$(BANK12_CASES_DIR)/design_%.done: $(BANK12_CASE_INPUTS)
	$(call case_run,design_$*,pass,$(BANK12_CASES_DIR),$(BANK12_RTL),$(BANK12_BENCH_FILES),+test=$*)
	@touch $@

bank12_cases: $(addprefix $(BANK12_CASES_DIR)/design_,$(addsuffix .done,$(BANK12_CASE_TESTS))) \
  $(addprefix $(BANK12_CASES_DIR)/case_,$(addsuffix .done,$(BANK12_CASES)))
	@echo "bank12_cases: $(words $(BANK12_CASES)) cases caught by their runs ($(BANK12_CASE_TESTS)), and the 12-bank RTL passed each run"

.PHONY: bank12_cases
