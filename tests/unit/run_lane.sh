#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_lane
seed=${1:-1}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells"
mkdir -p "$build"
cd "$root"

# LINT
lane_rtl="rtl/mve_lane.sv rtl/mve_lane_adder.sv rtl/mve_bank_ram.sv rtl/mve_clock_gate.sv rtl/sim/fakeregfile_64x64.sv"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps tests/unit/lint.vlt $lane_rtl -v "$cells" --top-module mve_lane
verilator --lint-only -Wall rtl/mve_sync.sv --top-module mve_sync

# VECTORS
python3 tests/unit/lane_vectors.py --out "$build" --seed "$seed"

# ADDER
verilator --binary --timing -j 4 -Wno-fatal --Mdir "$build/adder_obj" --top-module lane_adder_tb -o lane_adder_tb \
  rtl/mve_lane_adder.sv tests/unit/lane_adder_tb.sv > "$build/adder_build.log"
"$build/adder_obj/lane_adder_tb" +vectors="$build/adder_vectors.txt"

# LANE
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --Mdir "$build/lane_obj" --top-module lane_tb -o lane_tb \
  $lane_rtl -v "$cells" tests/unit/lane_tb.sv > "$build/lane_build.log"
"$build/lane_obj/lane_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +vectors="$build/lane_vectors.txt"
