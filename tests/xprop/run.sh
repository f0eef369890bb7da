#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: four-state reset simulation of the top
# ---------------------------------------------------------------------------
root=$(cd "$(dirname "$0")/../.." && pwd)
view=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${XPROP_TIME_LIMIT:-600}
build=${BUILD:-$root/build/scansim/xprop_$view}

fail() {
  echo "FAIL  xprop-top $view: $1"
  exit 1
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# SIM_RTL and SIM_GATE are the simulator's commands up to the testbench name
models="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram7_256x32.sv"
case $view in
  rtl)
    rtl=${2:-$root/rtl}
    [ -n "$SIM_RTL" ] || fail "SIM_RTL is not set (tools/sim.mk)"
    [ -f "$rtl/scu_top.sv" ] || fail "no scu_top.sv in $rtl"
    simulator=$SIM_RTL
    sources="$rtl/scu_pkg.sv $(ls "$rtl"/*.sv | grep -v '/scu_pkg\.sv$') $models"
    ;;
  netlist)
    netlist=$2
    lane_netlist=$3
    [ -n "$SIM_GATE" ] || fail "SIM_GATE is not set (tools/sim.mk)"
    [ -f "$netlist" ] || fail "missing top netlist '$netlist'"
    [ -f "$lane_netlist" ] || fail "missing lane netlist '$lane_netlist'"
    mkdir -p "$build"
    python3 "$root/tests/scan/cell_models.py" --kit "$kit" --skip $models -o "$build/cells.v" > "$build/cells.log" 2>&1 \
      || fail "no cell models: $(tail -1 "$build/cells.log")"
    simulator=$SIM_GATE
    sources="$root/rtl/scu_pkg.sv $build/cells.v $models $lane_netlist $netlist"
    ;;
  *)
    view=unknown
    fail "run.sh rtl [RTL_FOLDER], or run.sh netlist TOP_NETLIST LANE_NETLIST"
    ;;
esac
mkdir -p "$build"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
start=$(date +%s)
timeout $limit $simulator xprop_top_tb $sources "$root/tests/xprop/xprop_top_tb.sv" > "$build/simulation.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep "^XPROP" "$build/simulation.log"

if [ $status -eq 124 ]; then
  fail "time-out after $limit s"
elif [ $status -ne 0 ] || ! grep -q "^XPROP PASS" "$build/simulation.log"; then
  tail -4 "$build/simulation.log"
  fail "exit $status after $seconds s, see $build/simulation.log"
fi
echo "PASS  xprop-top $view: $seconds s, $build/simulation.log"
