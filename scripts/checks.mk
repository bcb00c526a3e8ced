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
