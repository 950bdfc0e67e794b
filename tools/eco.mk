# ============================================================================
# eco.mk : functional ECO of a routed partition, one revision at a time
# ============================================================================

ifndef FLOW_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/flow.mk
endif
ifndef ECO_BUILD
include $(PROJECT_DIR)/eco/eco.mk
endif

ECO_DIR := $(BUILD)/eco

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
# Each revision names its level, the patched copy of the project that holds
# its RTL (made by eco/eco.mk), the flow folder of the routed design that it
# starts from, the target that builds that design, and its own folder beside
# the copy. A hand edit of the database, if a revision has one, runs ahead
# of the automatic patch. The second revision starts from the first one's
# result.
ECO_LEVEL_rev1      := l4lb_bank
ECO_TREE_rev1       := $(ECO_DIR)/rev1
ECO_TREE_READY_rev1 := eco-copy-rev1
ECO_START_rev1      := $(BUILD_FLOW)/l4lb_bank
ECO_AFTER_rev1      := $(BUILD)/l4lb_bank/final.def
ECO_OUT_rev1        := $(ECO_DIR)/rev1/l4lb_bank
ECO_EDIT_TCL_rev1   ?= $(wildcard eco/rev1_eviction/edit.tcl)
# Buffers on the start's nets would take more cells than the 2% allow, so
# timing repair only sizes and swaps this revision's cells
ECO_REPAIR_ARGS_rev1 := -skip_buffering

ECO_LEVEL_rev2      := l4lb_bank
ECO_TREE_rev2       := $(ECO_DIR)/rev2
ECO_TREE_READY_rev2 := eco-copy-rev2
ECO_START_rev2      := $(ECO_OUT_rev1)/flow
ECO_AFTER_rev2      := $(ECO_OUT_rev1)/final.def
ECO_OUT_rev2        := $(ECO_DIR)/rev2/l4lb_bank
ECO_EDIT_TCL_rev2   ?= $(wildcard eco/rev2_telemetry/edit.tcl)

# A trial on a scratch copy, from any routed flow folder
ECO_LEVEL_dev       ?= l4lb_bank
ECO_TREE_dev        ?= $(BUILD)/eco_dev/tree
ECO_START_dev       ?= $(BUILD_FLOW)/l4lb_bank
ECO_OUT_dev         ?= $(BUILD)/eco_dev/l4lb_bank

ECO_REVISIONS := rev1 rev2 dev

# At most this share of the start's standard cells may be added or moved
ECO_CELL_SHARE ?= 2.0

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Stage results of a flow folder, as the stock flow lays them out
eco_results = $(1)/results/asap7/$(2)/base
eco_reports = $(1)/reports/asap7/$(2)/base

# RTL folders of a level in a patched copy, read after rtl/common
ECO_RTL_FOLDERS_l4lb_bank := bank
ECO_RTL_FOLDERS_l4lb_pool := pool

# Fill of the flow's platform, every threshold
ECO_FILL_CELLS := $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
                    DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

ECO_SCAN_MAX := 1000

# Both revisions are changes in metal: the patch is mapped by synthesis
# onto the kinds of spare that are free, and no cell is added or moved
ECO_METAL_ONLY ?= 1
ECO_MAP_CMD    := bash $(TOOLS_DIR)/eco_map.sh

# 1: the ECO follows the router's netlist update, whose kept cells pair by
# name; 0: it takes the cones from the synthesized netlist alone
ECO_GUIDE ?= 1

ECO_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# The router's own repair moves cells along late paths and may change the
# clock tree: both stay as they are in an ECO
ECO_REPAIR_ARGS := -skip_cell_moves -skip_last_gasp

# New flops on one clock leaf, at most: more would move its arrival
ECO_LEAF_SINKS := 2

# Timing of the start and the revision
ECO_CORNERS := slow fast

# The bank's setup reserve (a set_max_delay of its layout constraints) is
# kept by the base alone: a revision is timed without it
ECO_DROP_RESERVE = awk -f $(FLOW_DIR)/common/drop_reserve.awk

# The stock flow's final report and GDS merge run in the revision's own flow
# folder, on the database that the ECO script leaves as 6_1_fill.odb.
# $(call eco_flow,OUT,LEVEL)
eco_flow = $(MAKE) -j1 --no-print-directory -C $(1)/flow -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$(2)/config.mk) \
             WORK_HOME=$(abspath $(1)/flow) \
             SDC_FILE=$(abspath $(1)/flow/flow.sdc) \
             FLOW_SDC=$(abspath $(1)/flow/flow.sdc) \
             $(PNR_FLOW_VARS)

