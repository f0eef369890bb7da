#!/bin/sh
# ---------------------------------------------------------------------------
# run.sh: build and run the top-level unit tests
# ---------------------------------------------------------------------------
# LANE=real takes the lane RTL in place of the behavioural lane, RTL names
# another source folder and BUILD another build folder.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/top_rtl}
lane=${LANE:-model}
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

if [ "$lane" = model ]; then
  lane_files="-DLANE_MODEL $root/tests/top/scu_lane_model.sv"
else
  lane_files=$(ls "$rtl"/scu_lane*.sv "$rtl"/scu_pair_scan.sv "$rtl"/scu_eval.sv "$rtl"/scu_bind.sv "$rtl"/scu_sram_*.sv "$root"/tb/models/fakeram*.sv 2>/dev/null)
fi

verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -CFLAGS -O0 --output-split 4000 --output-split-cfuncs 400 \
  --top-module scu_top_tb -Mdir "$build/obj_$lane" -I"$root/tests/top" \
  "$rtl/scu_pkg.sv" "$root/tests/top/scu_tb_field_pkg.sv" \
  "$rtl"/scu_sync.sv "$rtl"/scu_reset_sync.sv "$rtl"/scu_reset_copy.sv \
  "$rtl"/scu_ext_add.sv \
  "$rtl"/scu_ext_mul.sv "$rtl"/scu_m31_mul.sv "$rtl"/scu_clock_gate.sv \
  "$root"/tb/models/ICGx1_ASAP7_75t_R.sv \
  "$rtl"/scu_skid_buffer.sv "$rtl"/scu_ingest.sv "$rtl"/scu_spine_bus.sv \
  "$rtl"/scu_chal_bcast.sv "$rtl"/scu_reduce.sv "$rtl"/scu_finish.sv \
  "$rtl"/scu_ring.sv "$rtl"/scu_top_ctrl.sv "$rtl"/scu_top.sv \
  $lane_files "$root/tests/top/scu_top_tb.sv" > "$build/build_$lane.log" 2>&1 || { tail -40 "$build/build_$lane.log"; exit 1; }

status=0
for test in ${TESTS:-e2e merge checks resync challenge latency ring resets}; do
  "$build/obj_$lane/Vscu_top_tb" +test=$test > "$build/$test.$lane.log" 2>&1 || true
  grep -h "^TEST" "$build/$test.$lane.log" || echo "TEST FAIL $test: no verdict"
  grep -q "^TEST PASS" "$build/$test.$lane.log" || status=1
done
exit $status
