# ---------------------------------------------------------------------------
# Makefile: synthesis, floorplan and placement of lane and top
# ---------------------------------------------------------------------------
include tools/tools.mk
include tools/sim.mk

SHELL        := /bin/bash
.DELETE_ON_ERROR:

BUILD        ?= build/flow
LANE         := $(BUILD)/scu_lane
TOP          := $(BUILD)/scu_top

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VT_FLAVOURS  ?= RVT LVT
VT_TAGS      ?= R L

# corner_libs CORNER: the standard-cell Liberty of every flavour at SS, TT or FF
corner_libs   = $(foreach vt,$(VT_FLAVOURS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIB_FILES       := $(strip $(call corner_libs,SS))
LIB_FILES_TT    := $(strip $(call corner_libs,TT))
LIB_FILES_FF    := $(strip $(call corner_libs,FF))
MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF_FILES  := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEF_FILES := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef

# Cells that layout must not choose: flops without a scan twin, latches and
# the weakest drive strengths, which the platform bars for pin access.
DONT_USE_CELLS  := DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR LIB_FILES LIB_FILES_FF MACRO_LIB_FILES TECH_LEF CELL_LEF_FILES MACRO_LEF_FILES DONT_USE_CELLS

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
RTL_DIR      ?= rtl
RTL_FILES    := $(RTL_DIR)/scu_pkg.sv $(filter-out $(RTL_DIR)/scu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export RTL_FILES

LANE_SDC     := $(wildcard constraints/scu_lane.*.sdc) constraints/scu_common.sdc
TOP_SDC      := $(wildcard constraints/scu_top.*.sdc) constraints/scu_common.sdc
SETUP_TCL    := flow/common/setup.tcl tools/estimates.tcl
FLOORPLAN_COMMON := $(SETUP_TCL) flow/common/floorplan_procs.tcl flow/common/scan_replace.tcl flow/common/check_macros.tcl
POWER_COMMON     := $(SETUP_TCL) flow/common/check_supply.tcl
PLACE_COMMON     := $(SETUP_TCL) flow/common/scan_stitch.tcl flow/common/check_macros.tcl \
                    flow/common/check_supply.tcl flow/common/place_reports.tcl
CTS_COMMON       := $(SETUP_TCL) flow/common/stage_reports.tcl flow/common/scan_restitch.tcl
ROUTE_COMMON     := $(SETUP_TCL) flow/common/stage_reports.tcl $(LIB_FILES_FF)
FIX_COMMON       := $(ROUTE_COMMON) flow/common/routed_fix.tcl tools/routed_repair.tcl flow/common/check_supply.tcl

.PHONY: picture-final all lane top synth-lane synth-top floorplan-lane power-lane place-lane abstract-lane \
        floorplan-top power-top place-top picture-lane picture-top counts ci-flow ci-checks \
        equivalence-lane check-floorplan test-checks checks-scu_lane checks-scu_top \
        check-floorplan-scu_lane check-floorplan-scu_top clean-flow FORCE
FORCE:

all: lane top
lane: final-lane views-lane
top: final-top

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth-lane: $(LANE)/synth/scu_lane.v
synth-top: $(TOP)/synth/scu_top.v

$(LANE)/synth/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) tools/synth.tcl $(LANE_SDC) -- $(LIB_FILES) $(MACRO_LIB_FILES)

$(LANE)/synth/scu_lane.v: $(LANE)/synth/inputs.sha
	@echo "== scu_lane synthesis"
	@scripts/run_logged.sh $(LANE)/synth/synth.log $(SYNTH) scu_lane $(LANE)/synth constraints/scu_lane.func.sdc
	@scripts/count_cells.py $@ > $(LANE)/synth/counts.txt && cat $(LANE)/synth/counts.txt

$(TOP)/synth/inputs.sha: $(LANE)/abstract/scu_lane_ss.lib FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) tools/synth.tcl $(TOP_SDC) $(LANE)/abstract/scu_lane_ss.lib -- $(LIB_FILES)

# The lane is a black box here, timed by its placed view.
$(TOP)/synth/scu_top.v: $(TOP)/synth/inputs.sha
	@echo "== scu_top synthesis"
	@BLACKBOX_MODULES=scu_lane BLOCK_LIB_FILES=$(LANE)/abstract/scu_lane_ss.lib \
	  scripts/run_logged.sh $(TOP)/synth/synth.log $(SYNTH) scu_top $(TOP)/synth constraints/scu_top.func.sdc
	@scripts/count_cells.py $@ > $(TOP)/synth/counts.txt && cat $(TOP)/synth/counts.txt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# Each stage starts from the database of the one before. A stage is redone
# when the contents of its inputs change: stamp.sh rewrites inputs.sha only
# then.
#
# stage LEVEL, STAGE, PREVIOUS RESULT, FURTHER INPUTS, ENVIRONMENT
define stage
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) $(4) FORCE
	@scripts/stamp.sh $$@ $(3) $(4) flow/$(1)/$(2).tcl constraints/$(1).func.sdc constraints/scu_common.sdc -- $(5)

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	@echo "== $(1) $(2)"
	@rm -f $$@
	@LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) PREVIOUS=$(3) $(5) \
	  scripts/run_logged.sh $(BUILD)/$(1)/$(2)/$(2).log $(PNR) flow/$(1)/$(2).tcl
