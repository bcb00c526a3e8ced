# QUEUE SIZES
# One merge queue synthesized alone, as released and with each structure patch of tests/cases,
# and its area split by kind. Every patch applies to the queue of release 1.0, so that the
# figures repeat whatever the queue is now. The queue of the working tree is sized beside them.
QUEUE_SIZES := build/queue_sizes
QUEUE_RELEASE := 21a4159
QUEUE_PATCHES := $(wildcard tests/cases/queue_*.patch)
QUEUE_VARIANTS := release current $(patsubst tests/cases/queue_%.patch,%,$(QUEUE_PATCHES))
QUEUE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(QUEUE_SIZES)/release/merge_queue.sv:
	@mkdir -p $(@D)
	git show $(QUEUE_RELEASE):rtl/merge_queue.sv > $@

$(QUEUE_SIZES)/current/merge_queue.sv: rtl/merge_queue.sv
	@mkdir -p $(@D)
	cp $< $@

$(QUEUE_SIZES)/%/merge_queue.sv: tests/cases/queue_%.patch
	@mkdir -p $(@D)
	git show $(QUEUE_RELEASE):rtl/merge_queue.sv > $@.base
	patch --quiet --output=- $@.base $< > $@
	rm -f $@.base

$(QUEUE_SIZES)/%/kinds.txt: $(QUEUE_SIZES)/%/merge_queue.sv rtl/clock_gate.sv scripts/queue_sizes.sdc scripts/queue_kinds.py $(SYNTH_TOOL_FILES)
	$(SYNTH_RUN) merge_queue $(@D) scripts/queue_sizes.sdc $< rtl/clock_gate.sv > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	python3 scripts/queue_kinds.py $(QUEUE_LIBERTY) $(@D)/merge_queue.v --name $* > $@
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt >> $@
	grep -m 1 -o 'slack -\?[0-9.]*$$' $(@D)/estimate.txt | sed 's/^/estimated /' >> $@

$(QUEUE_SIZES)/summary.txt: $(foreach variant,$(QUEUE_VARIANTS),$(QUEUE_SIZES)/$(variant)/kinds.txt)
	cat $^ > $@
	cat $@

queue_sizes: $(QUEUE_SIZES)/summary.txt

.PHONY: queue_sizes
