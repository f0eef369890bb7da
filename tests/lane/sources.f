rtl/scu_pkg.sv
rtl/scu_m31_mul.sv
rtl/scu_ext_mul.sv
rtl/scu_clock_gate.sv
rtl/scu_sram_256x128.sv
rtl/scu_sram_256x32.sv
rtl/scu_pair_scan.sv
rtl/scu_bind.sv
rtl/scu_eval.sv
rtl/scu_lane_ctrl.sv
rtl/scu_lane.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tests/lane/scu_lane_unit_tb.sv