endef

# The top's synthesis times the lane by its placed view. From the floorplan
# on, the top takes the routed lane's views.
LANE_VIEWS    := $(LANE)/abstract/scu_lane.lef $(LANE)/abstract/scu_lane_ss.lib
LANE_VIEW_ENV := LANE_LEF=$(LANE)/abstract/scu_lane.lef LANE_LIB=$(LANE)/abstract/scu_lane_ss.lib
LANE_FINAL_VIEWS    := $(LANE)/views/scu_lane.lef $(LANE)/views/scu_lane_ss.lib $(LANE)/views/scu_lane_ff.lib
LANE_FINAL_VIEW_ENV := LANE_LEF=$(LANE)/views/scu_lane.lef LANE_LIB=$(LANE)/views/scu_lane_ss.lib \
                       LANE_LIB_FF=$(LANE)/views/scu_lane_ff.lib

# The tree builder takes copies whose clock-tree-path arcs give the lane's
# mean register insertion in place of its latest register.
LANE_TREE_VIEWS     := $(LANE)/views/scu_lane_ss_tree.lib $(LANE)/views/scu_lane_ff_tree.lib
LANE_TREE_VIEW_ENV  := LANE_LEF=$(LANE)/views/scu_lane.lef LANE_LIB=$(LANE)/views/scu_lane_ss_tree.lib \
                       LANE_LIB_FF=$(LANE)/views/scu_lane_ff_tree.lib

$(eval $(call stage,scu_lane,floorplan,$(LANE)/synth/scu_lane.v,$(FLOORPLAN_COMMON),))
$(eval $(call stage,scu_lane,power,$(LANE)/floorplan/floorplan.odb,$(POWER_COMMON),))
$(eval $(call stage,scu_lane,place,$(LANE)/power/power.odb,$(PLACE_COMMON),))
$(eval $(call stage,scu_lane,cts,$(LANE)/place/place.odb,$(CTS_COMMON) $(LIB_FILES_FF),TWO_CORNERS=1))
$(eval $(call stage,scu_lane,grt,$(LANE)/cts/cts.odb,$(ROUTE_COMMON),TWO_CORNERS=1 CLOCK_TREE=1))
$(eval $(call stage,scu_lane,route,$(LANE)/grt/grt.odb,$(ROUTE_COMMON),TWO_CORNERS=1 CLOCK_TREE=1))
$(eval $(call stage,scu_lane,fix,$(LANE)/route/route.odb,$(FIX_COMMON),TWO_CORNERS=1 CLOCK_TREE=1))
$(eval $(call stage,scu_top,floorplan,$(TOP)/synth/scu_top.v,$(FLOORPLAN_COMMON) $(LANE_FINAL_VIEWS),$(LANE_FINAL_VIEW_ENV)))
$(eval $(call stage,scu_top,power,$(TOP)/floorplan/floorplan.odb,$(POWER_COMMON) $(LANE_FINAL_VIEWS),$(LANE_FINAL_VIEW_ENV)))
$(eval $(call stage,scu_top,place,$(TOP)/power/power.odb,$(PLACE_COMMON) flow/scu_top/spares.tcl $(LANE_FINAL_VIEWS),$(LANE_FINAL_VIEW_ENV)))
$(eval $(call stage,scu_top,cts,$(TOP)/place/place.odb,$(ROUTE_COMMON) flow/common/scan_restitch.tcl flow/scu_top/margins.tcl $(LANE_FINAL_VIEWS) $(LANE_TREE_VIEWS),$(LANE_TREE_VIEW_ENV) TWO_CORNERS=1))
$(eval $(call stage,scu_top,grt,$(TOP)/cts/cts.odb,$(ROUTE_COMMON) flow/scu_top/margins.tcl $(LANE_FINAL_VIEWS),$(LANE_FINAL_VIEW_ENV) TWO_CORNERS=1 CLOCK_TREE=1))
$(eval $(call stage,scu_top,route,$(TOP)/grt/grt.odb,$(ROUTE_COMMON) $(LANE_FINAL_VIEWS),$(LANE_FINAL_VIEW_ENV) TWO_CORNERS=1 CLOCK_TREE=1))
$(eval $(call stage,scu_top,fix,$(TOP)/route/route.odb,$(FIX_COMMON) flow/scu_top/margins.tcl $(LANE_FINAL_VIEWS),$(LANE_FINAL_VIEW_ENV) TWO_CORNERS=1 CLOCK_TREE=1))

