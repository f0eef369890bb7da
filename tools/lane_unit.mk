# ---------------------------------------------------------------------------
# lane_unit.mk: simulator runs of the lane unit tests
# ---------------------------------------------------------------------------
SIM_TOOL        ?= poppy
LANE_UNIT_BUILD ?= build/lane_rtl
LANE_UNIT_FILES := tests/lane/sources.f
EXT_MUL_FILES   := rtl/scu_pkg.sv rtl/scu_m31_mul.sv rtl/scu_ext_mul.sv rtl/scu_clock_gate.sv \
                   tb/models/ICGx1_ASAP7_75t_R.sv tests/lane/scu_ext_mul_tb.sv

.PHONY: lane-unit lane-unit-stress lane-unit-ext-mul lane-unit-verilator

# Lane test list, dense cycle figure at the end
lane-unit:
	mkdir -p $(LANE_UNIT_BUILD)
	$(SIM_TOOL) sim -f $(LANE_UNIT_FILES) --top scu_lane_unit_tb --threads 4 \
	  | tee $(LANE_UNIT_BUILD)/lane_unit.log
	grep -q "^BENCH PASS" $(LANE_UNIT_BUILD)/lane_unit.log
	! grep -q "BENCH FAIL" $(LANE_UNIT_BUILD)/lane_unit.log

# 200 random segments at n = 4 to 20, most of them short
lane-unit-stress:
	mkdir -p $(LANE_UNIT_BUILD)
	$(SIM_TOOL) sim -f $(LANE_UNIT_FILES) --top scu_lane_unit_tb --threads 4 +stress +seed=$(or $(SEED),1) \
	  | tee $(LANE_UNIT_BUILD)/lane_stress.log
	grep -q "stress done" $(LANE_UNIT_BUILD)/lane_stress.log
	! grep -q "BENCH FAIL" $(LANE_UNIT_BUILD)/lane_stress.log

# Extension multiplier against its reference at one to three base multipliers
lane-unit-ext-mul:
	mkdir -p $(LANE_UNIT_BUILD)
	for m in 1 2 3; do \
	  $(SIM_TOOL) sim $(EXT_MUL_FILES) --top scu_ext_mul_tb -G MULTIPLIERS=$$m \
	    | tee $(LANE_UNIT_BUILD)/ext_mul_$$m.log; \
	  grep -q "^BENCH PASS" $(LANE_UNIT_BUILD)/ext_mul_$$m.log || exit 1; \
	done

# The same lane test list in Verilator, the sign-off simulator
lane-unit-verilator:
	verilator --binary --timing -j 4 -Wno-fatal --top-module scu_lane_unit_tb \
	  -Mdir $(LANE_UNIT_BUILD)/obj_lane -f $(LANE_UNIT_FILES)
	$(LANE_UNIT_BUILD)/obj_lane/Vscu_lane_unit_tb | tee $(LANE_UNIT_BUILD)/lane_unit_verilator.log
	grep -q "^BENCH PASS" $(LANE_UNIT_BUILD)/lane_unit_verilator.log
	! grep -q "BENCH FAIL" $(LANE_UNIT_BUILD)/lane_unit_verilator.log
