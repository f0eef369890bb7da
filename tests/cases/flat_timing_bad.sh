#!/bin/bash
# ---------------------------------------------------------------------------
# flat_timing_bad.sh: flat timing fails on each bad input
# ---------------------------------------------------------------------------
# flat_timing_bad.sh LANE_OUT TOP_OUT [WORK_DIR], from the project root
set -u

lane_out=$(realpath "$1")
top_out=$(realpath "$2")
work=${3:-build/flat/tests}
passed=0
failed=0

# expect_failure NAME TEXT LANE TOP: func mode at SS must fail with TEXT
expect_failure() {
  local name=$1 text=$2 lane=$3 top=$4
  local status line
  FLAT_MODES=func FLAT_CORNERS=SS FLAT_SDC_DIR=${FLAT_SDC_DIR:-constraints} scripts/flat_timing.sh "$lane" "$top" "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  line=$(tail -n 1 "$work/$name.log")
  if [ "$status" -eq 0 ]; then
    echo "FAIL  $name: the run passed on a bad input"
    failed=$((failed + 1))
  elif [[ $line == FAIL*"$text"* ]]; then
    echo "PASS  $name: ${line:0:140}"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: failed without '$text': ${line:0:140}"
    failed=$((failed + 1))
  fi
}

# copy_level FROM TO: links to a level's outputs, to be replaced one by one
copy_level() {
  rm -rf "$2"
  mkdir -p "$2/layout" "$2/parasitics"
  ln -s "$1/layout/final.v" "$2/layout/final.v"
  for spef in "$1"/parasitics/*.spef; do
    ln -s "$spef" "$2/parasitics/$(basename "$spef")"
  done
  [ -d "$1/timing" ] && ln -s "$1/timing" "$2/timing"
  return 0
}

# Lane 5's master missing from the top netlist
copy_level "$top_out" "$work/inputs/top_unlinked"
rm "$work/inputs/top_unlinked/layout/final.v"
sed -f tests/cases/flat_lane_unlinked.sed "$top_out/layout/final.v" > "$work/inputs/top_unlinked/layout/final.v"
expect_failure lane_unlinked "unlinked: scu_lane_unbuilt" "$lane_out" "$work/inputs/top_unlinked"

# Lane SPEF cut off after its first tenth
copy_level "$lane_out" "$work/inputs/lane_spef_cut"
rm "$work/inputs/lane_spef_cut/parasitics/SS.spef"
size=$(stat -c %s "$lane_out/parasitics/SS.spef")
head -c $((size / 10)) "$lane_out/parasitics/SS.spef" > "$work/inputs/lane_spef_cut/parasitics/SS.spef"
expect_failure lane_spef_cut "without parasitics" "$work/inputs/lane_spef_cut" "$top_out"

# Top SPEF missing
copy_level "$top_out" "$work/inputs/top_spef_missing"
rm "$work/inputs/top_spef_missing/parasitics/SS.spef"
expect_failure top_spef_missing "missing" "$lane_out" "$work/inputs/top_spef_missing"

# Top sign-off run without its effective constraints, which name the port
# reference pins
copy_level "$top_out" "$work/inputs/top_no_reference"
rm "$work/inputs/top_no_reference/timing"
expect_failure top_no_reference "effective.sdc" "$lane_out" "$work/inputs/top_no_reference"

# sdc_variant NAME: a copy of the top's constraints to be changed
sdc_variant() {
  rm -rf "$work/sdc/$1"
  mkdir -p "$work/sdc/$1"
  cp constraints/scu_top.*.sdc "$work/sdc/$1/"
  echo "$work/sdc/$1"
}

# core_clk at 700 ps: setup misses
dir=$(sdc_variant setup_missed)
sed -i 's/^create_clock -name core_clk -period 1000 /create_clock -name core_clk -period 700 /' "$dir/scu_top.func.sdc"
grep -q "period 700 " "$dir/scu_top.func.sdc" || { echo "FAIL  setup_missed: the clock line was not found"; failed=$((failed + 1)); }
FLAT_SDC_DIR=$dir expect_failure setup_missed "setup func/SS" "$lane_out" "$top_out"

# 200 ps of hold uncertainty on core_clk: hold misses
dir=$(sdc_variant hold_missed)
echo "set_clock_uncertainty -hold 200 [get_clocks core_clk]" >> "$dir/scu_top.func.sdc"
FLAT_SDC_DIR=$dir expect_failure hold_missed "hold func/SS" "$lane_out" "$top_out"

# lane 3's clock root disabled: its registers must count as unclocked
dir=$(sdc_variant lane_clock_cut)
echo "set_disable_timing [get_cells u_lane3/clkbuf_0_core_clk]" >> "$dir/scu_top.func.sdc"
FLAT_SDC_DIR=$dir expect_failure lane_clock_cut "clock pins without a rising edge" "$lane_out" "$top_out"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
