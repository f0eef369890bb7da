#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh: checks of every landing, with a pass and fail count
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# step NAME COMMAND...: run one check, log it and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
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

# Reference model
step model python3 model/check_model.py

# Function of each level: lock, design, bench, mutants and coverage
step lane-function signoff_step "$out/lane-function" signoff/scu_lane.toml \
  --only lock,design,bench,mutants,coverage -j 8 --out "$out/signoff/scu_lane.function"
step top-function signoff_step "$out/top-function" signoff/scu_top.toml \
  --only lock,design,bench,mutants,coverage -j 8 --out "$out/signoff/scu_top.function"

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

# Scan shift through the placed lane's chains
step lane-scan make scan-sim-lane SCAN_LANE_NETLIST=build/flow/scu_lane/place/place.v

# Constraints and taps of each level before routing
step lane-early signoff_step "$out/lane-early" signoff/scu_lane.toml \
  --early build/flow/scu_lane/place/place.def -j 8 --out "$out/signoff/scu_lane.early"
step top-synth make synth-top
step top-early signoff_step "$out/top-early" signoff/scu_top.toml \
  --early build/flow/scu_top/synth/scu_top.v -j 8 --out "$out/signoff/scu_top.early"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
