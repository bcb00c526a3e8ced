# FOUR-STATE SIMULATION
# $(SIM_RUN) TOP FILES...
SIM_RUN = THREADS=$(THREADS) tools/sim.sh
SIM_TOOL_FILES = tools/sim.mk tools/sim.sh

# SWITCHING ACTIVITY
# $(SIM_ACTIVITY_RUN) SAIF FROM_PS SCOPE TOP FILES...
SIM_ACTIVITY_RUN = THREADS=$(THREADS) tools/activity.sh
SIM_ACTIVITY_FILES = tools/sim.mk tools/activity.sh

# The simulator's line for a failed assertion or $error, which scripts look for in a bench's log.
SIM_ERROR_LINE = ^ERROR:
