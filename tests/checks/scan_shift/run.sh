#!/bin/sh
# Usage: run.sh tile|engine [--broken]. TILE_NETLIST and ENGINE_NETLIST select
# netlists other than those written from the levels' databases. --broken
# simulates a copy with one link of chain 3 skipped, and must fail. LANES=4
# selects the derivative's levels, LANES=4 ECO=1 those of ECO 1, and
# LANES=4 GRADE=1ghz those of the speed grade of 1.0 GHz, LANES=4 SPARE=1
# those of the spare base and LANES=4 ECO=2 those of ECO 2.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/checks/scan_shift
level=${1:-tile}
broken=${2:-}
case ${LANES:-3} in
  3) suffix= ;;
  4) suffix=_l4 ;;
  *) echo "scan shift $level: FAIL (LANES is 3 or 4, not $LANES)"; exit 1 ;;
esac

# The chain order is read from the placed database, where the chains are
# stitched. ECO 1 adds flops to the chains of the routed tile, so its levels
# are read from their routed databases after the ECO.
database_stage=base/3_place
database_kind=placed
case ${ECO:-} in
  '') ;;
  1)
    if [ "$suffix" != _l4 ]; then
      echo "scan shift $level: FAIL (ECO 1 is a change to the derivative, so it takes LANES=4)"
      exit 1
    fi
    suffix=_l4_eco1
    database_stage=eco/6_final
    database_kind=routed
    ;;
  2)
    if [ "$suffix" != _l4 ]; then
      echo "scan shift $level: FAIL (ECO 2 is a change to the spare base of the derivative, so it takes LANES=4)"
      exit 1
    fi
    suffix=_l4_eco2
    database_stage=eco/6_final
    database_kind=routed
    ;;
  *) echo "scan shift $level: FAIL (ECO=$ECO, ECO is 1 or 2)"; exit 1 ;;
esac

# The speed grade is a fresh layout, stitched at placement like the
# derivative's.
case ${GRADE:-} in
  '') ;;
  1ghz)
    if [ "$suffix" != _l4 ]; then
      echo "scan shift $level: FAIL (the speed grade is built from the derivative with ECO 1's patches, so it takes LANES=4 and no ECO)"
      exit 1
    fi
    suffix=_l4_1ghz
    ;;
  *) echo "scan shift $level: FAIL (GRADE=$GRADE, the only grade is 1ghz)"; exit 1 ;;
esac

# The spare base is a fresh layout too, with the spare flops stitched into
# the chains at placement.
case ${SPARE:-} in
  '') ;;
  1)
    if [ "$suffix" != _l4 ]; then
      echo "scan shift $level: FAIL (the spare base is built from the derivative with ECO 1's patches, so it takes LANES=4, no ECO and no GRADE)"
      exit 1
    fi
    suffix=_l4_spare
    ;;
  *) echo "scan shift $level: FAIL (SPARE=$SPARE, SPARE is 1 or empty)"; exit 1 ;;
esac
build=$root/build/scan$suffix/$level
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python=${PYTHON:-python3}

fail() {
  echo "SCAN SHIFT FAIL: $1"
  echo "scan shift $level: FAIL"
  exit 1
}

case $level in
  tile) top=mve_tile; define= ;;
  engine) top=mve_engine; define=+define+ENGINE ;;
  *) fail "unknown level $level" ;;
esac
case $broken in
  ''|--broken) ;;
  *) fail "unknown option $broken" ;;
esac
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  [ -f "$cells/asap7sc7p5t_$model.v" ] || fail "no cell models at $cells/asap7sc7p5t_$model.v"
done
mkdir -p "$build"

# NETLISTS
# Written from the stitched database of each level unless given.
write_netlist() {
  database=$root/build/$1$suffix/results/asap7/$1$suffix/$database_stage.odb
  [ -f "$database" ] || fail "no $database_kind database at $database"
  echo "$1$suffix: $database"
  if [ "$database_kind" = placed ]; then
    [ "$database" -nt "$(dirname "$database")/2_floorplan.odb" ] || echo "$1: the placed database is older than the floorplan"
  fi
  "$root/tools/write_netlist.sh" "$database" "$build/$1.v" > "$build/$1_netlist.log" 2>&1 \
    || fail "could not write the netlist of $1 (log $build/$1_netlist.log)"
}

if [ -z "${TILE_NETLIST:-}" ]; then
  write_netlist mve_tile
  TILE_NETLIST=$build/mve_tile.v
fi
[ -f "$TILE_NETLIST" ] || fail "no tile netlist at $TILE_NETLIST"
tile_netlist=$(realpath "$TILE_NETLIST")
netlists=$tile_netlist
if [ "$level" = engine ]; then
  if [ -z "${ENGINE_NETLIST:-}" ]; then
    write_netlist mve_engine
    ENGINE_NETLIST=$build/mve_engine.v
  fi
  [ -f "$ENGINE_NETLIST" ] || fail "no engine netlist at $ENGINE_NETLIST"
  engine_netlist=$(realpath "$ENGINE_NETLIST")
  netlists="$engine_netlist $tile_netlist"
fi
cd "$build"
rm -f expected.f broken.v sim.log

# EXPECTED CHAINS
# Traced from the intact netlist. A broken copy is simulated against them.
if [ "$level" = engine ]; then
  $python "$here/scan_chains.py" expect --netlist "$engine_netlist" --top mve_engine \
    --tile-netlist "$tile_netlist" --plusargs expected.f
else
  $python "$here/scan_chains.py" expect --netlist "$tile_netlist" --top mve_tile --plusargs expected.f
fi
trace_status=$?
[ -f expected.f ] || fail "the chain trace wrote no expectations"

simulated=$netlists
if [ -n "$broken" ]; then
  target=${netlists%% *}
  $python "$here/scan_chains.py" break --netlist "$target" --top "$top" --chain 3 --out broken.v \
    || fail "could not write the broken copy"
  simulated="$build/broken.v ${netlists#"$target"}"
fi

# SIMULATION
$python "$here/scan_chains.py" models --models "$cells"/asap7sc7p5t_*.v "$cells/empty.v" --netlists $netlists \
  --out low_vt_cells.v || fail "no models for the netlists' cells"
{
  for model in "$cells"/asap7sc7p5t_*.v "$cells/empty.v"; do
    echo "-v $model"
  done
  echo "-v $build/low_vt_cells.v"
  ls "$root"/rtl/sim/*.sv
  for file in $simulated; do
    echo "$file"
  done
  echo "$here/scan_shift_tb.sv"
  cat expected.f
} > files.f

timeout 3600 "$root/tools/sim.sh" files.f scan_shift_tb 1 -nospecify $define > sim.log 2>&1
status=$?
grep -q 'SCAN SHIFT' sim.log || tail -n 20 sim.log
grep -e 'chains,' -e '^chain' -e '^ *[0-9]*  .*\(PASS\|FAIL\)$' -e 'first mismatch' -e 'SCAN SHIFT' sim.log

if [ $status -ne 0 ] || [ $trace_status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' sim.log; then
  echo "scan shift $level: FAIL (trace exit $trace_status, simulator exit $status, log $build/sim.log)"
  exit 1
fi
echo "scan shift $level: PASS"