# $(call eco_timing,LABEL,FLOW FOLDER,LEVEL,CORNER,OUT FILE,SDC)
eco_timing = TIMING_LABEL=$(1) TIMING_CORNER=$(4) TIMING_OUT=$(5) \
             TIMING_LIBS="$$$$libs $(foreach m,$(MACROS_$(3)),$(ASAP7)/lib/NLDM/$(m).lib)" \
             TIMING_DB=$(call eco_results,$(2),$(3))/6_final.odb \
             TIMING_SDC=$(6) \
             TIMING_SPEF=$(call eco_results,$(2),$(3))/6_final.spef \
             $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/eco_timing.tcl

# ----------------------------------------------------------------------------
# Rules of one revision
# ----------------------------------------------------------------------------
# $(call eco_rules,NAME,LEVEL,TREE,START,OUT,START TARGET)
define eco_rules
.PHONY: eco-$(1) eco-synth-$(1) eco-layout-$(1) eco-views-$(1) eco-timing-$(1) eco-equiv-$(1)

eco-$(1): eco-views-$(1) eco-timing-$(1) eco-equiv-$(1)

# Synthesis of the patched RTL, with the base's script and settings
eco-synth-$(1): $(5)/synth.v

$(5)/synth.v: $(FUNC_SDC_$(2)) $(PROJECT_DIR)/tools/synth.tcl $(ECO_TREE_READY_$(1)) FORCE
	rm -rf $(5)/synth
	mkdir -p $(5)/synth
	{ ls $(3)/rtl/common/l4lb_pkg.sv; ls $(3)/rtl/common/*.sv | grep -v /l4lb_pkg.sv | sort; \
	  ls $(foreach folder,$(ECO_RTL_FOLDERS_$(2)),$(3)/rtl/$(folder)/*.sv) | sort; } > $(5)/sources.txt
	SYNTH_TOP=$(2) \
	SYNTH_SOURCES="$$$$(cat $(5)/sources.txt)" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(2))" \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach m,$(MACROS_$(2)),$(ASAP7)/lib/NLDM/$(m).lib)" \
	SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(FUNC_SDC_$(2)) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT=$(5)/synth \
	$(SYNTH_CMD) > $(5)/synth/synth.log 2>&1 || (tail -20 $(5)/synth/synth.log; exit 1)
	cat $(5)/synth/counts.rpt
	cmp -s $(5)/synth/$(2).v $$@ || cp $(5)/synth/$(2).v $$@

# The new netlist laid on the start's cells by the router's own netlist
# update, so that kept logic has the start's cell names
$(5)/guided.v: $(5)/synth.v $(PROJECT_DIR)/tools/eco_guide.tcl $(6)
	GUIDE_THREADS=$(PNR_CORES) \
	GUIDE_LIBS="$(SS_LIBS) $(foreach m,$(MACROS_$(2)),$(ASAP7)/lib/NLDM/$(m).lib)" \
	GUIDE_START_DB=$(call eco_results,$(4),$(2))/6_final.odb \
	GUIDE_NETLIST=$(5)/synth.v GUIDE_OUT=$$@ \
	  $(PNR_SCRIPT_CMD) $(PROJECT_DIR)/tools/eco_guide.tcl > $(5)/guide.log 2>&1 || (tail -20 $(5)/guide.log; exit 1)
	grep -h 'ECO-00' $(5)/guide.log

# The ECO on the start's routed database, then the final report and GDS
eco-layout-$(1): $(5)/final.def

$(5)/final.def: $(5)/$(if $(filter 1,$(ECO_GUIDE)),guided,synth).v $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/eco_spares.tcl $(FLOW_DIR)/common/eco_spares_hold.tcl $(PROJECT_DIR)/tools/eco_map.sh $(PROJECT_DIR)/tools/eco.mk $(FLOW_DIR)/$(2)/config.mk $(FUNC_SDC_$(2)) $(call LAYOUT_SDC,$(2)) $(6)
	rm -rf $(5)/flow
	mkdir -p $(call eco_results,$(5)/flow,$(2)) $(call eco_reports,$(5)/flow,$(2)) $(5)/flow/logs/asap7/$(2)/base
	cp $(4)/outline.mk $(5)/flow/
	sed '/^ *set_case_analysis .*scan_en/d' $(FUNC_SDC_$(2)) $(call LAYOUT_SDC,$(2)) | $(ECO_DROP_RESERVE) > $(5)/flow/flow.sdc
	$(ECO_DROP_RESERVE) $(call eco_results,$(4),$(2))/6_final.sdc > $(call eco_results,$(5)/flow,$(2))/6_1_fill.sdc
	ECO_THREADS=$(PNR_CORES) \
	ECO_LIBS_SLOW="$(ABSTRACT_LIBS_slow) $(foreach m,$(MACROS_$(2)),$(ASAP7)/lib/NLDM/$(m).lib)" \
	ECO_LIBS_FAST="$(ABSTRACT_LIBS_fast) $(foreach m,$(MACROS_$(2)),$(ASAP7)/lib/NLDM/$(m).lib)" \
	ECO_SDC=$(call eco_results,$(5)/flow,$(2))/6_1_fill.sdc \
	ECO_RC=$(abspath $(FLOW_DIR))/common/parasitics.tcl PLATFORM_DIR=$(ASAP7) \
	ECO_SETUP_MARGIN=$(or $(ECO_SETUP_MARGIN_$(1)),$(call config_setting,$(2),SETUP_SLACK_MARGIN)) \
	ECO_HOLD_MARGIN=$(call config_setting,$(2),HOLD_SLACK_MARGIN) ECO_DONT_USE="$(ECO_DONT_USE)" \
	ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) \
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS) $(ECO_REPAIR_ARGS_$(1))" ECO_EDIT_TCL=$(ECO_EDIT_TCL_$(1)) \
	ECO_START_DB=$(call eco_results,$(4),$(2))/6_final.odb \
	ECO_NETLIST=$(5)/$(if $(filter 1,$(ECO_GUIDE)),guided,synth).v ECO_PAIR_BY_NAME=$(ECO_GUIDE) \
	ECO_PREFIX=eco_$(1)_ \
	ECO_CELL_SHARE=$(ECO_CELL_SHARE) \
	ECO_METAL_ONLY=$(ECO_METAL_ONLY) ECO_MAP_CMD="$(ECO_MAP_CMD)" ECO_MAP_LIBS="$(ABSTRACT_LIBS_slow)" \
	ECO_FLOW_DIR=$(abspath $(FLOW_DIR))/common \
	ECO_SPARE_FLOPS=$(5)/spare_flops.txt ECO_SPARE_FLOPS_START=$(4)/../spare_flops.txt \
	ECO_SCAN_MAX=$(ECO_SCAN_MAX) \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_REPORT=$(5)/eco.rpt \
	ECO_EXCEPT=$(5)/frozen_except.toml \
	ECO_SCAN_REPORT=$(call eco_reports,$(5)/flow,$(2))/scan_chains.rpt \
	ECO_DRC_REPORT=$(call eco_reports,$(5)/flow,$(2))/eco_route_drc.rpt \
	ECO_OUT_DB=$(call eco_results,$(5)/flow,$(2))/6_1_fill.odb \
	FASTROUTE_TCL=$(ASAP7)/fastroute.tcl \
	MIN_ROUTING_LAYER=$(call config_setting,$(2),MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config_setting,$(2),MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=M4 \
	  $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/eco.tcl > $(5)/eco.log 2>&1 || (tail -30 $(5)/eco.log; exit 1)
	$(call eco_flow,$(5),$(2)) do-6_report do-gds > $(5)/final_run.log 2>&1 || (tail -30 $(5)/final_run.log; exit 1)
	cp $(call eco_results,$(5)/flow,$(2))/6_1_fill.sdc $(call eco_results,$(5)/flow,$(2))/6_final.sdc
	for kind in odb v gds def; do cp $(call eco_results,$(5)/flow,$(2))/6_final.$$$$kind $(5)/final.$$$$kind.new || exit 1; done
	for kind in odb v gds; do mv $(5)/final.$$$$kind.new $(5)/final.$$$$kind; done
	mv $(5)/final.def.new $$@
	cat $(5)/eco.rpt

# Views at each corner, one session a corner, as for the base
eco-views-$(1): $(5)/$(2).lef

$(5)/$(2).lef: $(5)/final.def $(FLOW_DIR)/common/abstract.tcl $(FLOW_DIR)/common/parasitics.tcl
	sed '/^ *set_driving_cell/d' $(5)/flow/flow.sdc > $(5)/flow/abstract.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  case $$$$corner in slow) libs="$(ABSTRACT_LIBS_slow)";; fast) libs="$(ABSTRACT_LIBS_fast)";; typical) libs="$(ABSTRACT_LIBS_typical)";; esac; \
	  ABSTRACT_LIBS="$$$$libs $(foreach m,$(MACROS_$(2)),$(ASAP7)/lib/NLDM/$(m).lib)" \
	  ABSTRACT_DB=$(call eco_results,$(5)/flow,$(2))/6_final.odb ABSTRACT_SPEF=$(call eco_results,$(5)/flow,$(2))/6_final.spef \
	  ABSTRACT_SDC=$(5)/flow/abstract.sdc PLATFORM_DIR=$(ASAP7) \
	  ABSTRACT_RC=$(abspath $(FLOW_DIR))/common/parasitics.tcl ABSTRACT_LIB=$(5)/$(2)_$$$$corner.lib \
	  ABSTRACT_LEF=$$$$(test $$$$corner = slow && echo $(5)/$(2).lef.new) \
	    $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/abstract.tcl > $(5)/flow/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(5)/flow/abstract_$$$$corner.log; exit 1; }; \
	done
	mv $(5)/$(2).lef.new $$@

# Setup and hold of the start and of the revision at SS and FF, each corner
# in a session of its own. The driving cells lose their library, which names
# the slow corner's.
eco-timing-$(1): $(5)/final.def $(FLOW_DIR)/common/eco_timing.tcl
	printf '%-8s %-6s %10s %12s %10s %12s\n' design corner setup_wns setup_tns hold_wns hold_tns > $(5)/timing.rpt
	$(ECO_DROP_RESERVE) $(call eco_results,$(4),$(2))/6_final.sdc | sed 's/ -library [^ ]*//' > $(5)/flow/timing_start.sdc
	sed 's/ -library [^ ]*//' $(call eco_results,$(5)/flow,$(2))/6_final.sdc > $(5)/flow/timing_eco.sdc
	for corner in $(ECO_CORNERS); do \
	  case $$$$corner in slow) libs="$(ABSTRACT_LIBS_slow)";; fast) libs="$(ABSTRACT_LIBS_fast)";; esac; \
	  $(call eco_timing,start,$(4),$(2),$$$$corner,$(5)/timing.rpt,$(5)/flow/timing_start.sdc) > $(5)/flow/timing_start_$$$$corner.log 2>&1 || exit 1; \
	  $(call eco_timing,$(1),$(5)/flow,$(2),$$$$corner,$(5)/timing.rpt,$(5)/flow/timing_eco.sdc) > $(5)/flow/timing_eco_$$$$corner.log 2>&1 || exit 1; \
	done
	cat $(5)/timing.rpt