floorplan-lane: $(LANE)/floorplan/floorplan.odb
power-lane: $(LANE)/power/power.odb
place-lane: $(LANE)/place/place.odb
cts-lane: $(LANE)/cts/cts.odb
grt-lane: $(LANE)/grt/grt.odb
route-lane: $(LANE)/route/route.odb
fix-lane: $(LANE)/fix/fix.odb
floorplan-top: $(TOP)/floorplan/floorplan.odb
power-top: $(TOP)/power/power.odb
place-top: $(TOP)/place/place.odb
cts-top: $(TOP)/cts/cts.odb
grt-top: $(TOP)/grt/grt.odb
route-top: $(TOP)/route/route.odb
fix-top: $(TOP)/fix/fix.odb

# ---------------------------------------------------------------------------
# Final layout: DEF, netlist, parasitics and GDS
# ---------------------------------------------------------------------------
# The GDS is merged from the DEF, the cells' layouts and, at the top, the
# lane's GDS. The fakeram models have no layout.
CELL_GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_TECH       := $(PLATFORM_DIR)/KLayout/asap7.lyt
FLOW_UTILS     := $(FLOW_HOME)/util

# final LEVEL, FURTHER LEFS, FURTHER GDS
define final
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/fix/fix.odb $(3)
	@echo "== $(1) final layout"
	@mkdir -p $$(@D)
	@cp $(BUILD)/$(1)/fix/$(1).def $(BUILD)/$(1)/fix/$(1).v $(BUILD)/$(1)/fix/$(1).spef $$(@D)/
	@$(PYTHON_EXE) $(FLOW_UTILS)/generate_klayout_tech.py --template $(GDS_TECH) --output $$(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) $(2) --reference-dir $$(@D) > $$(@D)/gds.log 2>&1
	@cd $$(@D) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(1).def \
	  -rd in_files="$(abspath $(CELL_GDS_FILES) $(3))" -rd seal_file="" -rd out_file=$(1).part.gds \
	  -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_UTILS)/def2stream.py >> gds.log 2>&1 \
	  || { tail -20 gds.log; exit 1; }
	@mv $$(@D)/$(1).part.gds $$@
endef

$(eval $(call final,scu_lane,,))
$(eval $(call final,scu_top,$(abspath $(LANE)/views/scu_lane.lef),$(LANE)/final/scu_lane.gds))

final-lane: $(LANE)/final/scu_lane.gds
final-top: $(TOP)/final/scu_top.gds

# ---------------------------------------------------------------------------
# Lane views for the top
# ---------------------------------------------------------------------------
# One session a corner, or the fast view takes the slow clock-to-output.
abstract-lane: $(LANE)/abstract/scu_lane_ss.lib

