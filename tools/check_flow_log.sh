#!/bin/sh
set -eu
log=$1

if [ ! -s "$log" ]; then
  echo "check_flow_log: no log $log"
  exit 1
fi

# A constraint that names no object is only a warning to the layout tool.
if grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing| an empty -group)' "$log"; then
  echo "check_flow_log: the constraints name objects that the netlist lacks ($log)"
  exit 1
fi