# The routed netlist against the patched RTL, in functional mode
eco-equiv-$(1): $(5)/final.def
	EQUIV_TOP=$(2) EQUIV_SOURCES="$$$$(cat $(5)/sources.txt)" EQUIV_NETLIST=$(5)/final.v \
	EQUIV_LIBS="$(call EQUIV_LIBS,$(2))" EQUIV_HINTS=$(5)/synth/stages \
	EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE_PORTS="scan_out" EQUIV_DIR=$(5)/equiv \
	EQUIV_RENAME=$(5)/spare_flops.txt \
	  $(EQUIV_CMD)
endef
$(foreach rev,$(ECO_REVISIONS),$(eval $(call eco_rules,$(rev),$(ECO_LEVEL_$(rev)),$(ECO_TREE_$(rev)),$(ECO_START_$(rev)),$(ECO_OUT_$(rev)),$(ECO_AFTER_$(rev)))))

# ----------------------------------------------------------------------------
# Top of a revision
# ----------------------------------------------------------------------------
# The top's routed database stays the base's, since the revision's bank has
# the same pins. Its GDS is merged again, with the revision's bank and the
# base's pool, by the stock flow in a folder of the revision's own. The top's
# settings find the partitions two folders above that one, so the
# revision's folder links the base's pool.
# $(call eco_top_rules,NAME)
define eco_top_rules
.PHONY: eco-top-$(1)
eco-top-$(1): $(ECO_DIR)/$(1)/l4lb_top/final.gds

