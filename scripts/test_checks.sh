#!/bin/sh
# ---------------------------------------------------------------------------
# test_checks.sh: every flow check fails on its bad input
# ---------------------------------------------------------------------------
# Needs PNR, PNR_STRICT, LIBRARY_LEFS, STAGE_DIR for the logs and the placed
# lane database in PREVIOUS, as the Makefile's test-checks target sets them.
set -u

out=$STAGE_DIR
mkdir -p "$out"
passed=0
failed=0

# expect_failure NAME TEXT COMMAND...: the command must fail and print TEXT
expect_failure() {
  name=$1
  text=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q -- "$text" "$out/$name.log"; then
    echo "PASS  $name: $(grep -m1 -- "$text" "$out/$name.log" | cut -c1-110)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: failed without '$text' (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

export LEVEL=scu_lane

# Constraints: a port that is missing, an output left without a delay
expect_failure sdc_unmatched_port "dn_address" \
  env SDC_MODE=func SDC_FILE=tests/cases/sdc_unmatched_port.sdc STEP_SCRIPT=flow/common/checks.tcl $PNR_STRICT
expect_failure sdc_unconstrained_output "up_busy" \
  env SDC_MODE=func SDC_FILE=tests/cases/sdc_unconstrained_output.sdc STEP_SCRIPT=flow/common/checks.tcl $PNR_STRICT

# Macros: an overlap and a macro on its side
expect_failure macro_overlap "overlaps" $PNR tests/cases/macro_overlap.tcl
expect_failure macro_rotated "orientation R90" $PNR tests/cases/macro_rotated.tcl

# Supplies: one flop's VDD pin left open
expect_failure supply_open "supply pins unconnected" $PNR tests/cases/supply_open.tcl

# Floorplan targets: a pin moved off the spine edge, a bank flipped
expect_failure floorplan_pin_moved "FAIL  pin sides" \
  scripts/check_floorplan.py --level scu_lane --def tests/cases/lane_bad_floorplan.def \
    --settings tests/cases/lane_bad_floorplan.json --checks pins --lef $LIBRARY_LEFS
expect_failure floorplan_macro_flipped "FAIL  macros" \
  scripts/check_floorplan.py --level scu_lane --def tests/cases/lane_bad_floorplan.def \
    --settings tests/cases/lane_bad_floorplan.json --checks macros --lef $LIBRARY_LEFS

# Scan restitch: a forked chain, an open scan_out, two clocks, a synchronizer
expect_failure restitch_fork "forks" env RESTITCH_CASE=fork $PNR tests/cases/scan_restitch_bad.tcl
expect_failure restitch_open "ends on" env RESTITCH_CASE=open $PNR tests/cases/scan_restitch_bad.tcl
expect_failure restitch_clocks "has flops of the clocks" env RESTITCH_CASE=clocks $PNR tests/cases/scan_restitch_bad.tcl
expect_failure restitch_sync "synchronizer flop" env RESTITCH_CASE=sync $PNR tests/cases/scan_restitch_bad.tcl

# Pin order: a DEF without pins, a pin inside the die
expect_failure pin_order_no_pins "no PINS section" \
  scripts/pin_order.py --def tests/cases/pin_order_no_pins.def --out "$out/pin_order_no_pins.rst"
expect_failure pin_order_off_edge "touches no edge" \
  scripts/pin_order.py --def tests/cases/pin_order_off_edge.def --out "$out/pin_order_off_edge.rst"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
