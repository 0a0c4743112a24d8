#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PROOFS_BUILD:-$root/build/proofs}
proofs=${*:-ring_node_idle lane_clear crossing_reset_term}
mkdir -p "$build"
cd "$root/tests/proofs"
status=0

for proof in $proofs; do
  if [ ! -f "$proof.sby" ]; then
    echo "FAIL  $proof: no such proof"
    status=1
  fi
done

selected() {
  case " $proofs " in
    *" $1 "*) return 0 ;;
  esac
  return 1
}

# RUN
# Each proof task runs its base case and its induction at once, so two
# tasks at a time keep to four threads.
run() {
  rm -rf "$build/$1_$2"
  sby -f -d "$build/$1_$2" "$1.sby" "$2" > "$build/$1_$2.log" 2>&1
}

if selected ring_node_idle; then
  run ring_node_idle equivalent
  run ring_node_idle observable
  run ring_node_idle no_reset_rule
fi
if selected lane_clear; then
  run lane_clear stuck &
  run lane_clear inverted &
  wait
  run lane_clear observable
fi
if selected crossing_reset_term; then
  run crossing_reset_term longer_reset &
  run crossing_reset_term minimum_width &
  wait
  run crossing_reset_term free_counts &
  run crossing_reset_term observable &
  wait
fi

# VERDICTS
# A fault that a legal stimulus can tell apart must break its proof, by a
# counterexample from reset (FAIL) or a failed induction step (UNKNOWN with
# a failed assertion). Anything else than the expected outcome fails.
verdict() {
  result=$(cut -d ' ' -f 1 "$build/$1_$2/status" 2>/dev/null || echo ERROR)
  assertion=$(grep -o 'failed assertion [^ ]*' "$build/$1_$2.log" | head -n 1 | sed 's/.*_witness_\.//')
  case "$3:$result" in
    proof:PASS)
      if grep -q 'successful proof by k-induction' "$build/$1_$2.log"; then
        echo "PASS  $1 $2: $4 (proved by k-induction)"
      else
        echo "FAIL  $1 $2: $4 (passed without an induction)"
        status=1
      fi ;;
    apart:FAIL)
      echo "PASS  $1 $2: $4 (counterexample from reset, $assertion)" ;;
    apart:UNKNOWN)
      if [ -n "$assertion" ]; then
        echo "PASS  $1 $2: $4 (induction step fails, $assertion)"
      else
        echo "FAIL  $1 $2: $4 (undecided)"
        status=1
      fi ;;
    *)
      echo "FAIL  $1 $2: $4 (expected $3, got $result)"
      status=1 ;;
  esac
}

if selected ring_node_idle; then
  verdict ring_node_idle equivalent proof "idle_seen stuck at 1 equals the node"
  verdict ring_node_idle observable apart "idle_seen stuck at 0 is told apart"
  verdict ring_node_idle no_reset_rule apart "idle_seen stuck at 1 is told apart without the reset rule"
fi
if selected lane_clear; then
  verdict lane_clear stuck proof "lane 2 clear compare stuck at 1 equals the tile"
  verdict lane_clear inverted proof "lane 2 clear compare inverted equals the tile"
  verdict lane_clear observable apart "lane 3 clear compare stuck at 1 is told apart"
fi
if selected crossing_reset_term; then
  verdict crossing_reset_term longer_reset proof "status restart with '!destination_rst_n' inverted equals the node under core resets of 4 ring_clk edges"
  verdict crossing_reset_term minimum_width apart "status restart with '!destination_rst_n' inverted is told apart under the interface's reset widths"
  verdict crossing_reset_term free_counts apart "status restart with '!destination_rst_n' inverted is told apart under core resets of 4 ring_clk edges without quiet counts"
  verdict crossing_reset_term observable apart "status restart with '!source_rst_n_seen' stuck at 1 is told apart"
fi

exit $status