$(ECO_DIR)/$(1)/l4lb_top/final.gds: $(ECO_OUT_$(1))/final.def $(ECO_OUT_$(1))/l4lb_bank.lef $(BUILD)/l4lb_top/final.gds $(BUILD)/l4lb_pool/final.gds
	rm -rf $(ECO_DIR)/$(1)/l4lb_top/flow
	mkdir -p $(call eco_results,$(ECO_DIR)/$(1)/l4lb_top/flow,l4lb_top) $(call eco_reports,$(ECO_DIR)/$(1)/l4lb_top/flow,l4lb_top) \
	  $(ECO_DIR)/$(1)/l4lb_top/flow/logs/asap7/l4lb_top/base
	cp $(BUILD_FLOW)/l4lb_top/outline.mk $(BUILD_FLOW)/l4lb_top/flow.sdc $(ECO_DIR)/$(1)/l4lb_top/flow/
	cp $(call eco_results,$(BUILD_FLOW)/l4lb_top,l4lb_top)/6_final.def $(call eco_results,$(ECO_DIR)/$(1)/l4lb_top/flow,l4lb_top)/
	ln -sfn ../../l4lb_pool $(ECO_DIR)/$(1)/l4lb_pool
	$(call eco_flow,$(ECO_DIR)/$(1)/l4lb_top,l4lb_top) do-gds > $(ECO_DIR)/$(1)/l4lb_top/gds_run.log 2>&1 || (tail -30 $(ECO_DIR)/$(1)/l4lb_top/gds_run.log; exit 1)
	cp $(call eco_results,$(ECO_DIR)/$(1)/l4lb_top/flow,l4lb_top)/6_final.gds $$@

