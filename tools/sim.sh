#!/bin/bash
set -euo pipefail

top=$1
shift

# The kit's cell models run as zero-delay logic, without their timing checks.
poppy sim --top "$top" --seed "${SEED:-1}" --threads "${THREADS:-4}" --timescale 1ns/1ps \
  -nospecify --error-exit 1 "$@"
