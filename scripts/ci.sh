#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh: checks of every landing, with a pass and fail count
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# step NAME COMMAND...: run one check, log it and keep its result
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    echo pass > "$out/$name.result"
    echo "   pass ($((SECONDS - start)) s)"
  else
    echo FAIL > "$out/$name.result"
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# A sign-off run passes when its verdict is not FAIL or ERROR
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.raw" 2>&1
  local status=$?
  cat "$log.raw"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log.raw" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ---------------------------------------------------------------------------
# Top-level function checks
# ---------------------------------------------------------------------------
# The top's lock, design, bench, mutant and coverage checks take about as
# long as every other step together, and write nothing that those read, so
# they run beside the rest. The sign-off runs of the two groups split the
# machine's 15 cores as 8 and 7 threads. The flow keeps its own thread
# count, because placement need not come out the same with another.
top_function() {
  step top-function signoff_step "$out/top-function" signoff/scu_top.toml \
    --only lock,design,bench,mutants,coverage -j 8 --out "$out/signoff/scu_top.function"
}

top_function > "$out/top-function.steps" 2>&1 &
top_pid=$!

# ---------------------------------------------------------------------------
# Every other step, in order
# ---------------------------------------------------------------------------
threads=7

# Reference model
step model python3 model/check_model.py

# Lane function: lock, design, bench, mutants and coverage
step lane-function signoff_step "$out/lane-function" signoff/scu_lane.toml \
  --only lock,design,bench,mutants,coverage -j $threads --out "$out/signoff/scu_lane.function"

# Top-level unit tests with the behavioural lane
step unit-top make unit-top

# Reducer bound, merge rate and challenge routing over the bench runs, and on faulty RTL
step bench-targets make bench-targets
step bench-targets-faults make test-bench-targets

# Proofs on the RTL, and the evaluator's proof on a bad input
step proofs make proofs test-proofs

# Reset from X on the RTL
step xprop make xprop-rtl

# Synthesis, the lane through placement, flow checks and equivalence
step flow make ci-flow

# The ECO's logic edits: a proof must confirm each signature match
step eco-patch make test-eco-patch

# The release's layout comparison and DRC window count on good and bad inputs
step release-scripts make test-release-scripts

# Scan shift through the placed lane's chains
step lane-scan make scan-sim-lane SCAN_LANE_NETLIST=build/flow/scu_lane/place/place.v

# Constraints and taps of each level before routing
step lane-early signoff_step "$out/lane-early" signoff/scu_lane.toml \
  --early build/flow/scu_lane/place/place.def -j $threads --out "$out/signoff/scu_lane.early"
step top-synth make synth-top
step top-early signoff_step "$out/top-early" signoff/scu_top.toml \
  --early build/flow/scu_top/synth/scu_top.v -j $threads --out "$out/signoff/scu_top.early"

wait "$top_pid"
cat "$out/top-function.steps"

# ---------------------------------------------------------------------------
# Count
# ---------------------------------------------------------------------------
# A step without a result, because its group stopped early, counts as failed
passed=0
failed=0
for name in model lane-function top-function unit-top bench-targets bench-targets-faults proofs \
            xprop flow eco-patch release-scripts lane-scan lane-early top-synth top-early; do
  if [ "$(cat "$out/$name.result" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
