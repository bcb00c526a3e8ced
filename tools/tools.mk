THREADS ?= 8

# SYNTHESIS
# $(SYNTH_RUN) TOP FOLDER SDC RTL...
SYNTH_RUN = THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl

# PLACE AND ROUTE
# $(PNR_RUN) SCRIPT > LOG
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Procs that hand the layout scripts laypnr's own options.
export PNR_HOOKS = tools/pnr_hooks.tcl

# Pictures come from OpenROAD, which reads DEF but not the router's databases.
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

# EQUIVALENCE
# $(EQUIV_RUN) FOLDER NETLIST STAGES RTL...
EQUIV_RUN = THREADS=$(THREADS) tools/eqcheck.sh
EQUIV_TOOL_FILES = tools/eqcheck.sh tools/eqcheck.yaml
