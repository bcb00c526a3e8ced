#!/bin/bash
set -euo pipefail

# $1 SAIF to write, $2 time in ps from which activity counts, $3 scope, $4 top, then files and plusargs.
out=$1
from=$2
scope=$3
top=$4
shift 4

# Registers start from random values, as in the sign-off power run, because a gate-level netlist
# from X keeps registers without reset unknown until the tables are read.
poppy sim --top "$top" --seed "${SEED:-1}" --threads "${THREADS:-4}" --timescale 1ns/1ps \
  -nospecify -initreg "random:${SEED:-1}" --error-exit 1 \
  --activity "$out" --activity-scope "$scope" --activity-from "$from" "$@"
