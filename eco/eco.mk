# ---------------------------------------------------------------------------
# eco.mk: ECO revision of the top, its checks and sign-off
# ---------------------------------------------------------------------------
# The ECO starts from the routed base top in ECO_BASE and the lane in
# ECO_LANE. Both default to the flow's own folders, so that the base is
# built first where it is missing or stale. A saved copy may be named
# instead.
ECO           := $(BUILD)/scu_top_eco
ECO_BASE      ?= $(TOP)
ECO_LANE      ?= $(LANE)
ECO_OUT       ?= build/signoff/scu_top_eco
ECO_CHECKS    ?= build/eco/checks

ECO_LANE_VIEWS := $(ECO_LANE)/views/scu_lane.lef $(ECO_LANE)/views/scu_lane_ss.lib $(ECO_LANE)/views/scu_lane_ff.lib
ECO_LANE_ENV   := LANE_LEF=$(ECO_LANE)/views/scu_lane.lef LANE_LIB=$(ECO_LANE)/views/scu_lane_ss.lib \
                  LANE_LIB_FF=$(ECO_LANE)/views/scu_lane_ff.lib
ECO_SDC        := constraints/scu_top_eco.func.sdc constraints/scu_top.func.sdc constraints/scu_common.sdc

.PHONY: eco-top eco-rtl synth-eco bench-targets-eco test-eco-rtl final-eco check-eco test-eco-checks scan-sim-eco signoff-eco

eco-top: $(ECO)/eco/eco.odb
eco-rtl: $(ECO)/eco_rtl/applied.sha
synth-eco: $(ECO)/synth/scu_top.v
final-eco: $(ECO)/final/scu_top.gds

# ---------------------------------------------------------------------------
# Patched RTL and its synthesis
# ---------------------------------------------------------------------------
# The patches apply, in order, to a copy of rtl/, which stays as the base
# revision froze it. The ECO's sign-off reads the copy through a design
# description that differs from the base's in its RTL paths alone.
ECO_PATCHES   := eco/skid_load.patch eco/eval_ready.patch
ECO_RTL       := $(ECO)/eco_rtl
ECO_RTL_FILES := $(patsubst $(RTL_DIR)/%,$(ECO_RTL)/%,$(RTL_FILES))

$(ECO_RTL)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) $(ECO_PATCHES)

