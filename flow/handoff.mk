# ---------------------------------------------------------------------------
# handoff.mk: hand-off views of the lane and of each top revision
# ---------------------------------------------------------------------------
HANDOFF         ?= build/handoff
HANDOFF_CORNERS := ss tt ff

.PHONY: handoff handoff-lane handoff-top pin-order

handoff: handoff-lane handoff-top

# ---------------------------------------------------------------------------
# Lane
# ---------------------------------------------------------------------------
# The top is built and signed off with the routed lane's own views, so they
# are copied as they stand.
HANDOFF_LANE_FILES := $(LANE)/final/scu_lane.gds $(LANE)/final/scu_lane.v $(LANE)/final/scu_lane.spef \
                      $(LANE)/views/scu_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE)/views/scu_lane_$(corner).lib)

handoff-lane: $(HANDOFF)/scu_lane/files.sha256

$(HANDOFF)/scu_lane/files.sha256: $(LANE)/final/scu_lane.gds $(LANE)/views/scu_lane_ss.lib
	@echo "== scu_lane hand-off"
	@mkdir -p $(@D)
	@cp $(HANDOFF_LANE_FILES) $(@D)/
	@cd $(@D) && sha256sum $(notdir $(HANDOFF_LANE_FILES)) > $(@F).part && mv $(@F).part $(@F)

# ---------------------------------------------------------------------------
# Top revisions
# ---------------------------------------------------------------------------
# handoff_top REVISION, LAYOUT FOLDER, DATABASE, FUNCTIONAL SDC, PIN ORDER SECTION
#
# The layout folder holds the revision's final DEF, netlist, SPEF and GDS,
# and the database is the routed one that they were written from. The
# extraction rules hold one corner, so the one SPEF serves SS, TT and FF.
# The timing views time the lanes by the lane's view of the same corner.
# The constraint sessions load the slow and fast corners, as the flow's
# last stage did, so that each port budget takes the same reference pin.
# The pin order is numbered as its section of the integration notes.
define handoff_top
$(HANDOFF)/$(1)/inputs.sha: $(2)/scu_top.gds $(LANE)/views/scu_lane_ss.lib FORCE
	@scripts/stamp.sh $$@ $(3) $(2)/scu_top.spef flow/scu_top/views.tcl $(SETUP_TCL) $(sort $(4) $(TOP_SDC)) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(LANE)/views/scu_lane_$(corner).lib) -- $(LIB_FILES_TT) $(LIB_FILES_FF)

$(HANDOFF)/$(1)/scu_top_ss.lib: $(HANDOFF)/$(1)/inputs.sha
	@echo "== $(1) hand-off timing views and LEF"
	@rm -f $(HANDOFF)/$(1)/scu_top_*.lib $(HANDOFF)/$(1)/scu_top.lef
	@for corner in ff tt ss; do \
	  case $$$$corner in ss) libs="$(LIB_FILES)";; tt) libs="$(LIB_FILES_TT)";; ff) libs="$(LIB_FILES_FF)";; esac; \
	  LEVEL=scu_top STAGE_DIR=$(HANDOFF)/$(1) PREVIOUS=$(3) CORNER=$$$$corner CORNER_LIB_FILES="$$$$libs" \
	    LANE_LIB=$(LANE)/views/scu_lane_$$$$corner.lib CLOCK_TREE=1 SPEF=$(2)/scu_top.spef SDC_FILE=$(4) \
	    scripts/run_logged.sh $(HANDOFF)/$(1)/logs/views_$$$$corner.log $(PNR) flow/scu_top/views.tcl || exit 1; \
	done

$(HANDOFF)/$(1)/scu_top.lef $(HANDOFF)/$(1)/scu_top_tt.lib $(HANDOFF)/$(1)/scu_top_ff.lib: $(HANDOFF)/$(1)/scu_top_ss.lib ;

$(HANDOFF)/$(1)/scu_top.func.sdc: $(HANDOFF)/$(1)/inputs.sha
	@echo "== $(1) hand-off constraints"
	@rm -f $(HANDOFF)/$(1)/scu_top.*.sdc
	@for mode in shift capture func; do \
	  case $$$$mode in func) sdc=$(4);; *) sdc=constraints/scu_top.$$$$mode.sdc;; esac; \
	  LEVEL=scu_top STAGE_DIR=$(HANDOFF)/$(1) PREVIOUS=$(3) MODE=$$$$mode SDC_FILE=$$$$sdc TWO_CORNERS=1 CLOCK_TREE=1 \
	    LANE_LIB=$(LANE)/views/scu_lane_ss.lib LANE_LIB_FF=$(LANE)/views/scu_lane_ff.lib \
	    scripts/run_logged.sh $(HANDOFF)/$(1)/logs/constraints_$$$$mode.log $(PNR) flow/scu_top/views.tcl || exit 1; \
	done

$(HANDOFF)/$(1)/scu_top.shift.sdc $(HANDOFF)/$(1)/scu_top.capture.sdc: $(HANDOFF)/$(1)/scu_top.func.sdc ;

$(HANDOFF)/$(1)/pin_order.rst: $(2)/scu_top.gds scripts/pin_order.py
	@echo "== $(1) pin order"
	@scripts/pin_order.py --def $(2)/scu_top.def --out $$@ --section $(5)

$(HANDOFF)/$(1)/files.sha256: $(2)/scu_top.gds $(HANDOFF)/$(1)/scu_top_ss.lib $(HANDOFF)/$(1)/scu_top.func.sdc \
                              $(HANDOFF)/$(1)/pin_order.rst
	@echo "== $(1) hand-off"
	@cp $(2)/scu_top.gds $(2)/scu_top.v $(2)/scu_top.spef $(HANDOFF)/$(1)/
	@cd $(HANDOFF)/$(1) && sha256sum scu_top.gds scu_top.v scu_top.spef scu_top.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),scu_top_$(corner).lib) scu_top.func.sdc scu_top.shift.sdc \
	  scu_top.capture.sdc pin_order.rst > files.sha256.part && mv files.sha256.part files.sha256
endef

$(eval $(call handoff_top,scu_top,$(TOP)/final,$(TOP)/fix/fix.odb,constraints/scu_top.func.sdc,9))

handoff-top: $(HANDOFF)/scu_top/files.sha256
pin-order: $(HANDOFF)/scu_top/pin_order.rst

# The ECO revision's layout comes from its own stage under the same build
# folder, and its test modes keep the base's constraints.
ifneq ($(filter eco/eco.mk,$(MAKEFILE_LIST)),)
$(eval $(call handoff_top,scu_top_eco,$(BUILD)/scu_top_eco/final,$(BUILD)/scu_top_eco/eco/eco.odb,constraints/scu_top_eco.func.sdc,10))

.PHONY: handoff-top-eco
handoff-top-eco: $(HANDOFF)/scu_top_eco/files.sha256
pin-order: $(HANDOFF)/scu_top_eco/pin_order.rst
handoff: handoff-top-eco
endif
