#!/usr/bin/env bash
# Simulator hook

set -euo pipefail

options=()
if [ "${1:-}" = --gate ]; then
  options+=(-nospecify)
  shift
fi
top=$1
list=$2

exec ${SIM_RUN:-poppy sim} -f "$list" --top "$top" --seed "${SEED:-1}" --threads "${THREADS:-4}" "${options[@]}"