$(ECO_RTL)/applied.sha: $(ECO_RTL)/inputs.sha
	@echo "== scu_top ECO RTL"
	@rm -f $(ECO_RTL)/*.sv $@
	@cp $(RTL_FILES) $(ECO_RTL)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p2 -d $(ECO_RTL) --no-backup-if-mismatch < $$patch || { echo "FAIL  $$patch does not apply"; exit 1; }; \
	done
	@sed 's|"$(RTL_DIR)/|"$(ECO_RTL)/|' designs/scu_top.json > $(ECO_RTL)/scu_top.json
	@cp $< $@

$(ECO_RTL_FILES) $(ECO_RTL)/scu_top.json: $(ECO_RTL)/applied.sha

# The patched top is synthesised as the base was, with the lane a black box
# timed by its placed view, but against the ECO's port budgets, so that the
# logic behind the late ingest and transcript inputs is built for them.
$(ECO)/synth/inputs.sha: $(ECO_RTL)/applied.sha $(ECO_LANE)/abstract/scu_lane_ss.lib FORCE
	@scripts/stamp.sh $@ $(ECO_RTL_FILES) tools/synth.tcl $(TOP_SDC) constraints/scu_top_eco.func.sdc \
	  $(ECO_LANE)/abstract/scu_lane_ss.lib -- $(LIB_FILES)

$(ECO)/synth/scu_top.v: $(ECO)/synth/inputs.sha
	@echo "== scu_top ECO synthesis"
	@RTL_FILES="$(ECO_RTL_FILES)" BLACKBOX_MODULES=scu_lane BLOCK_LIB_FILES=$(ECO_LANE)/abstract/scu_lane_ss.lib \
	  scripts/run_logged.sh $(ECO)/synth/synth.log $(SYNTH) scu_top $(ECO)/synth constraints/scu_top_eco.func.sdc
	@scripts/count_cells.py $@ > $(ECO)/synth/counts.txt && cat $(ECO)/synth/counts.txt

# The bench's bound checks of the reducer, the merge rate and the challenge
# routing, on the patched RTL.
bench-targets-eco: $(ECO_RTL)/applied.sha
	@echo "== reducer bound, merge rate and challenge routing, patched RTL"
	@RTL=$(abspath $(ECO_RTL)) SIM_RTL="$(SIM_RTL)" BUILD=$(abspath $(ECO))/bench_targets tb/targets.sh

# The bench must fail where the merger reads an empty entry or the port
# offers a beat again after its transfer, the two hazards of the patches.
ECO_RTL_FAULTS := tests/cases/eco_head_unqualified.patch tests/cases/eco_eval_valid_held.patch

test-eco-rtl: $(ECO_RTL)/applied.sha
	@echo "== bench on faulty copies of the patched RTL"
	@status=0; for fault in $(ECO_RTL_FAULTS); do \
	  name=$$(basename $$fault .patch); copy=$(abspath $(ECO))/faults/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp $(ECO_RTL)/*.sv $$copy/ && patch -s -p2 -d $$copy < $$fault || exit 1; \
	  if RTL=$$copy SIM_RTL="$(SIM_RTL)" BUILD=$$copy/bench TESTS="stalls random back_to_back" \
	    tb/targets.sh > $$copy/bench.log 2>&1; then \
	    echo "FAIL  $$name: every bench run passed"; status=1; \
	  else \
	    echo "PASS  $$name: $$(grep -c '^FAIL' $$copy/bench.log) of $$(grep -c '^PASS\|^FAIL' $$copy/bench.log) bench runs fail"; \
	  fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Logic edits
# ---------------------------------------------------------------------------
# The routed base's netlist against the patched RTL's, register by register
# (eco/registers.txt names the base cells that serve new registers). The
# logic behind the late inputs is taken from the patched netlist. The
# stream registers that valid reaches are rebuilt, although their function
# is unchanged, as two copies of their logic for valid low and high, which
# valid picks at the last gate.
ECO_LATE       := 'in_*_tvalid' 'in_*_tlast' tr_eval_tready
ECO_REBUILT    := 'u_ingest.g_buffer*.u_buffer.count_q*' 'u_ingest.g_buffer*.u_buffer.ready_q*' \
                  'u_ingest.g_buffer*.u_buffer.last_held_q*'
ECO_PATCH_LEFS := $(CELL_LEF_FILES) $(ECO_LANE)/views/scu_lane.lef
ECO_PATCH      := eco/netlist_patch.py --lef $(ECO_PATCH_LEFS) --lib $(LIB_FILES) --new $(ECO)/synth/scu_top.v \
                  --sat "$(SAT_SOLVER)"

$(ECO)/patch/inputs.sha: $(ECO)/synth/scu_top.v FORCE
	@scripts/stamp.sh $@ $(ECO)/synth/scu_top.v $(ECO_BASE)/fix/scu_top.v eco/netlist_patch.py eco/registers.txt \
	  $(ECO_PATCH_LEFS) -- SAT_SOLVER="$(SAT_SOLVER)"

$(ECO)/patch/edits.tcl: $(ECO)/patch/inputs.sha
	@echo "== scu_top ECO logic edits"
	@scripts/run_logged.sh $(ECO)/patch/patch.log $(PYTHON_EXE) $(ECO_PATCH) --base $(ECO_BASE)/fix/scu_top.v \
	  --renamed eco/registers.txt --late $(ECO_LATE) --rebuild $(ECO_REBUILT) --split 'in_*_tvalid' --out $@.part
	@mv $@.part $@
	@tail -n 1 $(ECO)/patch/patch.log

# The patch's proofs on small netlists under tests/eco_patch: a base that
# builds the same function another way must match, and one that differs
# from the new netlist in 1 of 65,536 input values, which the random
# signatures do not show, must not. Then the bank below.
ECO_PATCH_TEST := $(PYTHON_EXE) eco/netlist_patch.py --check --lef $(CELL_LEF_FILES) --lib $(LIB_FILES) \
                  --sat "$(SAT_SOLVER)" --new tests/eco_patch/new.v

# A bank of eight registers whose load condition dropped a term: the base
# builds each bit as an AO22 on two buffered select lines, the new netlist
# another way. The patch must give the select lines new values rather than
# copy each bit, and the base with its edits made must match.
ECO_PATCH_TESTS := $(BUILD)/eco_patch_tests
ECO_BANK_TEST   := $(PYTHON_EXE) eco/netlist_patch.py --lef $(CELL_LEF_FILES) --lib $(LIB_FILES) \
                   --sat "$(SAT_SOLVER)" --new tests/eco_patch/bank_new.v

test-eco-patch:
	@echo "== ECO logic edits: proofs of signature matches"
	@$(ECO_PATCH_TEST) --base tests/eco_patch/base_restructured.v \
	  && echo "PASS  the restructured base matches" \
	  || { echo "FAIL  the restructured base, equal in function, does not match"; exit 1; }
	@if $(ECO_PATCH_TEST) --base tests/eco_patch/base_rare.v; then \
	  echo "FAIL  a base that differs in one of 65,536 cases matched"; exit 1; \
	else \
	  echo "PASS  a base that differs in one of 65,536 cases does not match"; \
	fi
	@echo "== ECO logic edits: new values for a bank's shared select lines"
	@mkdir -p $(ECO_PATCH_TESTS)
	@if $(ECO_BANK_TEST) --check --base tests/eco_patch/bank_base.v > $(ECO_PATCH_TESTS)/bank_unpatched.log; then \
	  echo "FAIL  the unpatched bank matches the new netlist"; exit 1; \
	else \
	  echo "PASS  the unpatched bank differs in $$(grep -c 'differs:' $(ECO_PATCH_TESTS)/bank_unpatched.log) sinks"; \
	fi
	@$(ECO_BANK_TEST) --base tests/eco_patch/bank_base.v --out $(ECO_PATCH_TESTS)/bank_edits.tcl \
	  --applied $(ECO_PATCH_TESTS)/bank_applied.v > $(ECO_PATCH_TESTS)/bank.log \
	  || { cat $(ECO_PATCH_TESTS)/bank.log; echo "FAIL  the bank's patch stopped"; exit 1; }
	@grep -q 'shared signals, 1 gates added, 2 pins moved; 0 sinks differ' $(ECO_PATCH_TESTS)/bank.log \
	  && grep -q '^netlist_patch: 1 gates copied' $(ECO_PATCH_TESTS)/bank.log \
	  && echo "PASS  the bank's two select lines move to new signals, with one inverter and no copied bit" \
	  || { cat $(ECO_PATCH_TESTS)/bank.log; echo "FAIL  the bank was not mended at its select lines"; exit 1; }
	@$(ECO_BANK_TEST) --check --base $(ECO_PATCH_TESTS)/bank_applied.v > $(ECO_PATCH_TESTS)/bank_check.log \
	  && echo "PASS  the patched bank matches the new netlist at every sink" \
	  || { cat $(ECO_PATCH_TESTS)/bank_check.log; echo "FAIL  the patched bank differs"; exit 1; }

.PHONY: test-eco-patch

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------
$(ECO)/eco/inputs.sha: $(ECO_BASE)/fix/fix.odb $(ECO_LANE_VIEWS) $(ECO)/patch/edits.tcl FORCE
	@scripts/stamp.sh $@ $(ECO_BASE)/fix/fix.odb $(ECO_LANE_VIEWS) $(ECO)/patch/edits.tcl eco/eco.tcl $(ECO_SDC) \
	  $(ROUTE_COMMON) flow/common/check_supply.tcl flow/scu_top/margins.tcl -- TWO_CORNERS=1 CLOCK_TREE=1

# The stage's routes and repairs give the same layout only at the same
# number of threads, so it is pinned to the count that its figures rest on.
ECO_THREADS := 4

$(ECO)/eco/eco.odb: $(ECO)/eco/inputs.sha
	@echo "== scu_top ECO"
	@rm -f $@
	@LEVEL=scu_top STAGE_DIR=$(ECO)/eco PREVIOUS=$(ECO_BASE)/fix/fix.odb SDC_FILE=constraints/scu_top_eco.func.sdc \
	  ECO_EDITS=$(ECO)/patch/edits.tcl $(ECO_LANE_ENV) TWO_CORNERS=1 CLOCK_TREE=1 \
	  scripts/run_logged.sh $(ECO)/eco/eco.log $(call PNR_THREADS_OF,$(ECO_THREADS)) eco/eco.tcl

# ---------------------------------------------------------------------------
# Final layout: DEF, netlist, parasitics and GDS
# ---------------------------------------------------------------------------
# As the base's final layout, with the lane's GDS merged in.
$(ECO)/final/scu_top.gds: $(ECO)/eco/eco.odb $(ECO_LANE)/final/scu_lane.gds
	@echo "== scu_top ECO final layout"
	@mkdir -p $(@D)
	@cp $(ECO)/eco/scu_top.def $(ECO)/eco/scu_top.v $(ECO)/eco/scu_top.spef $(@D)/
	@$(PYTHON_EXE) $(FLOW_UTILS)/generate_klayout_tech.py --template $(GDS_TECH) --output $(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) $(abspath $(ECO_LANE)/views/scu_lane.lef) \
	  --reference-dir $(@D) > $(@D)/gds.log 2>&1
	@cd $(@D) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=scu_top -rd in_def=scu_top.def \
	  -rd in_files="$(abspath $(CELL_GDS_FILES) $(ECO_LANE)/final/scu_lane.gds)" -rd seal_file="" \
	  -rd out_file=scu_top.part.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_UTILS)/def2stream.py >> gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@mv $(@D)/scu_top.part.gds $@

# ---------------------------------------------------------------------------
# Limits of the ECO
# ---------------------------------------------------------------------------
# The frozen clock tree, the untouched lanes, the changed cells, new flops
# on the tree and the chains, and the port budgets of the final revision,
# against the base's final layout. Sign-off holds the ECO's ports only to
# the locked base budgets, so the ECO's own are measured here.
ECO_LEFS       := $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) $(ECO_LANE)/views/scu_lane.lef
ECO_SPEF_SLOW  ?= $(ECO)/final/scu_top.spef
ECO_SPEF_FAST  ?= $(ECO)/final/scu_top.spef
ECO_CHECK      := scripts/check_eco.py --base-def $(ECO_BASE)/final/scu_top.def --eco-def $(ECO)/final/scu_top.def \
                  --lef $(ECO_LEFS) --chains $(ECO_BASE)/place/chains.txt --renamed eco/registers.txt

ECO_EQUIV_LIBS := $(LIB_FILES) $(MACRO_LIB_FILES) $(ECO_LANE)/views/scu_lane_ss.lib

check-eco: $(ECO)/final/scu_top.gds $(ECO_BASE)/final/scu_top.gds
	@echo "== ECO logic against the patched RTL's netlist"
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	$(ECO_EQUIV) --golden $(ECO)/synth/scu_top.v --eco $(ECO)/final/scu_top.v --lib $(ECO_EQUIV_LIBS) \
	  --out $(ECO_CHECKS)/logic --points $(ECO_CHECKS)/logic_points.txt || status=1; \
	echo "== ECO limits and port budgets"; \
	$(ECO_CHECK) --out $(ECO_CHECKS) \
	  --base-stamp $(ECO_BASE)/fix/inputs.sha --eco-stamp $(ECO)/eco/inputs.sha --lane-views $(ECO_LANE_VIEWS) \
	  --base-gds $(ECO_BASE)/final/scu_top.gds --eco-gds $(ECO)/final/scu_top.gds \
	  --slow-libs $(LIB_FILES) $(MACRO_LIB_FILES) $(ECO_LANE)/views/scu_lane_ss.lib \
	  --fast-libs $(LIB_FILES_FF) $(MACRO_LIB_FILES) $(ECO_LANE)/views/scu_lane_ff.lib \
	  --spef slow=$(ECO_SPEF_SLOW) fast=$(ECO_SPEF_FAST) --sdc constraints/scu_top_eco.func.sdc || status=1; \
	exit $$status

# Each limit check must fail on its bad input in tests/cases, and the logic
# check on the base's unpatched netlist.
test-eco-checks: $(ECO)/final/scu_top.gds $(ECO_BASE)/final/scu_top.gds
	@echo "== ECO checks on bad inputs"
	@mkdir -p $(ECO_CHECKS)/tests
	@sed -f tests/cases/eco_logic_unpatched.sed $(ECO_BASE)/final/scu_top.v > $(ECO_CHECKS)/tests/unpatched.v
	@$(ECO_EQUIV) --golden $(ECO)/synth/scu_top.v --eco $(ECO_CHECKS)/tests/unpatched.v --lib $(ECO_EQUIV_LIBS) \
	  --out $(ECO_CHECKS)/tests/logic --points $(ECO_CHECKS)/tests/logic_points.txt > $(ECO_CHECKS)/tests/logic.txt; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && [ -s $(ECO_CHECKS)/tests/logic_points.txt ]; \
	  then echo "PASS  eco_logic_unpatched: $$(cat $(ECO_CHECKS)/tests/logic.txt)"; \
	  else echo "FAIL  eco_logic_unpatched: the logic check gave exit $$status: $$(cat $(ECO_CHECKS)/tests/logic.txt)"; exit 1; fi
	@BASE_DEF=$(ECO_BASE)/final/scu_top.def ECO_DEF=$(ECO)/final/scu_top.def LEFS="$(ECO_LEFS)" \
	  CHAINS=$(ECO_BASE)/place/chains.txt RENAMED=eco/registers.txt BASE_STAMP=$(ECO_BASE)/fix/inputs.sha ECO_STAMP=$(ECO)/eco/inputs.sha \
	  LANE_VIEWS="$(ECO_LANE_VIEWS)" SLOW_LIBS="$(LIB_FILES) $(MACRO_LIB_FILES) $(ECO_LANE)/views/scu_lane_ss.lib" \
	  ECO_SPEF=$(ECO_SPEF_SLOW) BASE_SPEF=$(ECO_BASE)/final/scu_top.spef OUT=$(ECO_CHECKS)/tests \
	  tests/cases/eco_checks_bad.sh

# The scan shift through every chain of the ECO netlist, with the chain
# lengths that the scan check traced in it.
scan-sim-eco: $(ECO)/final/scu_top.gds
	@echo "== scu_top ECO scan shift simulation"
	@$(ECO_CHECK) --out $(ECO_CHECKS)/scan --checks scan
	@BUILD=$(abspath $(ECO_CHECKS))/scansim SIM_GATE="$(SIM_GATE)" tests/scan/run.sh scu_top $(ECO)/final/scu_top.v \
	  $(ECO_CHECKS)/scan/chains.txt $(ECO_LANE)/final/scu_lane.v $(ECO_LANE)/place/chains.txt

# ---------------------------------------------------------------------------
# Own checks of the ECO revision
# ---------------------------------------------------------------------------
# Reset from X on the patched RTL and on the ECO's netlist
xprop-eco: $(ECO)/final/scu_top.gds
	@echo "== scu_top ECO reset from X, patched RTL and netlist"
	@status=0; \
	BUILD=$(abspath $(ECO_CHECKS))/xprop_rtl SIM_RTL="$(SIM_RTL)" tests/xprop/run.sh rtl $(abspath $(ECO_RTL)) || status=1; \
	BUILD=$(abspath $(ECO_CHECKS))/xprop_netlist SIM_GATE="$(SIM_GATE)" \
	  tests/xprop/run.sh netlist $(ECO)/final/scu_top.v $(ECO_LANE)/final/scu_lane.v || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL  xprop-eco"; exit 1; fi; \
	echo "PASS  xprop-eco"

# Flat timing with the ECO's constraints, which set the final port budgets
# that its sign-off run holds only to the base's. The folder of constraints
# names each mode as the flat timing script expects.
ECO_FLAT := build/flat-eco

flat-timing-eco:
	@echo "== ECO flat timing at the final budgets"
	@mkdir -p $(ECO_FLAT)/constraints
	@echo "source constraints/scu_top_eco.func.sdc" > $(ECO_FLAT)/constraints/scu_top.func.sdc
	@for mode in shift capture; do echo "source constraints/scu_top.$$mode.sdc" > $(ECO_FLAT)/constraints/scu_top.$$mode.sdc; done
	@FLAT_SDC_DIR=$(ECO_FLAT)/constraints FLAT_TIMER="$(FLAT_TIMER)" LIB_FILES_FF="$(LIB_FILES_FF)" \
	  scripts/flat_timing.sh $(LANE_OUT) $(ECO_OUT) $(ECO_FLAT)

# Clock, utilization, Vt and drop targets of the ECO's layout, with its
# functional constraints
check-targets-eco:
	@echo "== targets of the ECO's final layout"
	@scripts/check_targets.py --level scu_top --out $(TARGETS_DIR)/scu_top_eco \
	  --def $(ECO)/final/scu_top.def --lef $(TARGET_LEFS) $(ECO_LANE)/views/scu_lane.lef \
	  --slow-libs $(LIB_FILES) $(MACRO_LIB_FILES) $(ECO_LANE)/views/scu_lane_ss.lib \
	  --fast-libs $(LIB_FILES_FF) $(MACRO_LIB_FILES) $(ECO_LANE)/views/scu_lane_ff.lib \
	  --spef slow=$(call spef_of,$(ECO_OUT),SS,slow) fast=$(call spef_of,$(ECO_OUT),FF,fast) \
	  --sdc func=constraints/scu_top_eco.func.sdc shift=constraints/scu_top.shift.sdc capture=constraints/scu_top.capture.sdc \
	  --signoff $(ECO_OUT) --lane-signoff $(LANE_OUT) --lane-clocks $(TARGETS_DIR)/scu_lane/clocks.json

.PHONY: xprop-eco flat-timing-eco check-targets-eco

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
signoff-eco: $(ECO)/final/scu_top.gds
	signoff run signoff/scu_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D eco=$(ECO) -D base=$(ECO_BASE) \
	  -D lane=$(ECO_LANE) --out $(ECO_OUT)

# make signoff runs these after the base's steps. The limit checks come
# first, since the sign-off run reads the ECO's ports only at the base's
# budgets.
ECO_SIGNOFF_STEPS := check-eco test-eco-checks signoff-eco scan-sim-eco xprop-eco flat-timing-eco \
                     check-targets-eco bench-targets-eco test-eco-rtl
SIGNOFF_STEPS += $(ECO_SIGNOFF_STEPS)
signoff: final-eco
picture-final: $(ECO)/final/scu_top.png
