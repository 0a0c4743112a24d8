#!/bin/sh
# Usage: run_resets.sh [RTL folder] [seed]. LANES=4 takes the folder's package of the 4-lane derivative,
# and RESETS_BUILD sets another build folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
seed=${2:-1}
lanes=${LANES:-3}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tie_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

stop() {
  echo "reset runs: FAIL ($1)"
  exit 1
}

# CONFIGURATION
case $lanes in
  3) package=$rtl/mve_pkg.sv ;;
  4) package=$rtl/lanes4/mve_pkg.sv ;;
  *) stop "LANES=$lanes, the configurations have 3 or 4 lanes" ;;
esac
[ -f "$package" ] || stop "no package $package"
[ -f "$cells" ] && [ -f "$tie_cells" ] || stop "no cell models at $cells or $tie_cells"
command -v verilator > /dev/null || stop "no Verilator"
builds=${RESETS_BUILD:-$root/build/unit_resets}
case $builds in
  /*) ;;
  *) builds=$PWD/$builds ;;
esac
build=$builds/l${lanes}_$(printf %s "$rtl" | cksum | cut -d ' ' -f 1)
rm -rf "$build"
mkdir -p "$build"
echo "reset runs: $lanes lanes, RTL $rtl, logs in $build"

# CASES
# The clipping case is written by the reference model here. The modes case
# is the project's own, so any copy of the RTL runs on the same data.
python3 "$root/tests/unit/reset_cases.py" --lanes "$lanes" --out "$build/cases" > "$build/cases.log" 2>&1 ||
  stop "the clipping case could not be written, log $build/cases.log"

# BUILD
{
  echo "$package"
  ls "$rtl"/mve_*.sv | grep -v 'pkg\.sv$'
  ls "$rtl"/sim/*.sv
  echo "-v $cells"
  echo "-v $tie_cells"
  echo "$root/tb/mve_port_checker.sv"
  echo "$root/tests/unit/engine_resets_tb.sv"
} > "$build/files.f"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --x-assign unique --x-initial unique --top-module engine_resets_tb -Mdir "$build/obj" -o bench \
  -f "$build/files.f" > "$build/build.log" 2>&1 || stop "Verilator build, log $build/build.log"

# RUNS
# A run passes on its own pass line with no error before it.
status=0
for run in core_reset ring_reset minimum_core_reset; do
  log=$build/$run.log
  (cd "$root" && timeout 600 "$build/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +test=$run \
    +clipping="$build/cases") > "$log" 2>&1
  code=$?
  grep -e '^ERROR' -e '^core reset' -e '^ring reset' -e '^minimum core reset' -e '^RESETS' "$log" | cut -c 1-300
  if [ $code -eq 0 ] && grep -q "^RESETS PASS $run" "$log" && ! grep -q -e '^ERROR' -e '%Error' "$log"; then
    echo "reset runs: $run PASS"
  else
    [ $code -eq 124 ] && echo "reset runs: $run timed out"
    grep -q '%Error' "$log" && grep -m 3 '%Error' "$log"
    echo "reset runs: $run FAIL (exit $code, log $log)"
    status=1
  fi
done
exit $status
