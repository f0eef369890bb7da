#!/bin/sh
# ---------------------------------------------------------------------------
# eco_checks_bad.sh: every ECO limit check fails on its bad input
# ---------------------------------------------------------------------------
# Needs BASE_DEF, ECO_DEF, LEFS, CHAINS, RENAMED, BASE_STAMP, ECO_STAMP, LANE_VIEWS,
# SLOW_LIBS, ECO_SPEF, BASE_SPEF and OUT, as eco/eco.mk's test-eco-checks
# sets them. Each case edits a copy of the ECO's final layout or of a lane
# view with a file from tests/cases.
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

# edited CASE SOURCE COPY: the copy with the case applied, which must differ
edited() {
  sed -f "tests/cases/$1.sed" "$2" > "$3" && ! cmp -s "$2" "$3"
}

check="scripts/check_eco.py --base-def $BASE_DEF --lef $LEFS --chains $CHAINS --renamed $RENAMED --out $OUT/work"
views="--base-stamp $BASE_STAMP --eco-stamp $ECO_STAMP"

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
for case in eco_clock_buffer_moved eco_clock_wire_moved; do
  if edited $case "$ECO_DEF" "$OUT/$case.def"; then
    expect_failure $case "FAIL  clock tree" $check --eco-def "$OUT/$case.def" --checks clock
  else
    echo "FAIL  $case: the case does not apply to $ECO_DEF"
    failed=$((failed + 1))
  fi
done

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
case=eco_lane_moved
if edited $case "$ECO_DEF" "$OUT/$case.def"; then
  expect_failure $case "FAIL  lanes" $check --eco-def "$OUT/$case.def" --checks lanes $views --lane-views $LANE_VIEWS
else
  echo "FAIL  $case: the case does not apply to $ECO_DEF"
  failed=$((failed + 1))
fi

case=eco_lane_view_edited
lane_lef=$(echo $LANE_VIEWS | tr ' ' '\n' | grep '\.lef$')
other_views=$(echo $LANE_VIEWS | tr ' ' '\n' | grep -v '\.lef$' | tr '\n' ' ')
if edited $case "$lane_lef" "$OUT/$(basename "$lane_lef")"; then
  expect_failure $case "differs from the file" \
    $check --eco-def "$ECO_DEF" --checks lanes $views --lane-views "$OUT/$(basename "$lane_lef")" $other_views
else
  echo "FAIL  $case: the case does not apply to $lane_lef"
  failed=$((failed + 1))
fi

case=eco_lane_gds
if python3 tests/cases/$case.py "$OUT/${case}_base.gds" "$OUT/${case}_eco.gds" > "$OUT/$case.make.log" 2>&1; then
  expect_failure $case "cell scu_lane differs" $check --eco-def "$ECO_DEF" --checks lanes $views \
    --lane-views $LANE_VIEWS --base-gds "$OUT/${case}_base.gds" --eco-gds "$OUT/${case}_eco.gds"
else
  echo "FAIL  $case: the layouts were not made (see $OUT/$case.make.log)"
  failed=$((failed + 1))
fi

# ---------------------------------------------------------------------------
# Changed cells and scan
# ---------------------------------------------------------------------------
case=eco_cells_flipped
if edited $case "$ECO_DEF" "$OUT/$case.def"; then
  expect_failure $case "FAIL  changed cells" $check --eco-def "$OUT/$case.def" --checks cells
else
  echo "FAIL  $case: the case does not apply to $ECO_DEF"
  failed=$((failed + 1))
fi

case=eco_flop_off_chain
if edited $case "$ECO_DEF" "$OUT/$case.def"; then
  expect_failure $case "1 new flops, 0 of them on a chain" $check --eco-def "$OUT/$case.def" --checks scan
else
  echo "FAIL  $case: the case does not apply to $ECO_DEF"
  failed=$((failed + 1))
fi

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The base's budgets in the constraints, and the base layout, whose ingest
# paths miss the ECO's budget, at the slow corner only.
expect_failure eco_budget_base "not the ECO's 500 ps" \
  $check --eco-def "$ECO_DEF" --checks budgets --corners slow --slow-libs $SLOW_LIBS \
    --spef slow="$ECO_SPEF" --sdc tests/cases/eco_budget_base.sdc
expect_failure eco_budget_base_layout "FAIL  port budgets   ingest at 500 ps, slow" \
  $check --eco-def "$BASE_DEF" --checks budgets --corners slow --slow-libs $SLOW_LIBS \
    --spef slow="$BASE_SPEF" --sdc constraints/scu_top_eco.func.sdc

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
