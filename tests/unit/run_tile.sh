#!/bin/sh
# Unit tests of the tile and the crossing. Usage: run_tile.sh [first seed] [seeds]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_tile
first_seed=${1:-1}
seeds=${2:-4}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells"
mkdir -p "$build"
cd "$root"

# LINT
tile_rtl="rtl/mve_tile.sv rtl/mve_lane.sv rtl/mve_lane_adder.sv rtl/mve_drain.sv rtl/mve_mac.sv rtl/mve_codebook.sv
  rtl/mve_ring_node.sv rtl/mve_bank_ram.sv rtl/mve_codebook_ram.sv rtl/mve_clock_gate.sv rtl/mve_sync.sv rtl/mve_crossing.sv"
memories="rtl/sim/fakeregfile_64x64.sv rtl/sim/fakeram7_256x32.sv"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps tests/unit/lint.vlt tests/unit/tile_lint.vlt $tile_rtl $memories -v "$cells" --top-module mve_tile

# CROSSING
for periods in "-GSOURCE_HALF_PERIOD=555 -GDESTINATION_HALF_PERIOD=2500" "-GSOURCE_HALF_PERIOD=2500 -GDESTINATION_HALF_PERIOD=555"; do
  rm -rf "$build/crossing_obj"
  verilator --binary --timing -j 4 -Wno-fatal $periods --Mdir "$build/crossing_obj" --top-module mve_crossing_tb -o crossing_tb \
    rtl/mve_crossing.sv rtl/mve_sync.sv tests/unit/mve_crossing_tb.sv > "$build/crossing_build.log"
  "$build/crossing_obj/crossing_tb"
done

# TILE
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
  --Mdir "$build/tile_obj" --top-module tile_tb -o tile_tb \
  $tile_rtl $memories -v "$cells" tests/unit/tile_tb.sv > "$build/tile_build.log"
seed=$first_seed
while [ "$seed" -lt $((first_seed + seeds)) ]; do
  python3 tests/unit/tile_vectors.py --out "$build/vectors_$seed" --seed "$seed"
  "$build/tile_obj/tile_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +vectors="$build/vectors_$seed"
  seed=$((seed + 1))
done
