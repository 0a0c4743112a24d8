#!/bin/sh
# Usage: run.sh. RTL_DIR selects another copy of the RTL, CHECK_DIR another
# folder for the logs, LANES=4 the 4-lane derivative, LANES=4 ECO=1 the
# patched copy of ECO 1, and LANES=4 GRADE=1ghz that of the speed grade of
# 1.0 GHz.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tie_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

if [ ! -f "$cells" ] || [ ! -f "$tie_cells" ]; then
  echo "internal checks: FAIL (no cell models at $cells or $tie_cells)"
  exit 1
fi

# CONFIGURATION
# The derivative differs from the release in its package alone. The runs are
# those of the tile's sign-off bench.
case ${LANES:-3} in
  3) design=designs/mve_engine.json; tile=designs/mve_tile.json; build=${CHECK_DIR:-$root/build/checks/internal_checks} ;;
  4) design=designs/mve_engine_l4.json; tile=designs/mve_tile_l4.json; build=${CHECK_DIR:-$root/build/checks/internal_checks_l4} ;;
  *) echo "internal checks: FAIL (LANES=$LANES, the configurations have 3 or 4 lanes)"; exit 1 ;;
esac
sources=$root

# ECO 1 runs on the patched copy of the RTL, the testbench and the cases,
# which the testbench reads from its working folder.
released=
case ${ECO:-} in
  '') ;;
  1)
    if [ "${LANES:-3}" != 4 ]; then
      echo "internal checks: FAIL (ECO 1 is a change to the derivative, so it takes LANES=4)"
      exit 1
    fi
    design=designs/mve_engine_l4_eco1.json
    tile=designs/mve_tile_l4_eco1.json
    released=designs/mve_tile_l4.json
    build=${CHECK_DIR:-$root/build/checks/internal_checks_l4_eco1}
    sources=$root/build/eco1/src
    if [ ! -f "$sources/applied" ]; then
      echo "internal checks: FAIL (no patched sources at $sources, make eco1-sources first)"
      exit 1
    fi
    ;;
  2)
    if [ "${LANES:-3}" != 4 ]; then
      echo "internal checks: FAIL (ECO 2 is a change to the spare base of the derivative, so it takes LANES=4)"
      exit 1
    fi
    design=designs/mve_engine_l4_eco2.json
    tile=designs/mve_tile_l4_eco2.json
    released=designs/mve_tile_l4.json
    build=${CHECK_DIR:-$root/build/checks/internal_checks_l4_eco2}
    sources=$root/build/eco2/src
    if [ ! -f "$sources/applied" ]; then
      echo "internal checks: FAIL (no patched sources at $sources, make LANES=4 ECO=2 eco2-sources first)"
      exit 1
    fi
    ;;
  *) echo "internal checks: FAIL (ECO=$ECO, ECO is 1 or 2)"; exit 1 ;;
esac

# The speed grade runs on its own patched copy, which holds ECO 1's patches,
# at its own clk period.
period=1.111
case ${GRADE:-} in
  '') ;;
  1ghz)
    if [ "${LANES:-3}" != 4 ] || [ -n "${ECO:-}" ]; then
      echo "internal checks: FAIL (the speed grade is built from the derivative with ECO 1's patches, so it takes LANES=4 and no ECO)"
      exit 1
    fi
    design=designs/mve_engine_l4_1ghz.json
    tile=designs/mve_tile_l4_1ghz.json
    released=designs/mve_tile_l4.json
    build=${CHECK_DIR:-$root/build/checks/internal_checks_l4_1ghz}
    sources=$root/build/grade_1ghz/src
    period=1.0
    if [ ! -f "$sources/applied" ]; then
      echo "internal checks: FAIL (no patched sources at $sources, make LANES=4 GRADE=1ghz grade-sources first)"
      exit 1
    fi
    ;;
  *) echo "internal checks: FAIL (GRADE=$GRADE, the only grade is 1ghz)"; exit 1 ;;
esac

# The spare base runs on its own patched copy, which holds ECO 1's patches
# and the revision cells.
case ${SPARE:-} in
  '') ;;
  1)
    if [ "${LANES:-3}" != 4 ] || [ -n "${ECO:-}" ] || [ -n "${GRADE:-}" ]; then
      echo "internal checks: FAIL (the spare base is built from the derivative with ECO 1's patches, so it takes LANES=4, no ECO and no GRADE)"
      exit 1
    fi
    design=designs/mve_engine_l4_spare.json
    tile=designs/mve_tile_l4_spare.json
    released=designs/mve_tile_l4.json
    build=${CHECK_DIR:-$root/build/checks/internal_checks_l4_spare}
    sources=$root/build/spare/src
    if [ ! -f "$sources/applied" ]; then
      echo "internal checks: FAIL (no patched sources at $sources, make LANES=4 SPARE=1 spare-sources first)"
      exit 1
    fi
    ;;
  *) echo "internal checks: FAIL (SPARE=$SPARE, SPARE is 1 or empty)"; exit 1 ;;
