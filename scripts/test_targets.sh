#!/bin/sh
# ---------------------------------------------------------------------------
# test_targets.sh: every target check fails on its bad input
# ---------------------------------------------------------------------------
# Needs TARGET_LEFS, SLVT_LEF, SLOW_LIBS, LANE_DEF, LANE_SYNTH, TOP_DEF,
# LANE_LEF, LANE_LIB, PLATFORM_DIR and OUT, as the Makefile's test-targets
# target sets them. The clock cases run on the placed databases with
# estimated parasitics, at the slow corner only.
set -u

mkdir -p "$OUT"
passed=0
failed=0

# expect_failure NAME TEXT COMMAND...: the command must fail and print TEXT
expect_failure() {
  name=$1
  text=$2
  shift 2
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "FAIL  $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q -- "$text" "$OUT/$name.log"; then
    echo "PASS  $name: $(grep -m1 -- "$text" "$OUT/$name.log" | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: failed without '$text' (see $OUT/$name.log)"
    failed=$((failed + 1))
  fi
}

# expect_line NAME LOG TEXT: an earlier failing run printed TEXT too
expect_line() {
  if grep -q -- "$3" "$OUT/$2.log"; then
    echo "PASS  $1: $(grep -m1 -- "$3" "$OUT/$2.log" | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "FAIL  $1: '$3' not in $OUT/$2.log"
    failed=$((failed + 1))
  fi
}

check="scripts/check_targets.py --out $OUT/work"
lane_sdc="func=constraints/scu_lane.func.sdc"
top_sdc="func=constraints/scu_top.func.sdc"

# ---------------------------------------------------------------------------
# Utilization and Vt mix
# ---------------------------------------------------------------------------
sed -f tests/cases/targets_start_flops.sed "$LANE_SYNTH" > "$OUT/start_flops.v"
expect_failure start_utilization "FAIL  start utilization" \
  $check --level scu_lane --def "$LANE_DEF" --synth "$OUT/start_flops.v" --lef $TARGET_LEFS \
    --sdc $lane_sdc --checks utilization

sed -f tests/cases/targets_crowded.sed "$LANE_DEF" > "$OUT/crowded.def"
expect_failure final_utilization "FAIL  final utilization" \
  $check --level scu_lane --def "$OUT/crowded.def" --synth "$LANE_SYNTH" --lef $TARGET_LEFS \
    --sdc $lane_sdc --checks utilization

sed -f tests/cases/targets_slvt.sed "$LANE_DEF" > "$OUT/slvt.def"
expect_failure slvt_share "FAIL  slvt share" \
  $check --level scu_lane --def "$OUT/slvt.def" --lef $TARGET_LEFS $SLVT_LEF --sdc $lane_sdc --checks slvt

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
expect_failure spef_missing "FAIL  clock session" \
  $check --level scu_lane --def "$LANE_DEF" --lef $TARGET_LEFS --slow-libs $SLOW_LIBS \
    --spef slow="$OUT/missing.spef" --sdc $lane_sdc --corners slow --checks clocks

expect_failure spef_foreign "SPEF warnings" \
  $check --level scu_lane --def "$LANE_DEF" --lef $TARGET_LEFS --slow-libs $SLOW_LIBS \
    --spef slow=tests/cases/targets_foreign.spef --sdc $lane_sdc --corners slow --checks clocks

# The placed lane has one unbuffered clock net, so both its skew and, under
# a clock-path limit, its slews are far out.
expect_failure clock_slew "FAIL  clock slew" \
  $check --level scu_lane --def "$LANE_DEF" --lef $TARGET_LEFS --slow-libs $SLOW_LIBS \
    --estimate-parasitics --sdc func=tests/cases/targets_clock_slew.sdc --corners slow --checks clocks
expect_line clock_skew clock_slew "FAIL  clock skew"

expect_failure clock_balance "FAIL  clock balance" \
  $check --level scu_top --def "$TOP_DEF" --lef $TARGET_LEFS $LANE_LEF --slow-libs $SLOW_LIBS $LANE_LIB \
    --estimate-parasitics --lane-clocks tests/cases/targets_lane_clocks.json --sdc $top_sdc \
    --corners slow --checks clocks

# ---------------------------------------------------------------------------
# Static IR drop
# ---------------------------------------------------------------------------
expect_failure ir_lane_over "FAIL  ir drop  *scu_lane VDD" \
  $check --level scu_lane --def "$LANE_DEF" --lef $TARGET_LEFS --sdc $lane_sdc --checks ir \
    --signoff tests/cases/targets_ir_lane_over
expect_failure ir_rail_missing "no drop for rail VSS" \
  $check --level scu_top --def "$TOP_DEF" --lef $TARGET_LEFS $LANE_LEF --sdc $top_sdc --checks ir \
    --signoff tests/cases/targets_ir_rail_missing --lane-signoff tests/cases/targets_ir_lane_over
expect_failure ir_sum "FAIL  ir drop sum" \
  $check --level scu_top --def "$TOP_DEF" --lef $TARGET_LEFS $LANE_LEF --sdc $top_sdc --checks ir \
    --signoff tests/cases/targets_ir_top_near --lane-signoff tests/cases/targets_ir_lane_over

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
