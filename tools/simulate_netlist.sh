#!/usr/bin/env bash
# usage: simulate_netlist.sh TOP SDF_SCOPE SDF LOG SOURCE...
set -euo pipefail
top=$1
scope=$2
sdf=$3
log=$4
shift 4

# Four-state run of a gate netlist with the kit's cell models. Timing checks only
# report, because the annotation holds clock-to-output delays and nothing else.
status=0
poppy sim --top "$top" -sdf "$scope=$sdf" "$@" > "$log" 2>&1 || status=$?
if (( status )); then
    tail -20 "$log"
    echo "simulation failed with exit code $status: see $log"
    exit 1
fi

# Every delay in the annotation must land on a cell, or the flops would switch
# in zero time again.
annotation=$(grep -m1 '^\[sdf\]' "$log" || true)
if [[ -z $annotation ]]; then
    echo "$log: the simulator printed no annotation summary"
    exit 1
fi
if ! [[ $annotation =~ IOPATH\ ([0-9]+)\ \(([0-9]+)\ applied\) ]] ||
   (( BASH_REMATCH[1] == 0 || BASH_REMATCH[1] != BASH_REMATCH[2] )) ||
   ! [[ $annotation =~ \(0\ not\ found ]] || ! [[ $annotation =~ parse\ errors\ 0 ]]; then
    echo "$log: clock-to-output delays not fully applied"
    echo "$annotation"
    exit 1
fi
