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

.PHONY: eco-top final-eco check-eco test-eco-checks scan-sim-eco signoff-eco

eco-top: $(ECO)/eco/eco.odb
final-eco: $(ECO)/final/scu_top.gds

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------
$(ECO)/eco/inputs.sha: $(ECO_BASE)/fix/fix.odb $(ECO_LANE_VIEWS) FORCE
	@scripts/stamp.sh $@ $(ECO_BASE)/fix/fix.odb $(ECO_LANE_VIEWS) eco/eco.tcl $(ECO_SDC) $(ROUTE_COMMON) \
	  flow/common/check_supply.tcl flow/scu_top/margins.tcl -- TWO_CORNERS=1 CLOCK_TREE=1

$(ECO)/eco/eco.odb: $(ECO)/eco/inputs.sha
	@echo "== scu_top ECO"
	@rm -f $@
	@LEVEL=scu_top STAGE_DIR=$(ECO)/eco PREVIOUS=$(ECO_BASE)/fix/fix.odb SDC_FILE=constraints/scu_top_eco.func.sdc \
	  $(ECO_LANE_ENV) TWO_CORNERS=1 CLOCK_TREE=1 \
	  scripts/run_logged.sh $(ECO)/eco/eco.log $(PNR) eco/eco.tcl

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
                  --lef $(ECO_LEFS) --chains $(ECO_BASE)/place/chains.txt

check-eco: $(ECO)/final/scu_top.gds $(ECO_BASE)/final/scu_top.gds
	@echo "== ECO limits and port budgets"
	@$(ECO_CHECK) --out $(ECO_CHECKS) \
	  --base-stamp $(ECO_BASE)/fix/inputs.sha --eco-stamp $(ECO)/eco/inputs.sha --lane-views $(ECO_LANE_VIEWS) \
	  --base-gds $(ECO_BASE)/final/scu_top.gds --eco-gds $(ECO)/final/scu_top.gds \
	  --slow-libs $(LIB_FILES) $(MACRO_LIB_FILES) $(ECO_LANE)/views/scu_lane_ss.lib \
	  --fast-libs $(LIB_FILES_FF) $(MACRO_LIB_FILES) $(ECO_LANE)/views/scu_lane_ff.lib \
	  --spef slow=$(ECO_SPEF_SLOW) fast=$(ECO_SPEF_FAST) --sdc constraints/scu_top_eco.func.sdc

# Each limit check must fail on its bad input in tests/cases.
test-eco-checks: $(ECO)/final/scu_top.gds $(ECO_BASE)/final/scu_top.gds
	@echo "== ECO checks on bad inputs"
	@BASE_DEF=$(ECO_BASE)/final/scu_top.def ECO_DEF=$(ECO)/final/scu_top.def LEFS="$(ECO_LEFS)" \
	  CHAINS=$(ECO_BASE)/place/chains.txt BASE_STAMP=$(ECO_BASE)/fix/inputs.sha ECO_STAMP=$(ECO)/eco/inputs.sha \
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
# Sign-off
# ---------------------------------------------------------------------------
signoff-eco: $(ECO)/final/scu_top.gds
	signoff run signoff/scu_top_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_OUT)

# The ECO's steps join make signoff once the ECO meets its budgets. On the
# trial on layout L5 the ingest and transcript inputs missed them at SS
# (specification, section 12.8), so make signoff leaves them out.
