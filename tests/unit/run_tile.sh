#!/bin/sh
# Unit tests of the tile and the crossing. Usage: run_tile.sh [first seed] [seeds] [lane counts]
# RTL_DIR selects another copy of the RTL.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_tile
first_seed=${1:-1}
seeds=${2:-4}
lane_counts=${3:-"4 3 5"}
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells"
mkdir -p "$build"
cd "$root"

tile_rtl=""
for name in pkg tile lane lane_adder drain mac codebook ring_node bank_ram codebook_ram clock_gate sync crossing; do
  tile_rtl="$tile_rtl $rtl/mve_$name.sv"
done
memories="$rtl/sim/fakeregfile_64x64.sv $rtl/sim/fakeram7_256x32.sv"

# LINT
for lanes in $lane_counts; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps tests/unit/lint.vlt tests/unit/tile_lint.vlt $tile_rtl $memories \
    -v "$cells" --top-module mve_tile -GLANES="$lanes"
done

# CROSSING
tests/unit/run_crossing.sh "$rtl" "$build"

# TILE
for lanes in $lane_counts; do
  objects=$build/tile_obj_$lanes
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
    --Mdir "$objects" --top-module tile_tb -o tile_tb -GLANES="$lanes" \
    $tile_rtl $memories -v "$cells" tests/unit/tile_tb.sv > "$build/tile_build_$lanes.log"
  seed=$first_seed
  while [ "$seed" -lt $((first_seed + seeds)) ]; do
    vectors=$build/vectors_${lanes}_$seed
    python3 tests/unit/tile_vectors.py --out "$vectors" --seed "$seed" --lanes "$lanes"
    "$objects/tile_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +vectors="$vectors"
    seed=$((seed + 1))
  done
done