esac
rtl=$(cd "${RTL_DIR:-$sources/rtl}" && pwd)
package=$(python3 -c "import json, sys; print(*[f for f in json.load(open(sys.argv[1]))['files'] if f.endswith('_pkg.sv')])" \
  "$root/$design")
package=$rtl/${package#*rtl/}
if [ ! -f "$package" ]; then
  echo "internal checks: FAIL (no package $package for $design)"
  exit 1
fi
[ "${LANES:-3}" = 3 ] || echo "internal checks: $LANES lanes, $design"
mkdir -p "$build"
build=$(cd "$build" && pwd)
rm -f "$build"/*.log
cd "$sources"

# FILES
# The testbench's own list adds the bound checkers, which the sign-off
# bench leaves out.
{
  echo "$package"
  ls "$rtl"/mve_*.sv | grep -v 'pkg\.sv$'
  ls "$rtl"/sim/*.sv
  echo "-v $cells"
  echo "-v $tie_cells"
  sed "s|^|$sources/|" tb/files.f
} > "$build/files.f"

# At ECO 1 and in the speed grade every run of the released bench goes
# first, since the sign-off bench of these levels, at most 12 runs, leaves
# one of them out for the clear runs.
runs=$(python3 -c "
import json, sys
runs = []
for path in sys.argv[1:]:
    for argument in json.load(open(path))['bench']['plusargs']:
        run = argument.lstrip('+').replace(' +', ',')
        if run not in runs:
            runs.append(run)
print(' '.join(runs))" ${released:+"$root/$released"} "$root/$tile")
if [ -z "$runs" ]; then
  echo "internal checks: FAIL (no runs in $tile)"
  exit 1
fi

# $1 simulator, $2 run name, $3 log. A run passes only on BENCH PASS as its
# last line, with no error or failed assertion before it.
judge() {
  last=$(grep -v -e '^- ' -e '^$' "$3" | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q -i -e 'error' -e 'assertion failed' "$3"; then
    echo "$1 $2: FAIL ($(grep -m 1 -i -e error -e 'assertion failed' "$3" || echo "$last"))"
    return 1
  fi
  echo "$1 $2: PASS"
}

failed=0

# VERILATOR
if ! verilator --binary --timing -j "${SIM_THREADS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module mve_tb -Mdir "$build/obj" -o bench \
    -f "$build/files.f" > "$build/verilator_build.log" 2>&1; then
  echo "internal checks: FAIL (Verilator build, log $build/verilator_build.log)"
  exit 1
fi
for run in $runs; do
  plusargs=$(echo "+$run" | sed -e 's/,/ +/g' -e "s|+cases=|+cases=$root/|")
  log=$build/verilator_${run%%,*}.log
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
  judge verilator "$run" "$log" || failed=1
done

# FOUR-STATE SIMULATOR
# This simulator goes on after a failed assertion, so a broken checker can
# write millions of lines. The log is cut at 20 MB, which ends the run.
for run in $runs; do
  plusargs=$(echo "+$run" | sed -e 's/,/ +/g' -e "s|+cases=|+cases=$root/|")
  log=$build/four_state_${run%%,*}
  rm -f "$log.status"
  # shellcheck disable=SC2086
  { SIM_THREADS=${SIM_THREADS:-4} timeout 900 "$root/tools/sim.sh" "$build/files.f" mve_tb 1 $plusargs +period_ns=$period 2>&1
    echo $? > "$log.status"; } | head -c 20000000 > "$log.log"
  status=$(cat "$log.status" 2>/dev/null || echo cut)
  judge four-state "$run" "$log.log" || failed=1
  if [ "$status" != 0 ]; then
    echo "four-state $run: FAIL (simulator exit $status)"
    failed=1
  fi
done

# A bind whose module is gone checks nothing, and only this simulator says so.
if grep -q 'bind' "$build"/four_state_*.log; then
  grep -h 'bind' "$build"/four_state_*.log | sort -u
  echo "internal checks: FAIL (a checker found no module to bind into)"
  exit 1
fi

if [ $failed -ne 0 ]; then
  echo "internal checks: FAIL (logs in $build)"
  exit 1
fi
echo "internal checks: PASS"
