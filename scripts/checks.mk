include tools/sim.mk

# SCAN SHIFT
# The routed netlist can be given as SCAN_NETLIST. SCAN_CASE names a sed script that breaks a
# copy of the netlist, and the check must then fail.
SCAN_NETLIST ?= $(FLOW_DIR)/$(TOP)_placed.v
SCAN_CASE ?=
SCAN_DIR := build/checks/scan_shift
SCAN_FILES := scripts/scan_shift.sh scripts/scan_shift_tb.sv scripts/sg13g2_slgcp_1.v

$(STAMPS)/scan_shift.md5: $(SCAN_NETLIST) $(SCAN_FILES) $(SCAN_CASE)

$(SCAN_DIR).passed: $(STAMPS)/scan_shift.md5
	@rm -f $@
	THREADS=$(THREADS) scripts/scan_shift.sh $(SCAN_DIR) $(SCAN_NETLIST) $(SCAN_CASE)
	@touch $@

scan_shift: $(SCAN_DIR).passed

.PHONY: scan_shift

# UNKNOWN OUTPUTS AFTER RESET
# The RTL runs from a copy in build/. XCHECK_CASE names a patch that breaks the copy, and the
# check must then fail. XCHECK_NETLIST then runs on the same bench, and an empty value skips it.
XCHECK_CASE ?=
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_DIR ?= build/checks/xcheck
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

# $(call xcheck_run,NAME,DESIGN FILES)
define xcheck_run
	@echo "xcheck: $(1)"
	@$(SIM_RUN) xcheck_tb scripts/xcheck_tb.sv $(2) $(SRAM_MODELS) $(CELL_MODELS) \
	  > $(XCHECK_DIR)/$(1).log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|xcheck:' $(XCHECK_DIR)/$(1).log || tail -n 20 $(XCHECK_DIR)/$(1).log; \
	  [ $$status -eq 0 ] && grep -q '^xcheck: PASS' $(XCHECK_DIR)/$(1).log
endef

# XCHECK_SOURCE names the folder that holds a level's own copy of the RTL.
XCHECK_SOURCE ?= .

$(STAMPS)/xcheck.md5: $(addprefix $(XCHECK_SOURCE)/,$(RTL)) $(XCHECK_NETLIST) scripts/xcheck_tb.sv $(SIM_TOOL_FILES) $(XCHECK_CASE)

$(XCHECK_DIR).passed: $(STAMPS)/xcheck.md5
	@rm -rf $@ $(XCHECK_DIR)
	@mkdir -p $(XCHECK_DIR)
	@cd $(XCHECK_SOURCE) && cp --parents $(RTL) $(abspath $(XCHECK_DIR))
	$(if $(XCHECK_CASE),patch -d $(XCHECK_DIR) -p1 < $(XCHECK_CASE))
	$(call xcheck_run,rtl,$(addprefix $(XCHECK_DIR)/,$(RTL)))
	$(if $(XCHECK_NETLIST),$(call xcheck_run,netlist,$(XCHECK_NETLIST)))
	@touch $@

xcheck: $(XCHECK_DIR).passed

.PHONY: xcheck

# CELL KINDS
# Counts what the layout added over synthesis, by kind. A case is run by giving the files of
# tests/cases/cell_kinds_* as CELL_KINDS_NETLIST and CELL_KINDS_DEF, and the check must then fail.
CELL_KINDS_NETLIST ?= $(SYNTH_NETLIST)
CELL_KINDS_DEF ?= $(FLOW_DIR)/$(TOP)_final.def
CELL_KINDS_OUT ?= build/checks/cell_kinds.rst

cell_kinds: scripts/cell_kinds.py $(CELL_KINDS_NETLIST) $(CELL_KINDS_DEF)
	@mkdir -p $(dir $(CELL_KINDS_OUT))
	python3 scripts/cell_kinds.py $(CELL_KINDS_NETLIST) $(CELL_KINDS_DEF) --out $(CELL_KINDS_OUT)

.PHONY: cell_kinds

# SPARES
# Run on the database after the clock tree. SPARES_CASE names a script in tests/cases that
# writes a broken copy of the database, and the check must then fail on the copy.
SPARES_ODB ?= $(FLOW_DIR)/7_clock_tree.odb
SPARES_CASE ?=
SPARES_DIR := build/checks/spares

check_spares: scripts/check_spares.tcl $(SPARES_ODB) $(FLOW_DIR)/spares.csv $(SPARES_CASE)
	@mkdir -p $(SPARES_DIR)
	$(if $(SPARES_CASE),FLOW_ODB=$(SPARES_ODB) CASE_ODB=$(SPARES_DIR)/case.odb \
	  $(PNR_RUN) $(SPARES_CASE) > $(SPARES_DIR)/case.log 2>&1 || { tail -n 20 $(SPARES_DIR)/case.log; exit 1; })
	@SPARES_ODB=$(if $(SPARES_CASE),$(SPARES_DIR)/case.odb,$(SPARES_ODB)) SPARES_LIST=$(FLOW_DIR)/spares.csv \
	  $(PNR_RUN) scripts/check_spares.tcl > $(SPARES_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |check_spares)' $(SPARES_DIR)/check.log || tail -n 20 $(SPARES_DIR)/check.log; \
	  [ $$status -eq 0 ] && grep -q '^check_spares: all checks passed' $(SPARES_DIR)/check.log

.PHONY: check_spares
