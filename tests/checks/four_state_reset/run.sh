#!/bin/sh
# Usage: run.sh [SEED]. RTL_DIR selects another copy of the RTL.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/checks/four_state_reset
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
build=$root/build/checks/four_state_reset
seed=${1:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ ! -f "$cells" ]; then
  echo "FOUR-STATE RESET FAIL: no cell models at $cells"
  exit 1
fi
mkdir -p "$build"

# packages first
{
  ls "$rtl"/*pkg.sv
  ls "$rtl"/mve_*.sv | grep -v 'pkg\.sv$'
  ls "$rtl"/sim/*.sv
  echo "-v $cells"
  echo "$here/four_state_reset_tb.sv"
} > "$build/files.f"

cd "$build"
timeout 900 "$root/tools/sim.sh" files.f four_state_reset_tb "$seed" > sim.log 2>&1
status=$?
grep -q 'FOUR-STATE RESET' sim.log || tail -n 20 sim.log
grep -e '^ERROR' -e 'released at' -e '^STATUS' -e '^TILE_ID' sim.log
sed -n '/^output/,/^$/p' sim.log
grep -e 'beats,' -e 'FOUR-STATE RESET' sim.log

if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE RESET PASS' sim.log; then
  echo "four-state reset: FAIL (simulator exit $status, log $build/sim.log)"
  exit 1
fi
echo "four-state reset: PASS"