$(LANE)/abstract/inputs.sha: $(LANE)/place/place.odb FORCE
	@scripts/stamp.sh $@ $(LANE)/place/place.odb flow/scu_lane/abstract.tcl $(SETUP_TCL) $(LANE_SDC) -- $(LIB_FILES_TT) $(LIB_FILES_FF)

$(LANE)/abstract/scu_lane_ss.lib: $(LANE)/abstract/inputs.sha
	@echo "== scu_lane views"
	@rm -f $(LANE)/abstract/scu_lane_*.lib
	@for corner in ff tt ss; do \
	  case $$corner in ss) libs="$(LIB_FILES)";; tt) libs="$(LIB_FILES_TT)";; ff) libs="$(LIB_FILES_FF)";; esac; \
	  LEVEL=scu_lane STAGE_DIR=$(LANE)/abstract PREVIOUS=$(LANE)/place/place.odb CORNER=$$corner \
	    CORNER_LIB_FILES="$$libs" \
	    scripts/run_logged.sh $(LANE)/abstract/abstract_$$corner.log $(PNR) flow/scu_lane/abstract.tcl || exit 1; \
	done

# Views of the routed lane, with its extracted parasitics and built tree,
# for the top's clock tree, routing and sign-off.

views-lane: $(LANE)/views/scu_lane_ss.lib

$(LANE_TREE_VIEWS): $(LANE)/views/scu_lane_ss.lib ;

$(LANE)/views/inputs.sha: $(LANE)/final/scu_lane.gds FORCE
	@scripts/stamp.sh $@ $(LANE)/fix/fix.odb $(LANE)/fix/scu_lane.spef flow/scu_lane/views.tcl $(SETUP_TCL) $(LANE_SDC) -- $(LIB_FILES_TT) $(LIB_FILES_FF)

$(LANE)/views/scu_lane_ss.lib: $(LANE)/views/inputs.sha
	@echo "== scu_lane routed views"
	@rm -f $(LANE)/views/scu_lane_*.lib
	@for corner in ff tt ss; do \
	  case $$corner in ss) libs="$(LIB_FILES)";; tt) libs="$(LIB_FILES_TT)";; ff) libs="$(LIB_FILES_FF)";; esac; \
	  LEVEL=scu_lane STAGE_DIR=$(LANE)/views PREVIOUS=$(LANE)/fix/fix.odb CORNER=$$corner \
	    CORNER_LIB_FILES="$$libs" CLOCK_TREE=1 SPEF=$(LANE)/fix/scu_lane.spef \
	    scripts/run_logged.sh $(LANE)/views/views_$$corner.log $(PNR) flow/scu_lane/views.tcl || exit 1; \
	done
	@for corner in ss ff; do \
	  scripts/tree_view.py $(LANE)/views/scu_lane_$$corner.lib $(LANE)/views/insertion_$$corner.txt \
	    $(LANE)/views/scu_lane_$${corner}_tree.lib || exit 1; \
	done

# ---------------------------------------------------------------------------
# Pictures and counts
# ---------------------------------------------------------------------------
VIEWER       := openroad -no_init -exit

picture-lane: $(LANE)/place/place.png
picture-top: $(TOP)/place/place.png

%/place.png: %/place.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ EXTRA_LEFS="$(if $(findstring scu_top,$@),$(LANE)/views/scu_lane.lef)" \
	  $(VIEWER) flow/common/picture.tcl > $(@:.png=_picture.log) 2>&1

%/place.def: %/place.odb
	@test -f $@

# Final layouts, routing included
picture-final: $(LANE)/final/scu_lane.png $(TOP)/final/scu_top.png

%/final/scu_lane.png: %/final/scu_lane.gds
	QT_QPA_PLATFORM=offscreen DEF=$(@:.png=.def) IMAGE=$@ EXTRA_LEFS="" \
	  $(VIEWER) flow/common/picture.tcl > $(@:.png=_picture.log) 2>&1

%/final/scu_top.png: %/final/scu_top.gds
	QT_QPA_PLATFORM=offscreen DEF=$(@:.png=.def) IMAGE=$@ EXTRA_LEFS="$(LANE)/views/scu_lane.lef" \
	  $(VIEWER) flow/common/picture.tcl > $(@:.png=_picture.log) 2>&1

