#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: scan shift simulation of a layout netlist
# ---------------------------------------------------------------------------
root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
netlist=$2
chains=$3
lane_netlist=$4
lane_chains=$5
build=${BUILD:-$root/build/scansim/$level}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${SCAN_TIME_LIMIT:-600}

fail() {
  echo "FAIL  scan-sim $level: $1"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
usage="run.sh scu_lane NETLIST CHAIN_REPORT, or run.sh scu_top NETLIST CHAIN_REPORT LANE_NETLIST LANE_CHAIN_REPORT"
case $level in
  scu_lane) bench=scan_lane_tb; inputs="$netlist $chains" ;;
  scu_top)  bench=scan_top_tb;  inputs="$netlist $chains $lane_netlist $lane_chains" ;;
  *)        level=unknown; fail "$usage" ;;
esac
[ $(echo $inputs | wc -w) -eq $([ $level = scu_top ] && echo 4 || echo 2) ] || fail "$usage"
for file in $inputs; do
  [ -f "$file" ] || fail "missing $file"
done

# SIM_GATE is the simulator's gate-level command up to the testbench name
[ -n "$SIM_GATE" ] || fail "SIM_GATE is not set (tools/sim.mk)"
mkdir -p "$build"

# ---------------------------------------------------------------------------
# Cell models and chain table
# ---------------------------------------------------------------------------
models="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram7_256x32.sv"
python3 "$root/tests/scan/cell_models.py" --kit "$kit" --skip $models -o "$build/cells.v" > "$build/cells.log" 2>&1 \
  || fail "no cell models: $(tail -1 "$build/cells.log")"

rm -f "$build/scan_chain_table.sv"
if [ $level = scu_top ]; then
  python3 "$root/tests/scan/chain_table.py" --level $level --netlist "$netlist" --chains "$chains" \
    --lane-netlist "$lane_netlist" --lane-chains "$lane_chains" --models "$build/cells.v" $models \
    -o "$build/scan_chain_table.sv" > "$build/structure.log" 2>&1
else
  python3 "$root/tests/scan/chain_table.py" --level $level --netlist "$netlist" --chains "$chains" \
    --models "$build/cells.v" $models -o "$build/scan_chain_table.sv" > "$build/structure.log" 2>&1
fi
structure=$?
sed -n '1,20p' "$build/structure.log"
[ -f "$build/scan_chain_table.sv" ] || fail "chain trace did not run"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
sources="$root/rtl/scu_pkg.sv $build/scan_chain_table.sv $build/cells.v $models"
[ $level = scu_top ] && sources="$sources $lane_netlist"
sources="$sources $netlist $root/tests/scan/scan_shift.sv $root/tests/scan/$bench.sv"

start=$(date +%s)
timeout $limit $SIM_GATE $bench $sources > "$build/simulation.log" 2>&1
simulation=$?
seconds=$(( $(date +%s) - start ))
grep "^SCAN" "$build/simulation.log" | head -40

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
summary=$(grep -h "flops expected" "$build/structure.log" | sed 's/^chain_table: //')
if [ $structure -eq 0 ]; then
  echo "PASS  structure: $summary"
else
  echo "FAIL  structure: $(grep -h "structural faults" "$build/structure.log" | sed 's/^chain_table: //'), first: $(grep -h -m1 "^chain_table: scu_[a-z]* *[a-z0-9 ]*:" "$build/structure.log" | sed 's/^chain_table: //')"
fi
if [ $simulation -eq 124 ]; then
  echo "FAIL  simulation: time-out after $limit s"
elif [ $simulation -eq 0 ] && grep -q "^SCAN PASS" "$build/simulation.log"; then
  echo "PASS  simulation: $seconds s, $build/simulation.log"
else
  tail -5 "$build/simulation.log"
  echo "FAIL  simulation: exit $simulation after $seconds s, see $build/simulation.log"
  simulation=1
fi

[ $structure -eq 0 ] && [ $simulation -eq 0 ] || fail "$netlist"
echo "PASS  scan-sim $level: $netlist"