# The top's Liberty at each corner, timed through the revision's bank, one
# session a corner as for the base. The top's LEF stays the base's.
.PHONY: eco-top-views-$(1)
eco-top-views-$(1): $(ECO_DIR)/$(1)/l4lb_top/l4lb_top_slow.lib

$(ECO_DIR)/$(1)/l4lb_top/l4lb_top_slow.lib: $(ECO_DIR)/$(1)/l4lb_top/final.gds $(ECO_OUT_$(1))/l4lb_bank.lef $(BUILD)/l4lb_top/final.def $(BUILD)/l4lb_pool/l4lb_pool.lef \
                                            $(FLOW_DIR)/common/abstract.tcl $(FLOW_DIR)/common/parasitics.tcl
	sed '/^ *set_driving_cell/d' $(ECO_DIR)/$(1)/l4lb_top/flow/flow.sdc > $(ECO_DIR)/$(1)/l4lb_top/flow/abstract.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  case $$$$corner in slow) libs="$(ABSTRACT_LIBS_slow)";; fast) libs="$(ABSTRACT_LIBS_fast)";; typical) libs="$(ABSTRACT_LIBS_typical)";; esac; \
	  ABSTRACT_LIBS="$$$$libs $(ECO_OUT_$(1))/l4lb_bank_$$$$corner.lib $(BUILD)/l4lb_pool/l4lb_pool_$$$$corner.lib" \
	  ABSTRACT_DB=$(call eco_results,$(BUILD_FLOW)/l4lb_top,l4lb_top)/6_final.odb \
	  ABSTRACT_SPEF=$(call eco_results,$(BUILD_FLOW)/l4lb_top,l4lb_top)/6_final.spef \
	  ABSTRACT_SDC=$(ECO_DIR)/$(1)/l4lb_top/flow/abstract.sdc PLATFORM_DIR=$(ASAP7) \
	  ABSTRACT_RC=$(abspath $(FLOW_DIR))/common/parasitics.tcl ABSTRACT_LIB=$(ECO_DIR)/$(1)/l4lb_top/l4lb_top_$$$$corner.lib.new \
	    $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/abstract.tcl > $(ECO_DIR)/$(1)/l4lb_top/flow/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/$(1)/l4lb_top/flow/abstract_$$$$corner.log; exit 1; }; \
	done
	for corner in $(ABSTRACT_CORNERS); do mv $(ECO_DIR)/$(1)/l4lb_top/l4lb_top_$$$$corner.lib.new $(ECO_DIR)/$(1)/l4lb_top/l4lb_top_$$$$corner.lib; done
endef
$(foreach rev,rev1 rev2,$(eval $(call eco_top_rules,$(rev))))
