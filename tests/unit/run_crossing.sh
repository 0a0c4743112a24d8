#!/bin/sh
# Usage: run_crossing.sh [RTL folder] [build folder]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=${2:-$root/build/unit_crossing}
mkdir -p "$build"

# Both clock ratios of the design, the ring side as source and as destination
status=0
for periods in "555 2500" "2500 555"; do
  set -- $periods
  objects=$build/crossing_obj_$1_$2
  rm -rf "$objects"
  if ! verilator --binary --timing -j 4 -Wno-fatal -GSOURCE_HALF_PERIOD="$1" -GDESTINATION_HALF_PERIOD="$2" \
      --Mdir "$objects" --top-module mve_crossing_tb -o crossing_tb \
      "$rtl/mve_crossing.sv" "$rtl/mve_sync.sv" "$root/tests/unit/mve_crossing_tb.sv" > "$build/crossing_build_$1_$2.log" 2>&1; then
    echo "crossing: Verilator build failed, log $build/crossing_build_$1_$2.log"
    status=1
    continue
  fi
  echo "crossing: source half period $1 ps, destination $2 ps"
  "$objects/crossing_tb" || status=1
done
exit $status
