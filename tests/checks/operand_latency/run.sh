#!/bin/sh
# Usage: run.sh [SEED]. RTL_DIR selects another copy of the RTL.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/checks/operand_latency
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
build=$root/build/checks/operand_latency
seed=${1:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if [ ! -f "$cells" ]; then
  echo "OPERAND LATENCY FAIL: no cell models at $cells"
  exit 1
fi
mkdir -p "$build"

# packages first
{
  ls "$rtl"/*pkg.sv
  ls "$rtl"/mve_*.sv | grep -v 'pkg\.sv$'
  ls "$rtl"/sim/*.sv
  echo "-v $cells"
  echo "$here/operand_latency_tb.sv"
} > "$build/files.f"

cd "$build"
timeout 900 "$root/tools/sim.sh" files.f operand_latency_tb "$seed" > sim.log 2>&1
status=$?
grep -q 'OPERAND LATENCY' sim.log || tail -n 20 sim.log
grep -e '^ERROR' -e 'beats in' -e '^tile' -e '^ *[0-7]  u_tile' -e '^FIGURE' -e 'OPERAND LATENCY' sim.log

if [ $status -ne 0 ] || ! grep -q '^OPERAND LATENCY PASS' sim.log; then
  echo "operand latency: FAIL (simulator exit $status, log $build/sim.log)"
  exit 1
fi
echo "operand latency: PASS"