counts: $(LANE)/synth/scu_lane.v
	@scripts/count_cells.py $(LANE)/synth/scu_lane.v

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Synthesis and the lane through placement, its constraints in every mode,
# macros, supplies, floorplan rules and the equivalence of the placed
# netlist with the RTL. Every check runs even after one fails, with one
# result line each, and the target fails if any of them did.
CI_FLOW_CHECKS := place-lane ci-checks check-floorplan test-checks equivalence-lane

ci-flow:
	@failed=""; \
	for check in $(CI_FLOW_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then result=PASS; else result=FAIL; failed="$$failed $$check"; fi; \
	  echo "$$result  ci-flow $$check, $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  ci-flow:$$failed"; exit 1; fi; \
	echo "PASS  ci-flow"

CHECK_MODES  := flow func shift capture

# checks LEVEL: strict constraint checks in every mode, macros and supplies,
# then the floorplan and scan targets on the placed DEF
define checks
checks-$(1): $(BUILD)/$(1)/place/place.odb
	@for mode in $(CHECK_MODES); do \
	  echo "== $(1) checks, $$$$mode constraints"; \
	  LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/checks PREVIOUS=$(BUILD)/$(1)/place/place.odb SDC_MODE=$$$$mode $(2) \
	    STEP_SCRIPT=flow/common/checks.tcl scripts/run_logged.sh $(BUILD)/$(1)/checks/$$$$mode.log $(PNR_STRICT) || exit 1; \
	done

check-floorplan-$(1): $(BUILD)/$(1)/place/place.odb
	@echo "== $(1) floorplan and scan targets"
	@scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/place/place.def \
	  --settings $(BUILD)/$(1)/floorplan/settings.json --lef $(CELL_LEF_FILES) $(MACRO_LEF_FILES) $(3)
endef

$(eval $(call checks,scu_lane,,))
$(eval $(call checks,scu_top,$(LANE_FINAL_VIEW_ENV),$(LANE)/views/scu_lane.lef))

ci-checks: checks-scu_lane
check-floorplan: check-floorplan-scu_lane

# Each check must fail on its bad input in tests/cases.
test-checks: $(LANE)/place/place.odb
	@echo "== flow checks on bad inputs"
	@PNR="$(PNR)" PNR_STRICT="$(PNR_STRICT)" PREVIOUS=$(LANE)/place/place.odb STAGE_DIR=$(LANE)/tests \
	  LIBRARY_LEFS="$(CELL_LEF_FILES) $(MACRO_LEF_FILES)" scripts/test_checks.sh

# ---------------------------------------------------------------------------
# Equivalence of the placed lane netlist
# ---------------------------------------------------------------------------
# The equivalence checker refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
equivalence-lane: $(LANE)/place/place.odb
	@echo "== scu_lane equivalence"
	@set -e; dir=$$(realpath -m $(LANE)/equivalence); rm -rf $$dir; mkdir -p $$dir/in; \
	$(SYNTH_REF) scu_lane -o $$dir/in/reference.v $(RTL_FILES) > $$dir/reference.log 2>&1; \
	scripts/remove_ports.py scan_out < $(LANE)/place/place.v > $$dir/in/netlist.v; \
	cp -r $(LANE)/synth/stages $$dir/in/stages; \
	sed -e 's|@TOP@|scu_lane|g' -e 's|@CLOCKS@|core_clk|' -e 's|@RESET@|core_rst_n|' \
	  -e "s|@LIBS@|$$(printf "'%s', " $(LIB_FILES) $(MACRO_LIB_FILES) | sed 's/, $$//')|" \
	  $(EQUIV_JOB) > $$dir/job.yaml; \
	cd $$dir && $(CURDIR)/scripts/run_logged.sh $$dir/run.log $(EQUIV) job.yaml

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Scan shift and reset simulations
# ---------------------------------------------------------------------------
# Routed netlists by default; CI gives the placed lane netlist. The chain
# lengths come from the stitch, which placement reports. A missing netlist
# fails the check rather than starting the flow.
SCAN_LANE_NETLIST ?= $(LANE)/final/scu_lane.v
SCAN_TOP_NETLIST  ?= $(TOP)/final/scu_top.v

.PHONY: scan-sim-lane scan-sim-top xprop-rtl xprop-top test-scan-checks

scan-sim-lane:
	@echo "== scu_lane scan shift simulation"
	@SIM_GATE="$(SIM_GATE)" tests/scan/run.sh scu_lane $(SCAN_LANE_NETLIST) $(LANE)/place/chains.txt

scan-sim-top:
	@echo "== scu_top scan shift simulation"
	@SIM_GATE="$(SIM_GATE)" tests/scan/run.sh scu_top $(SCAN_TOP_NETLIST) $(TOP)/place/chains.txt \
	  $(SCAN_LANE_NETLIST) $(LANE)/place/chains.txt

# Proofs on the RTL behind coverage exclusions and mutant reasons, and the
# evaluator's proof seen failing on a widened level clamp
PROOF_DIR := build/proofs

proofs:
	@echo "== proofs on the RTL"
	@mkdir -p $(PROOF_DIR)
	@yosys -q -s tb/scu_m31_mul_carry.ys > $(PROOF_DIR)/carry.log 2>&1 \
	  || { tail -5 $(PROOF_DIR)/carry.log; echo "FAIL  multiplier carry proof"; exit 1; }
	@yosys -c tb/scu_eval_level.tcl > $(PROOF_DIR)/eval_level.log 2>&1 && grep -q "^PROOF PASS" $(PROOF_DIR)/eval_level.log \
	  || { tail -5 $(PROOF_DIR)/eval_level.log; echo "FAIL  evaluator level proof"; exit 1; }
	@echo "PASS  proofs: multiplier carry, evaluator level"

test-proofs:
	@echo "== evaluator level proof on a widened clamp"
	@rm -rf $(PROOF_DIR)/clamp
	@mkdir -p $(PROOF_DIR)/clamp
	@cp -r rtl $(PROOF_DIR)/clamp/rtl
	@cd $(PROOF_DIR)/clamp && patch -s -p1 < $(CURDIR)/tests/cases/eval_level_clamp.patch
	@if RTL=$(PROOF_DIR)/clamp/rtl yosys -c tb/scu_eval_level.tcl > $(PROOF_DIR)/clamp.log 2>&1; then \
	  echo "FAIL  the evaluator level proof passed on a widened clamp"; exit 1; fi
	@grep -q "model found: FAIL" $(PROOF_DIR)/clamp.log \
	  || { tail -5 $(PROOF_DIR)/clamp.log; echo "FAIL  the proof failed without a counterexample"; exit 1; }
	@echo "PASS  test-proofs: the evaluator level proof fails on a widened clamp"

.PHONY: proofs test-proofs

# Top-level unit tests with the behavioural lane
unit-top:
	@echo "== scu_top unit tests"
	@SIM_RTL="$(SIM_RTL)" BUILD=$(BUILD)/unit_top tests/top/run.sh

.PHONY: unit-top

# Reducer bound, merge rate and challenge routing: checks bound into the top over every bench
# run, and each seen failing on the fault that it targets
bench-targets:
	@echo "== reducer bound, merge rate and challenge routing, every bench run"
	@SIM_RTL="$(SIM_RTL)" BUILD=$(BUILD)/bench_targets tb/targets.sh

test-bench-targets:
	@echo "== bound bench checks on faulty RTL"
	@SIM_RTL="$(SIM_RTL)" BUILD=$(BUILD)/bench_targets_faults tests/cases/throughput_faults.sh

.PHONY: bench-targets test-bench-targets

xprop-rtl:
	@echo "== scu_top reset from X, RTL"
	@SIM_RTL="$(SIM_RTL)" tests/xprop/run.sh rtl

xprop-top:
	@echo "== scu_top reset from X, RTL and netlist"
	@status=0; \
	SIM_RTL="$(SIM_RTL)" tests/xprop/run.sh rtl || status=1; \
	SIM_GATE="$(SIM_GATE)" tests/xprop/run.sh netlist $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL  xprop-top"; exit 1; fi; \
	echo "PASS  xprop-top"

test-scan-checks:
	@echo "== scan and reset checks on bad inputs"
	@SIM_RTL="$(SIM_RTL)" SIM_GATE="$(SIM_GATE)" \
	  LANE_NETLIST=$(LANE)/place/place.v LANE_CHAINS=$(LANE)/place/chains.txt \
	  TOP_NETLIST=$(TOP)/place/place.v TOP_CHAINS=$(TOP)/place/chains.txt tests/scan/test_bad.sh

# ---------------------------------------------------------------------------
# Targets that sign-off does not measure
# ---------------------------------------------------------------------------
# Utilization, clock skew and insertion, the SLVT share and the sum of the
# levels' static drops, on the final layouts and each level's sign-off
# output.
LANE_OUT     ?= build/signoff/scu_lane
TOP_OUT      ?= build/signoff/scu_top

# The parasitics may come from another run on the same layout
TOP_SPEF_OUT ?= $(TOP_OUT)
TARGETS_DIR  := build/targets
TARGET_LEFS  := $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES)
TARGET_MODES := func shift capture

