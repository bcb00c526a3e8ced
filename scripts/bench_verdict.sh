#!/bin/bash
set -uo pipefail

# $1 the run's name, $2 pass or fail (what it must do), $3 its log, $4 the simulator's exit status,
# with the simulator's error line in SIM_ERROR_LINE.
name=$1
expect=$2
log=$3
status=$4

# OUTCOME
# A run fails only on the bench's own verdict or a failed assertion, so that a case which breaks
# the build is never counted as caught.
failure=$(grep -m 1 -E "^BENCH FAIL|${SIM_ERROR_LINE:?}" "$log")
if [ "$status" -eq 124 ]; then
  outcome="timed out"
elif [ -n "$failure" ]; then
  outcome=failed
elif [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log"; then
  outcome=passed
else
  outcome="did not run to a verdict"
fi

# REPORT
if [ "$outcome" = failed ] && [ "$expect" = fail ]; then
  echo "$name: failed, as it must: ${failure:0:160}"
  exit 0
fi
if [ "$outcome" = passed ] && [ "$expect" = pass ]; then
  echo "$name: passed"
  exit 0
fi
echo "$name: $outcome, expected to $expect (log $log)"
[ "$outcome" = failed ] && echo "  ${failure:0:160}"
exit 1
