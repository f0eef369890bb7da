#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: run the top-level unit tests in the simulator
# ---------------------------------------------------------------------------
# SIM_RTL is the simulator's command up to the testbench name (tools/sim.mk).
# LANE=real takes the lane RTL in place of the behavioural lane, RTL names
# another source folder, BUILD another build folder and TESTS a subset.
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/top_rtl}
lane=${LANE:-model}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"
[ -n "$SIM_RTL" ] || { echo "FAIL  SIM_RTL is not set (tools/sim.mk)"; exit 1; }

if [ "$lane" = model ]; then
  lane_files="-DLANE_MODEL $root/tests/top/scu_lane_model.sv"
else
  lane_files=$(ls "$rtl"/scu_lane*.sv "$rtl"/scu_pair_scan.sv "$rtl"/scu_eval.sv "$rtl"/scu_bind.sv "$rtl"/scu_sram_*.sv "$root"/tb/models/fakeram*.sv 2>/dev/null)
fi
sources="$rtl/scu_pkg.sv $root/tests/top/scu_tb_field_pkg.sv
  $rtl/scu_sync.sv $rtl/scu_reset_sync.sv $rtl/scu_reset_copy.sv $rtl/scu_ext_add.sv
  $rtl/scu_ext_mul.sv $rtl/scu_m31_mul.sv $rtl/scu_clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv
  $rtl/scu_skid_buffer.sv $rtl/scu_ingest.sv $rtl/scu_spine_bus.sv
  $rtl/scu_chal_bcast.sv $rtl/scu_reduce.sv $rtl/scu_finish.sv
  $rtl/scu_ring.sv $rtl/scu_top_ctrl.sv $rtl/scu_top.sv
  $lane_files $root/tests/top/scu_top_tb.sv"

# A test passes only with its own PASS line and no MISS or FAIL line
status=0
for test in ${TESTS:-e2e merge checks resync challenge latency ring resets drain reset_transfer reset_status}; do
  log="$build/$test.$lane.log"
  (cd "$build" && $SIM_RTL scu_top_tb -I"$root/tests/top" $sources +test=$test) > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q "^TEST PASS $test\$" "$log" && ! grep -q "^MISS\|^TEST FAIL" "$log"; then
    echo "PASS  $test"
  else
    echo "FAIL  $test (exit $code, $log)"
    grep -h "^MISS\|^TEST FAIL" "$log" | head -n 5 | sed 's/^/    /'
    status=1
  fi
done
exit $status
