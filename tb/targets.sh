#!/bin/sh
# ---------------------------------------------------------------------------
# targets.sh: reducer bound, merge rate and challenge routing over the bench runs
# ---------------------------------------------------------------------------
root=$(cd "$(dirname "$0")/.." && pwd)

# Another source folder, build folder or subset of test names may be given
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/bench_targets}
mkdir -p "$build"

# Bench with the checks bound into the design. SIM_RTL is the simulator's
# command up to the testbench name (tools/sim.mk).
[ -n "$SIM_RTL" ] || { echo "FAIL  SIM_RTL is not set (tools/sim.mk)"; exit 1; }
sources="$rtl/scu_pkg.sv $(ls "$rtl"/*.sv | grep -v '/scu_pkg.sv$') $(ls "$root"/tb/models/*.sv)
  $root/model/scu_model_pkg.sv $root/tb/scu_tb.sv $root/tb/scu_tb_targets.sv"

# Every run of the top level's design description
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$root/designs/scu_top.json" > "$build/runs.txt"

status=0
while read -r plusargs; do
  test=$(echo "$plusargs" | sed 's/^+test=\([a-z_]*\).*/\1/')
  if [ -n "$TESTS" ] && ! echo " $TESTS " | grep -q " $test "; then
    continue
  fi
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  # The bench's clock period is the sign-off's, 1 ns
  $SIM_RTL scu_tb -I"$root/model" -I"$root/tb" -I"$rtl" $sources $plusargs +period_ns=1 > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|^ERROR\|^FATAL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  echo "$verdict $name"
  grep -h -A1 "^challenge routing\|^reducer bound\|^merge rate\|^ERROR\|^FATAL" "$log" | head -n 8 | sed 's/^/    /'
done < "$build/runs.txt"
exit $status
