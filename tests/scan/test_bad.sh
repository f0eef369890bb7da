#!/bin/sh
# ---------------------------------------------------------------------------
# test_bad.sh: scan and reset checks on their bad inputs
# ---------------------------------------------------------------------------
# Every case edits a copy of a placed netlist or of the RTL with a sed script
# from tests/cases, and the check must fail on it. For a scan case the
# simulation itself must fail, not only the chain trace, unless the case
# names the trace alone.
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/scansim/bad}
lane_netlist=${LANE_NETLIST:-$root/build/flow/scu_lane/place/place.v}
lane_chains=${LANE_CHAINS:-$root/build/flow/scu_lane/place/chains.txt}
top_netlist=${TOP_NETLIST:-$root/build/flow/scu_top/place/place.v}
top_chains=${TOP_CHAINS:-$root/build/flow/scu_top/place/chains.txt}
missed=""

# edited CASE SOURCE COPY: the copy with the case applied, which must differ
edited() {
  mkdir -p "$(dirname "$3")"
  sed -f "$root/tests/cases/$1.sed" "$2" > "$3" || return 1
  ! cmp -s "$2" "$3"
}

# expect_failure CASE LOG [trace]: the run must end in FAIL, and a scan run
# must show its simulation failing, or with "trace" its chain trace
expect_failure() {
  if ! tail -1 "$2" | grep -q "^FAIL"; then
    echo "MISS  $1: the check passed, see $2"
    missed="$missed $1"
  elif [ "$3" = trace ] && ! grep -q "^FAIL  structure" "$2"; then
    echo "MISS  $1: no chain trace fault seen, see $2"
    missed="$missed $1"
  elif [ "$3" != trace ] && grep -q "^PASS  simulation" "$2"; then
    echo "MISS  $1: only the chain trace failed, see $2"
    missed="$missed $1"
  else
    echo "FAIL seen  $1"
    grep -h "^SCAN chain\|^SCAN bit\|^XPROP .* at \|^FAIL  structure" "$2" | awk '!seen[$0]++' | head -3 | sed 's/^/    /'
  fi
}

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
for bad in scan_lane_si_moved scan_lane_flop_dropped; do
  copy=$build/$bad/scu_lane.v
  if ! edited $bad "$lane_netlist" "$copy"; then
    echo "MISS  $bad: the case does not apply to $lane_netlist"
    missed="$missed $bad"
    continue
  fi
  BUILD=$build/$bad "$root/tests/scan/run.sh" scu_lane "$copy" "$lane_chains" > "$build/$bad/run.log" 2>&1
  expect_failure $bad "$build/$bad/run.log"
done

for bad in scan_top_ring_flop scan_top_lanes_swapped scan_top_sync_scanned; do
  copy=$build/$bad/scu_top.v
  if ! edited $bad "$top_netlist" "$copy"; then
    echo "MISS  $bad: the case does not apply to $top_netlist"
    missed="$missed $bad"
    continue
  fi
  BUILD=$build/$bad "$root/tests/scan/run.sh" scu_top "$copy" "$top_chains" "$lane_netlist" "$lane_chains" \
    > "$build/$bad/run.log" 2>&1
  expect_failure $bad "$build/$bad/run.log" $([ $bad = scan_top_sync_scanned ] && echo trace)
done

# ---------------------------------------------------------------------------
# Reset from X
# ---------------------------------------------------------------------------
bad=xprop_reset_removed
rm -rf "$build/$bad/rtl"
mkdir -p "$build/$bad/rtl"
cp "$root"/rtl/*.sv "$build/$bad/rtl/"
if edited $bad "$root/rtl/scu_reduce.sv" "$build/$bad/rtl/scu_reduce.sv"; then
  BUILD=$build/$bad "$root/tests/xprop/run.sh" rtl "$build/$bad/rtl" > "$build/$bad/run.log" 2>&1
  expect_failure $bad "$build/$bad/run.log"
else
  echo "MISS  $bad: the case does not apply to rtl/scu_reduce.sv"
  missed="$missed $bad"
fi

if [ -n "$missed" ]; then
  echo "FAIL  test-scan-checks:$missed"
  exit 1
fi
echo "PASS  test-scan-checks: every check failed on its bad input"
