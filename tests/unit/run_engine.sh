#!/bin/sh
# Unit test of the engine spine with a test model of the tile. Usage: run_engine.sh [first seed] [seeds]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_engine
first_seed=${1:-1}
seeds=${2:-3}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells"
mkdir -p "$build"
cd "$root"

spine_rtl="rtl/mve_engine.sv rtl/mve_station.sv rtl/mve_operand_buffer.sv rtl/mve_codebook_fanout.sv
  rtl/mve_result_collector.sv rtl/mve_ring_master.sv rtl/mve_crossing.sv rtl/mve_sync.sv rtl/mve_clock_gate.sv"

# LINT
# The spine is linted in place, with the tile's own sources behind it and
# packages read first.
others=$(ls rtl/mve_*.sv | grep -v -x -F "$(printf '%s\n' $spine_rtl)")
tile_rtl="$(printf '%s\n' $others | grep _pkg.sv || true) $(printf '%s\n' $others | grep -v _pkg.sv)"
memories="rtl/sim/fakeregfile_64x64.sv rtl/sim/fakeram7_256x32.sv"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps tests/unit/lint.vlt tests/unit/tile_lint.vlt \
  $tile_rtl $spine_rtl $memories -v "$cells" --top-module mve_engine

# BENCH
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ps/1ps --x-assign unique --x-initial unique \
  --Mdir "$build/engine_obj" --top-module mve_engine_tb -o engine_tb \
  $(printf '%s\n' $others | grep _pkg.sv || true) tests/unit/mve_engine_tb.sv $spine_rtl -v "$cells" > "$build/engine_build.log"
seed=$first_seed
while [ "$seed" -lt $((first_seed + seeds)) ]; do
  "$build/engine_obj/engine_tb" +verilator+rand+reset+2 +verilator+seed+"$seed"
  seed=$((seed + 1))
done

# A sender that ignores its credits must stop the run at the buffer check.
if "$build/engine_obj/engine_tb" +verilator+rand+reset+2 +overrun > "$build/engine_overrun.log" 2>&1; then
  echo "the overrun run passed"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -q "buffer_overflow" "$build/engine_overrun.log"
echo "overrun stopped at the buffer check"
