#!/bin/sh
# Usage: run.sh [SEED]. RTL_DIR selects another copy of the RTL, LANES=4
# the 4-lane derivative, LANES=4 ECO=1 the patched copy of ECO 1, and
# LANES=4 GRADE=1ghz that of the speed grade of 1.0 GHz, LANES=4 SPARE=1 that
# of the spare base and LANES=4 ECO=2 that of ECO 2.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tie_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

if [ ! -f "$cells" ] || [ ! -f "$tie_cells" ]; then
  echo "FOUR-STATE RESET FAIL: no cell models at $cells or $tie_cells"
  exit 1
fi

# CONFIGURATION
# The derivative differs from the release in its package alone.
case ${LANES:-3} in
  3) design=designs/mve_engine.json; build=$root/build/checks/four_state_reset ;;
  4) design=designs/mve_engine_l4.json; build=$root/build/checks/four_state_reset_l4 ;;
  *) echo "four-state reset: FAIL (LANES=$LANES, the configurations have 3 or 4 lanes)"; exit 1 ;;
esac
sources=$root

# ECO 1 runs on the patched copy of the RTL and of this check's testbench.
case ${ECO:-} in
  '') ;;
  1)
    if [ "${LANES:-3}" != 4 ]; then
      echo "four-state reset: FAIL (ECO 1 is a change to the derivative, so it takes LANES=4)"
      exit 1
    fi
    design=designs/mve_engine_l4_eco1.json
    build=${build}_eco1
    sources=$root/build/eco1/src
    if [ ! -f "$sources/applied" ]; then
      echo "four-state reset: FAIL (no patched sources at $sources, make eco1-sources first)"
      exit 1
    fi
    ;;
  2)
    if [ "${LANES:-3}" != 4 ]; then
      echo "four-state reset: FAIL (ECO 2 is a change to the spare base of the derivative, so it takes LANES=4)"
      exit 1
    fi
    design=designs/mve_engine_l4_eco2.json
    build=${build}_eco2
    sources=$root/build/eco2/src
    if [ ! -f "$sources/applied" ]; then
      echo "four-state reset: FAIL (no patched sources at $sources, make LANES=4 ECO=2 eco2-sources first)"
      exit 1
    fi
    ;;
  *) echo "four-state reset: FAIL (ECO=$ECO, ECO is 1 or 2)"; exit 1 ;;
esac

# The speed grade runs on its own patched copy, which holds ECO 1's patches.
case ${GRADE:-} in
  '') ;;
  1ghz)
    if [ "${LANES:-3}" != 4 ] || [ -n "${ECO:-}" ]; then
      echo "four-state reset: FAIL (the speed grade is built from the derivative with ECO 1's patches, so it takes LANES=4 and no ECO)"
      exit 1
    fi
    design=designs/mve_engine_l4_1ghz.json
    build=${build}_1ghz
    sources=$root/build/grade_1ghz/src
    if [ ! -f "$sources/applied" ]; then
      echo "four-state reset: FAIL (no patched sources at $sources, make LANES=4 GRADE=1ghz grade-sources first)"
      exit 1
    fi
    ;;
  *) echo "four-state reset: FAIL (GRADE=$GRADE, the only grade is 1ghz)"; exit 1 ;;
esac

# The spare base runs on its own patched copy, which holds ECO 1's patches
# and the revision cells.
case ${SPARE:-} in
  '') ;;
  1)
    if [ "${LANES:-3}" != 4 ] || [ -n "${ECO:-}" ] || [ -n "${GRADE:-}" ]; then
      echo "four-state reset: FAIL (the spare base is built from the derivative with ECO 1's patches, so it takes LANES=4, no ECO and no GRADE)"
      exit 1
    fi
    design=designs/mve_engine_l4_spare.json
    build=${build}_spare
    sources=$root/build/spare/src
    if [ ! -f "$sources/applied" ]; then
      echo "four-state reset: FAIL (no patched sources at $sources, make LANES=4 SPARE=1 spare-sources first)"
      exit 1
    fi
    ;;
  *) echo "four-state reset: FAIL (SPARE=$SPARE, SPARE is 1 or empty)"; exit 1 ;;
esac
here=$sources/tests/checks/four_state_reset
rtl=$(cd "${RTL_DIR:-$sources/rtl}" && pwd)
package=$(python3 -c "import json, sys; print(*[f for f in json.load(open(sys.argv[1]))['files'] if f.endswith('_pkg.sv')])" \
  "$root/$design")
package=$rtl/${package#*rtl/}
if [ ! -f "$package" ]; then
  echo "four-state reset: FAIL (no package $package for $design)"
  exit 1
fi
[ "${LANES:-3}" = 3 ] || echo "four-state reset: $LANES lanes, $design"
mkdir -p "$build"

# packages first
{
  echo "$package"
  ls "$rtl"/mve_*.sv | grep -v 'pkg\.sv$'
  ls "$rtl"/sim/*.sv
  echo "-v $cells"
  echo "-v $tie_cells"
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
