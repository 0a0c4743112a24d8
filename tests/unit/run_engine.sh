#!/bin/sh
# Unit test of the engine spine with a test model of the tile. Usage: run_engine.sh [first seed] [seeds]
# LANES=4 runs it with the package of the 4-lane derivative.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
first_seed=${1:-1}
seeds=${2:-3}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells"
cd "$root"

# CONFIGURATION
case ${LANES:-3} in
  3) design=designs/mve_engine.json; build=$root/build/unit_engine ;;
  4) design=designs/mve_engine_l4.json; build=$root/build/unit_engine_l4 ;;
  *) echo "LANES=$LANES, the configurations have 3 or 4 lanes"; exit 1 ;;
esac
package=$(python3 -c "import json, sys; print(*[f for f in json.load(open(sys.argv[1]))['files'] if f.endswith('_pkg.sv')])" "$design")
test -f "$package"
mkdir -p "$build"

spine_rtl="rtl/mve_engine.sv rtl/mve_station.sv rtl/mve_operand_buffer.sv rtl/mve_codebook_fanout.sv
  rtl/mve_result_collector.sv rtl/mve_ring_master.sv rtl/mve_crossing.sv rtl/mve_sync.sv rtl/mve_clock_gate.sv"

# LINT
# The spine is linted in place, with the tile's own sources behind it and
# packages read first.
others=$(ls rtl/mve_*.sv | grep -v -x -F "$(printf '%s\n' $spine_rtl)")
tile_rtl="$package $(printf '%s\n' $others | grep -v _pkg.sv)"
memories="rtl/sim/fakeregfile_64x64.sv rtl/sim/fakeram7_256x32.sv"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps tests/unit/lint.vlt tests/unit/tile_lint.vlt \
  $tile_rtl $spine_rtl $memories -v "$cells" --top-module mve_engine

# BENCH
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ps/1ps --x-assign unique --x-initial unique \
  --Mdir "$build/engine_obj" --top-module mve_engine_tb -o engine_tb \
  "$package" tests/unit/mve_engine_tb.sv $spine_rtl -v "$cells" > "$build/engine_build.log"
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
