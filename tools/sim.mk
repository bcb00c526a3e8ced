# FOUR-STATE SIMULATION
# $(SIM_RUN) TOP FILES...
SIM_RUN = THREADS=$(THREADS) tools/sim.sh
SIM_TOOL_FILES = tools/sim.mk tools/sim.sh
