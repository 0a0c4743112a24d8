#!/bin/sh
# Usage: eco/eco2/bench_faults.sh, after make LANES=4 ECO=2 eco2-sources.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$root/build/eco2/src
spare=$root/build/spare/src
out=$root/build/eco2/bench_faults
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tie_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

stop() {
  echo "bench faults: FAIL ($1)"
  exit 1
}

# INPUTS
[ -f "$cells" ] && [ -f "$tie_cells" ] || stop "no cell models at $cells or $tie_cells"
command -v verilator > /dev/null || stop "no Verilator"
[ -f "$sources/applied" ] || stop "no patched sources at $sources, make LANES=4 ECO=2 eco2-sources first"
[ -f "$spare/applied" ] || stop "no spare base sources at $spare, make LANES=4 SPARE=1 spare-sources first"
for patch in "$root"/eco/eco2/*.patch; do
  [ "$patch" -nt "$sources/applied" ] && stop "$patch is newer than the sources at $sources, make LANES=4 ECO=2 eco2-sources again"
done
grep -q '"overflow_token0"' "$sources/tb/mve_tb.sv" || stop "the testbench at $sources has no overflow runs"

# RUNS
# Runs that expect a count must fail on the spare base, whose lanes count
# nothing in BF16. It reads revision 1, which +revision=1 accepts, so that
# only the counts differ, and ring must fail there without it.
counted="overflow_token0 overflow_token1 overflow_both overflow_lanes overflow_tie overflow_hold overflow_clears"
uncounted="overflow_near overflow_infinite overflow_nan"
runs="$counted $uncounted clear_pending_reset ring"

# CASES
# Each case is a name, its RTL, its planted fault or "none", plusargs for
# every run, and the runs that must fail with the word that their first
# error must hold.
cases="eco2 $sources/rtl none -
spare_base $spare/rtl none +revision=1
counts_any_infinity $sources/rtl counts_any_infinity -
counts_before_rounding $sources/rtl counts_before_rounding -
pending_kept_in_ring_reset $sources/rtl pending_kept_in_ring_reset -"

must_fail() {
  case $1 in
    spare_base) echo "$counted ring" ;;
    counts_any_infinity) echo "overflow_infinite overflow_nan" ;;
    counts_before_rounding) echo "overflow_near" ;;
    pending_kept_in_ring_reset) echo "clear_pending_reset" ;;
    *) echo "" ;;
  esac
}

# $1 case folder, $2 RTL. The file list is the one of the internal checks.
build() {
  {
    echo "$2/lanes4/mve_pkg.sv"
    ls "$2"/mve_*.sv | grep -v 'pkg\.sv$'
    ls "$2"/sim/*.sv
    echo "-v $cells"
    echo "-v $tie_cells"
    sed "s|^|$sources/|" "$sources/tb/files.f"
  } > "$1/files.f"
  verilator --binary --timing -j "${SIM_THREADS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique --top-module mve_tb -Mdir "$1/obj" -o bench \
    -f "$1/files.f" > "$1/verilator_build.log" 2>&1
}

# A run passes on BENCH PASS as its last line with no error before it, as
# in the internal checks.
passed() {
  last=$(grep -v -e '^- ' -e '^$' "$1" | tail -n 1)
  [ "$last" = "BENCH PASS" ] && ! grep -q -i -e 'error' -e 'assertion failed' "$1"
}

# A run fails as it must on BENCH FAIL with its first error on the word.
failed_on() {
  grep -q '^BENCH FAIL' "$1" && grep -m 1 '^ERROR' "$1" | grep -q -- "$2"
}

rm -rf "$out"
mkdir -p "$out"
echo "$cases" | while read -r name rtl fault plusargs; do
  folder=$out/$name
  mkdir -p "$folder"

  # planted fault on a copy of the ECO 2 RTL
  if [ "$fault" != none ]; then
    cp -r "$rtl" "$folder/rtl"
    patch -d "$folder" -p1 --no-backup-if-mismatch --quiet < "$root/eco/eco2/faults/$fault.patch" ||
      { echo "bench faults: $name: FAIL (the fault does not apply)"; echo 1 > "$out/wrong"; continue; }
    rtl=$folder/rtl
  fi
  if ! build "$folder" "$rtl"; then
    echo "bench faults: $name: FAIL (Verilator build, log $folder/verilator_build.log)"
    echo 1 > "$out/wrong"
    continue
  fi

  expected=$(must_fail "$name")
  for run in $runs; do
    log=$folder/$run.log
    extra=$plusargs
    if [ "$extra" = - ] || [ "$run" = ring ]; then
      extra=
    fi
    # shellcheck disable=SC2086
    (cd "$sources" && timeout 300 "$folder/obj/bench" +verilator+seed+1 +test=$run $extra +period_ns=1.111) > "$log" 2>&1
    status=$?
    word="SAT_COUNT read"
    [ "$run" = ring ] && word="TILE_ID of node"
    first_error=$(grep -m 1 '^ERROR' "$log" | cut -c 1-140)
    if [ $status = 124 ]; then
      echo "bench faults: $name $run: FAIL (time-out, log $log)"
      echo 1 > "$out/wrong"
    elif echo " $expected " | grep -q " $run "; then
      if failed_on "$log" "$word"; then
        echo "bench faults: $name $run: failed, as it must ($first_error)"
      else
        echo "bench faults: $name $run: FAIL (it must fail with $word, log $log)"
        echo 1 > "$out/wrong"
      fi
    elif [ "$name" = eco2 ]; then
      if passed "$log"; then
        echo "bench faults: $name $run: passed, as it must"
      else
        echo "bench faults: $name $run: FAIL (it must pass on the ECO 2 RTL, log $log)"
        echo 1 > "$out/wrong"
      fi
    elif passed "$log"; then
      echo "bench faults: $name $run: passed"
    else
      echo "bench faults: $name $run: failed ($first_error)"
    fi
  done
done

if [ -f "$out/wrong" ]; then
  echo "bench faults: FAIL (logs in $out)"
  exit 1
fi
echo "bench faults: PASS"