# spef_of OUT, CORNER, ROLE: the parasitics that a sign-off run extracted
spef_of       = $(firstword $(wildcard $(1)/parasitics/*$(2)*.spef $(1)/parasitics/$(3)*.spef))

.PHONY: check-targets test-targets

check-targets:
	@echo "== targets of the final layouts"
	@status=0; \
	scripts/check_targets.py --level scu_lane --out $(TARGETS_DIR)/scu_lane \
	  --def $(LANE)/final/scu_lane.def --synth $(LANE)/synth/scu_lane.v --lef $(TARGET_LEFS) \
	  --slow-libs $(LIB_FILES) $(MACRO_LIB_FILES) --fast-libs $(LIB_FILES_FF) $(MACRO_LIB_FILES) \
	  --spef slow=$(call spef_of,$(LANE_OUT),SS,slow) fast=$(call spef_of,$(LANE_OUT),FF,fast) \
	  --sdc $(foreach mode,$(TARGET_MODES),$(mode)=constraints/scu_lane.$(mode).sdc) \
	  --signoff $(LANE_OUT) || status=1; \
	scripts/check_targets.py --level scu_top --out $(TARGETS_DIR)/scu_top \
	  --def $(TOP)/final/scu_top.def --lef $(TARGET_LEFS) $(LANE)/views/scu_lane.lef \
	  --slow-libs $(LIB_FILES) $(MACRO_LIB_FILES) $(LANE)/views/scu_lane_ss.lib \
	  --fast-libs $(LIB_FILES_FF) $(MACRO_LIB_FILES) $(LANE)/views/scu_lane_ff.lib \
	  --spef slow=$(call spef_of,$(TOP_SPEF_OUT),SS,slow) fast=$(call spef_of,$(TOP_SPEF_OUT),FF,fast) \
	  --sdc $(foreach mode,$(TARGET_MODES),$(mode)=constraints/scu_top.$(mode).sdc) \
	  --signoff $(TOP_OUT) --lane-signoff $(LANE_OUT) --lane-clocks $(TARGETS_DIR)/scu_lane/clocks.json \
	  || status=1; \
	exit $$status

# Each target check must fail on its bad input in tests/cases. The clock
# cases run on the placed DEFs as they stand, which this target does not
# rebuild, and a missing one fails its case.
test-targets:
	@echo "== target checks on bad inputs"
	@TARGET_LEFS="$(TARGET_LEFS)" SLVT_LEF=$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  SLOW_LIBS="$(LIB_FILES) $(MACRO_LIB_FILES)" LANE_DEF=$(LANE)/place/place.def \
	  LANE_SYNTH=$(LANE)/synth/scu_lane.v TOP_DEF=$(TOP)/place/place.def \
	  LANE_LEF=$(LANE)/views/scu_lane.lef LANE_LIB=$(LANE)/views/scu_lane_ss.lib \
	  OUT=$(TARGETS_DIR)/tests scripts/test_targets.sh

# ---------------------------------------------------------------------------
# Flat timing of the top with its eight lanes
# ---------------------------------------------------------------------------
# Each level's final netlist and extracted parasitics from its sign-off run,
# every mode at SS and FF, one session at a time.
flat-timing:
	@echo "== flat timing"
	@FLAT_TIMER="$(FLAT_TIMER)" LIB_FILES_FF="$(LIB_FILES_FF)" scripts/flat_timing.sh $(LANE_OUT) $(TOP_OUT) build/flat

# The check must fail on each bad input that tests/cases makes.
test-flat-timing:
	@echo "== flat timing on bad inputs"
	@FLAT_TIMER="$(FLAT_TIMER)" LIB_FILES_FF="$(LIB_FILES_FF)" tests/cases/flat_timing_bad.sh $(LANE_OUT) $(TOP_OUT) build/flat/tests

# Stand-ins for the sign-off outputs, from a stage's DEF of each level. The
# layouts are not made here, so that this never starts a layout run.
STANDIN_STAGE ?= place

flat-standin:
	@echo "== flat timing stand-ins from $(STANDIN_STAGE)"
	@mkdir -p build/flat/standin
	@for level in scu_lane scu_top; do \
	  LEVEL=$$level STANDIN_DIR=build/flat/standin/$$level PLACED_DEF=$(BUILD)/$$level/$(STANDIN_STAGE)/$(STANDIN_STAGE).def \
	    $(LANE_FINAL_VIEW_ENV) openroad -threads 4 -no_init -exit flow/common/flat_standin.tcl \
	    > build/flat/standin/$$level.log 2>&1 || { tail -20 build/flat/standin/$$level.log; exit 1; }; \
	done

.PHONY: flat-timing test-flat-timing flat-standin

# ---------------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------------
# Both levels from the RTL to GDS, the sign-off command on the lane and then
# on the top (the top's run reads the lane's), and the project's own checks
# on the final layouts. Every step runs even after one fails, with one
# result line each, and the target fails if any of them did.
SIGNOFF_JOBS ?= 6
# SIGNOFF_FLAGS: more words for every sign-off run, such as --release for
# the release, which then holds every run to the release bars. A release run
# compares its figures with runs/signoff.csv and cannot rewrite it, so
# --record goes only with runs of their own.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-lane signoff-top scan-sim-lane scan-sim-top xprop-top test-scan-checks \
                 flat-timing test-flat-timing check-targets test-targets \
                 bench-targets test-bench-targets

.PHONY: signoff signoff-lane signoff-top

signoff-lane: $(LANE)/final/scu_lane.gds
	signoff run signoff/scu_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(LANE_OUT)

signoff-top: $(TOP)/final/scu_top.gds
	signoff run signoff/scu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_OUT)

signoff: final-lane views-lane final-top picture-final
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; failed="$$failed $$step"; fi; \
	  echo "$$result  signoff $$step, $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  signoff:$$failed"; exit 1; fi; \
	echo "PASS  signoff"

# Every check of a landing
ci:
	scripts/ci.sh

.PHONY: ci

# The release's own scripts: scripts/gds_same.py (two GDS files the same
# layout, dates aside) and scripts/drc_windows.py (distinct DRC windows over
# sign-off runs), on small good and bad inputs
test-release-scripts:
	@echo "== release scripts"
	@rm -rf build/release-scripts
	@$(PYTHON_EXE) tests/cases/release_scripts.py build/release-scripts

.PHONY: test-release-scripts

# ---------------------------------------------------------------------------
# One layout script on a saved database, for investigation
# ---------------------------------------------------------------------------
# make run-script LEVEL=scu_lane FROM=DB SCRIPT=TCL OUT=DIR
run-script:
	@mkdir -p $(OUT)
	LEVEL=$(LEVEL) STAGE_DIR=$(OUT) PREVIOUS=$(FROM) TWO_CORNERS=1 \
	  $(if $(filter scu_top,$(LEVEL)),$(LANE_FINAL_VIEW_ENV)) \
	  scripts/run_logged.sh $(OUT)/$(notdir $(basename $(SCRIPT))).log $(PNR) $(SCRIPT)

.PHONY: run-script

# ECO revision, then hand-off views and pin order
include eco/eco.mk
include flow/handoff.mk
