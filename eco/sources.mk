# PATCHED SOURCES
# The metal-only revisions take the RTL and bench of the frozen design with the ECO's patches
# applied to copies under $(ECO_SRC), so that rtl/ and tb/ stay equal to the lock.
ECO_SRC := build/eco_src
ECO_RTL_PATCH := eco/full_scale.patch
ECO_BENCH_PATCHES := eco/full_scale_bench.patch eco/full_scale_model.patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RUNS := "+test=tags +verilator+rand+reset+2 +verilator+seed+6 +seed=6 => +test=full_scale"

$(STAMPS)/eco_src.md5: $(RTL) $(BENCH_FILES) design.json eco/design.py $(ECO_RTL_PATCH) $(ECO_BENCH_PATCHES)

$(ECO_SRC)/applied: $(STAMPS)/eco_src.md5
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp --parents $(RTL) $(BENCH_FILES) $(ECO_SRC).new
	@for change in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCHES); do \
	  patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch < $$change || exit 1; \
	done
	@python3 eco/design.py design.json $(ECO_SRC).new/design.json $(ECO_SRC) $(ECO_RUNS)
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

$(ECO_RTL) $(ECO_BENCH_FILES) $(ECO_DESIGN): $(ECO_SRC)/applied
	@test -f $@

eco_sources: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
# The same synthesis as the base, on the copies, for the equivalence of the metal-only revisions.
ECO_SYNTH := build/eco_synth
ECO_SYNTH_RUN_DIR := $(ECO_SYNTH)/run
ECO_SYNTH_NETLIST := $(ECO_SYNTH)/$(TOP).v

$(STAMPS)/eco_synth.md5: $(ECO_RTL) constraints/func.sdc tools/tools.mk $(SYNTH_TOOL_FILES)

$(ECO_SYNTH)/run.done: $(STAMPS)/eco_synth.md5
	@mkdir -p $(ECO_SYNTH_RUN_DIR)
	$(SYNTH_RUN) $(TOP) $(ECO_SYNTH_RUN_DIR) constraints/func.sdc $(ECO_RTL) > $(ECO_SYNTH_RUN_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_RUN_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_RUN_DIR)/counts.txt $(ECO_SYNTH_RUN_DIR)/area.txt
	@cmp -s $(ECO_SYNTH_RUN_DIR)/$(TOP).v $(ECO_SYNTH_NETLIST) || cp $(ECO_SYNTH_RUN_DIR)/$(TOP).v $(ECO_SYNTH_NETLIST)
	@touch $@

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH)/run.done
	@test -f $@

eco_synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco_sources eco_synth
