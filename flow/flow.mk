# ============================================================================
# flow.mk : synthesis and layout targets for each level
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
PROJECT_DIR := $(if $(PROJECT_DIR),$(PROJECT_DIR),.)

ifndef SYNTH_CMD
include $(PROJECT_DIR)/tools/tools.mk
endif

# A failed step leaves no output behind that a later call could take as done
.DELETE_ON_ERROR:

BUILD       := $(PROJECT_DIR)/build
BUILD_FLOW  := $(BUILD)/flow
ASAP7       := $(FLOW_HOME)/platforms/asap7
LEVELS      := l4lb_bank l4lb_pool l4lb_top
PARTITIONS  := l4lb_bank l4lb_pool

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Paths count from the project's root, where make runs
RTL_COMMON := rtl/common/l4lb_pkg.sv \
              $(filter-out rtl/common/l4lb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

RTL_l4lb_bank := $(RTL_COMMON) $(sort $(wildcard rtl/bank/*.sv))
RTL_l4lb_pool := $(RTL_COMMON) $(sort $(wildcard rtl/pool/*.sv))
RTL_l4lb_top  := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv rtl/bank/*.sv rtl/pool/*.sv))

BLACKBOXES_l4lb_top := l4lb_bank l4lb_pool

# Functional constraints of each level
$(foreach level,$(LEVELS),$(eval FUNC_SDC_$(level) ?= constraints/$(level).func.sdc))

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# One threshold after another at each corner. Synthesis and placement read
# SS, the partition views are written at SS, FF and TT.
FLOW_VT      := LVT RVT SLVT
corner_libs   = $(foreach vt,$(FLOW_VT), \
                  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS      := $(call corner_libs,SS)
CELL_LEFS    := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MACROS_l4lb_bank := fakeram_256x128
MACROS_l4lb_pool := fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACROS_l4lb_top  :=

# Placed partitions as seen by the top and by sign-off
ABSTRACT_CORNERS := slow fast typical
ABSTRACT_LIBS_slow    = $(call corner_libs,SS)
ABSTRACT_LIBS_fast    = $(call corner_libs,FF)
ABSTRACT_LIBS_typical = $(call corner_libs,TT)

BLOCKS_l4lb_top      = $(PARTITIONS)
BLOCK_LEFS_l4lb_top  = $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
BLOCK_VIEWS_l4lb_top = $(BLOCK_LEFS_l4lb_top) \
                       $(foreach p,$(PARTITIONS),$(foreach c,$(ABSTRACT_CORNERS),$(BUILD)/$(p)/$(p)_$(c).lib))

LEVEL_LEFS = $(CELL_LEFS) $(foreach m,$(MACROS_$(1)),$(ASAP7)/lef/$(m).lef) $(abspath $(BLOCK_LEFS_$(1)))

# ----------------------------------------------------------------------------
# Functional revisions
# ----------------------------------------------------------------------------
# REV=rev1 or REV=rev2 points sign-off, hand-off and the own checks at a
# revision, whose ECO layout stands beside its patched copy in build/eco/REV.
# A revision changes the bank's layout alone. The top keeps the base's routed
# database and gets a GDS, Liberty and sign-off run of its own, and the pool
# is the base's.
REV          ?=
REV_DIR       = $(BUILD)/eco/$(REV)
REV_LEVELS   := l4lb_bank l4lb_top
REV_LAYOUTS  := l4lb_bank

# $(call rev_name,LEVEL): sign-off configuration and run name
rev_name   = $(1)$(if $(and $(REV),$(filter $(1),$(REV_LEVELS))),.$(REV))
# $(call rev_dir,LEVEL): folder of the GDS and Liberty
rev_dir    = $(if $(and $(REV),$(filter $(1),$(REV_LEVELS))),$(REV_DIR),$(BUILD))/$(1)
# $(call rev_layout,LEVEL): folder of the routed database, netlists and LEF
rev_layout = $(if $(and $(REV),$(filter $(1),$(REV_LAYOUTS))),$(REV_DIR),$(BUILD))/$(1)
# $(call rev_flow,LEVEL): flow folder of that database, with its reports
rev_flow   = $(if $(and $(REV),$(filter $(1),$(REV_LAYOUTS))),$(REV_DIR)/$(1)/flow,$(BUILD_FLOW)/$(1))

# Flops without a scan twin, latches and the platform's weak cells
SYNTH_DONT_USE := DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs or its settings change, not
# their dates, because the checkout is laid anew while build/ is kept. Each
# stage has a stamp holding one SHA-1 over its input files and settings. The
# stamp is worked out on every call but rewritten only when the sum changes,
# and the stage's output depends on the stamp alone.
#   $(call stamp_rule,STAMP,FILES,SETTINGS)
# FILES may name outputs of earlier stages, which are then made first.
STAMPS = $(BUILD_FLOW)/$(1)/stamps

define stamp_rule
$(1): $(2) FORCE
	$$(shell mkdir -p $$(@D))$$(file >$$@.settings,$(3))
	@sha1sum $(2) $$@.settings > $$@.inputs
	@sha1sum < $$@.inputs > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$$(notdir $$@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The netlist is kept at build/<level>/synth.v for sign-off and later stages
SYNTH_SETTINGS = $(SYNTH_CMD) $(SS_LIBS) $(CELL_LEFS) $(SYNTH_DONT_USE) \
                 $(BLACKBOXES_$(1)) $(MACROS_$(1))

define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v

$(eval $(call stamp_rule,$(call STAMPS,$(1))/synth.sha1,$(RTL_$(1)) $(FUNC_SDC_$(1)) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk,$(call SYNTH_SETTINGS,$(1))))

$(BUILD)/$(1)/synth.v: $(call STAMPS,$(1))/synth.sha1
	rm -rf $(BUILD_FLOW)/$(1)/synth
	mkdir -p $(BUILD_FLOW)/$(1)/synth $(BUILD)/$(1)
	SYNTH_TOP=$(1) \
	SYNTH_SOURCES="$(RTL_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_LIBS="$(SS_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach m,$(MACROS_$(1)),$(ASAP7)/lib/NLDM/$(m).lib)" \
	SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(FUNC_SDC_$(1)) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT=$(BUILD_FLOW)/$(1)/synth \
	$(SYNTH_CMD) > $(BUILD_FLOW)/$(1)/synth/synth.log 2>&1 || (tail -20 $(BUILD_FLOW)/$(1)/synth/synth.log; exit 1)
	cat $(BUILD_FLOW)/$(1)/synth/counts.rpt
	cp $(BUILD_FLOW)/$(1)/synth/$(1).v $$@
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Partition outlines
# ----------------------------------------------------------------------------
config_setting = $(shell sed -n 's/^export $(2) *= *//p' $(FLOW_DIR)/$(1)/config.mk)

define outline_rules
$(eval $(call stamp_rule,$(call STAMPS,$(1))/outline.sha1,$(BUILD)/$(1)/synth.v $(FLOW_DIR)/common/outline.tcl $(FLOW_DIR)/$(1)/config.mk,$(PNR_SCRIPT_CMD) $(call LEVEL_LEFS,$(1))))

$(BUILD_FLOW)/$(1)/outline.mk: $(call STAMPS,$(1))/outline.sha1
	OUTLINE_LEFS="$(call LEVEL_LEFS,$(1))" \
	OUTLINE_NETLIST=$(BUILD)/$(1)/synth.v \
	OUTLINE_TOP=$(1) \
	OUTLINE_UTILIZATION=$(call config_setting,$(1),PARTITION_UTILIZATION) \
	OUTLINE_CORE_HEIGHT=$(call config_setting,$(1),PARTITION_CORE_HEIGHT) \
	OUTLINE_MARGIN=$(call config_setting,$(1),PARTITION_MARGIN) \
	OUTLINE_FILE=$$@ \
	$(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/outline.tcl > $(BUILD_FLOW)/$(1)/outline.log 2>&1 || (tail $(BUILD_FLOW)/$(1)/outline.log; exit 1)
	cat $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call outline_rules,$(level))))

# The top's outline follows from the partitions' outlines
TOP_ROW := l4lb_bank l4lb_bank l4lb_pool l4lb_bank l4lb_bank

$(eval $(call stamp_rule,$(call STAMPS,l4lb_top)/outline.sha1,$(foreach p,$(PARTITIONS),$(BUILD_FLOW)/$(p)/outline.mk) $(FLOW_DIR)/common/outline_top.tcl $(FLOW_DIR)/l4lb_top/config.mk,$(PNR_SCRIPT_CMD) $(TOP_ROW)))

$(BUILD_FLOW)/l4lb_top/outline.mk: $(call STAMPS,l4lb_top)/outline.sha1
	OUTLINE_ROW="$(foreach p,$(TOP_ROW),$(BUILD_FLOW)/$(p)/outline.mk)" \
	OUTLINE_CHANNEL=$(call config_setting,l4lb_top,TOP_CHANNEL) \
	OUTLINE_SPINE=$(call config_setting,l4lb_top,TOP_SPINE) \
	OUTLINE_NORTH=$(call config_setting,l4lb_top,TOP_NORTH_MARGIN) \
	OUTLINE_ASPECT=$(call config_setting,l4lb_top,TOP_ASPECT) \
	OUTLINE_FILE=$@ \
	$(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/outline_top.tcl > $(BUILD_FLOW)/l4lb_top/outline.log 2>&1 || (tail $(BUILD_FLOW)/l4lb_top/outline.log; exit 1)
	cat $@

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The stock flow takes the synthesized netlist as its own synthesis result.
# Its first database is removed before each run, so that every step runs
# again with the current netlist and settings. It always runs one step at a
# time: in parallel, the floorplan's constraint copy is wanted before the
# step that writes it exists.
ORFS = $(MAKE) -j1 --no-print-directory -C $(BUILD_FLOW)/$(1) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$(1)/config.mk) \
         WORK_HOME=$(abspath $(BUILD_FLOW)/$(1)) \
         SDC_FILE=$(abspath $(call FLOW_SDC,$(1))) \
         FLOW_SDC=$(abspath $(call FLOW_SDC,$(1))) \
         $(PNR_FLOW_VARS)
RESULTS = $(BUILD_FLOW)/$(1)/results/asap7/$(1)/base

# The layout reads the functional constraints with scan_en left free, so
# that the scan enable gets a buffer tree and the shift paths get hold
# repair. Sign-off holds scan_en in each mode by case analysis.
# A level's own flow/<level>/layout.sdc follows with exceptions that only
# the free scan_en needs.
FLOW_SDC       = $(BUILD_FLOW)/$(1)/flow.sdc
LAYOUT_SDC     = $(wildcard $(FLOW_DIR)/$(1)/spare_reserve.sdc $(FLOW_DIR)/$(1)/layout.sdc)
write_flow_sdc = mkdir -p $(BUILD_FLOW)/$(1) && sed '/^ *set_case_analysis .*scan_en/d' $(FUNC_SDC_$(1)) $(call LAYOUT_SDC,$(1)) > $(call FLOW_SDC,$(1))
REPORTS = $(BUILD_FLOW)/$(1)/reports/asap7/$(1)/base
ORFS_NETLIST = -o $(abspath $(call RESULTS,$(1)))/1_2_yosys.v -o $(abspath $(call RESULTS,$(1)))/1_2_yosys.sdc

# A level's own scripts stand beside its config.mk
LEVEL_SCRIPTS = $(sort $(wildcard $(FLOW_DIR)/$(1)/*.tcl))

PLACE_SCRIPTS = pin_place scan_swap macro_place partition_place pdn_partition spares global_place_post \
                scan_stitch placed_report write_def image
PLACE_INPUTS  = $(BUILD)/$(1)/synth.v $(FUNC_SDC_$(1)) $(call LAYOUT_SDC,$(1)) $(BUILD_FLOW)/$(1)/outline.mk \
                $(FLOW_DIR)/$(1)/config.mk $(foreach s,$(PLACE_SCRIPTS),$(FLOW_DIR)/common/$(s).tcl) $(call LEVEL_SCRIPTS,$(1)) \
                $(PROJECT_DIR)/tools/tools.mk $(BLOCK_VIEWS_$(1))

define layout_rules
.PHONY: floorplan-$(1) place-$(1) image-$(1) abstract-$(1) clean-layout-$(1)

$(call RESULTS,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth.v
	mkdir -p $(call RESULTS,$(1))
	cp $(BUILD)/$(1)/synth.v $$@
	$(call write_flow_sdc,$(1))
	cp $(call FLOW_SDC,$(1)) $(call RESULTS,$(1))/1_2_yosys.sdc

floorplan-$(1): $(call RESULTS,$(1))/1_2_yosys.v $(BUILD_FLOW)/$(1)/outline.mk
	rm -f $(call RESULTS,$(1))/1_synth.odb
	$(call ORFS,$(1)) $(ORFS_NETLIST) floorplan

# Placement, with the placed DEF at build/<level>/placed.def and a picture
$(eval $(call stamp_rule,$(call STAMPS,$(1))/place.sha1,$(PLACE_INPUTS),$(PNR_FLOW_VARS) $(FLOW_HOME) $(IMAGE_CMD)))

place-$(1): $(BUILD)/$(1)/placed.def

$(BUILD)/$(1)/placed.def: $(call STAMPS,$(1))/place.sha1
	mkdir -p $(call RESULTS,$(1)) $(BUILD)/$(1)
	cp $(BUILD)/$(1)/synth.v $(call RESULTS,$(1))/1_2_yosys.v
	$(call write_flow_sdc,$(1))
	cp $(call FLOW_SDC,$(1)) $(call RESULTS,$(1))/1_2_yosys.sdc
	rm -f $(call RESULTS,$(1))/1_synth.odb
	$(call ORFS,$(1)) $(ORFS_NETLIST) place > $(BUILD_FLOW)/$(1)/place_run.log 2>&1 || (tail -30 $(BUILD_FLOW)/$(1)/place_run.log; exit 1)
	cd $(call RESULTS,$(1)) && $(PNR_SCRIPT_CMD) $(abspath $(FLOW_DIR))/common/write_def.tcl > write_def.log 2>&1
	cd $(call RESULTS,$(1)) && LEVEL_LEFS="$(call LEVEL_LEFS,$(1))" IMAGE_DEF=3_place.def IMAGE_FILE=3_place.png IMAGE_SIZE=2000 \
	  $(IMAGE_CMD) $(abspath $(FLOW_DIR))/common/image.tcl > image.log 2>&1
	sed -n "/^Startpoint/q;p" $(call REPORTS,$(1))/3_placed_timing.rpt
	cp $(call RESULTS,$(1))/3_place.def $$@

image-$(1): $(BUILD)/$(1)/placed.def

clean-layout-$(1):
	rm -rf $(BUILD_FLOW)/$(1)/results $(BUILD_FLOW)/$(1)/logs $(BUILD_FLOW)/$(1)/reports \
	       $(BUILD_FLOW)/$(1)/objects $(call STAMPS,$(1))/place.sha1 $(BUILD)/$(1)/placed.def
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# From the placed database through the clock tree, global and detailed
# routing, filler cells and the final report. Every step runs again when the
# stage's stamp changes. The routed database, its DEF (written before
# extraction) and netlist are kept at build/<level>/final.*.
ROUTE_SCRIPTS = parasitics cts_macro_clocks cts_repair tree_walk scan_restitch grt_timing route_timing report_stage route_report \
                repair_helpers final_timing image
ROUTE_INPUTS  = $(BUILD)/$(1)/placed.def $(FLOW_DIR)/$(1)/config.mk $(PROJECT_DIR)/tools/tools.mk $(call LAYOUT_SDC,$(1)) $(call LEVEL_SCRIPTS,$(1)) \
                $(foreach s,$(ROUTE_SCRIPTS),$(FLOW_DIR)/common/$(s).tcl) $(BLOCK_VIEWS_$(1)) \
                $(wildcard $(FLOW_DIR)/$(1)/revision_nets.txt)

define route_rules
.PHONY: route-$(1) gds-$(1)

$(eval $(call stamp_rule,$(call STAMPS,$(1))/route.sha1,$(ROUTE_INPUTS),$(PNR_FLOW_VARS) $(FLOW_HOME)))

route-$(1): $(BUILD)/$(1)/final.def

$(BUILD)/$(1)/final.def: $(call STAMPS,$(1))/route.sha1
	rm -f $(call RESULTS,$(1))/4_* $(call RESULTS,$(1))/5_* $(call RESULTS,$(1))/6_* $(call RESULTS,$(1))/route.guide
	rm -f $(BUILD)/$(1)/final.gds
	$(call write_flow_sdc,$(1))
	$(call ORFS,$(1)) do-cts do-route do-finish > $(BUILD_FLOW)/$(1)/route_run.log 2>&1 || (tail -30 $(BUILD_FLOW)/$(1)/route_run.log; exit 1)
	test -f $(call RESULTS,$(1))/6_final.odb
	for stage in 4_cts 5_1_grt 6_final; do echo "== $$$$stage"; sed -n "/^Startpoint/q;p" $(call REPORTS,$(1))/$$$${stage}_timing.rpt; done
	cp $(call RESULTS,$(1))/6_final.odb $(BUILD)/$(1)/final.odb
	cp $(call RESULTS,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $(call RESULTS,$(1))/6_final.def $$@

# Stream out, with the cells', memories' and partitions' layouts merged in
gds-$(1): $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(foreach p,$(BLOCKS_$(1)),$(BUILD)/$(p)/final.gds)
	rm -f $(call RESULTS,$(1))/6_final.gds $(call RESULTS,$(1))/6_1_merged.gds
	$(call ORFS,$(1)) do-gds > $(BUILD_FLOW)/$(1)/gds_run.log 2>&1 || (tail -30 $(BUILD_FLOW)/$(1)/gds_run.log; exit 1)
	cd $(call RESULTS,$(1)) && LEVEL_LEFS="$(call LEVEL_LEFS,$(1))" IMAGE_DEF=6_final.def IMAGE_FILE=6_final.png IMAGE_SIZE=2000 \
	  $(IMAGE_CMD) $(abspath $(FLOW_DIR))/common/image.tcl > image_final.log 2>&1
	cd $(call RESULTS,$(1)) && LEVEL_LEFS="$(call LEVEL_LEFS,$(1))" IMAGE_DEF=6_final.def IMAGE_FILE=6_final_spares.png IMAGE_SIZE=2000 IMAGE_ONLY='spare_*' \
	  $(IMAGE_CMD) $(abspath $(FLOW_DIR))/common/image.tcl > image_spares.log 2>&1
	cp $(call RESULTS,$(1))/6_final.gds $$@
endef
$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# LEF and Liberty at each corner of a routed level, in build/<level>/,
# timed with its extracted parasitics and propagated clock. Each corner has a
# session of its own, since a view written with several corners loaded mixes
# them. The SDC loses its driving cells, which the view would otherwise count
# into every arc. The top is timed through its partitions' views of the
# same corner.
define view_rules
.PHONY: views-$(1) abstract-$(1)

$(eval $(call stamp_rule,$(call STAMPS,$(1))/views.sha1,$(BUILD)/$(1)/final.def $(FUNC_SDC_$(1)) $(call LAYOUT_SDC,$(1)) $(FLOW_DIR)/common/abstract.tcl $(FLOW_DIR)/common/parasitics.tcl $(BLOCK_VIEWS_$(1)),$(PNR_SCRIPT_CMD) $(foreach c,$(ABSTRACT_CORNERS),$(ABSTRACT_LIBS_$(c))) $(MACROS_$(1))))

views-$(1): $(BUILD)/$(1)/$(1).lef
abstract-$(1): views-$(1)

$(BUILD)/$(1)/$(1).lef: $(call STAMPS,$(1))/views.sha1
	$(call write_flow_sdc,$(1))
	sed '/^ *set_driving_cell/d' $(call FLOW_SDC,$(1)) > $(BUILD_FLOW)/$(1)/abstract.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  case $$$$corner in slow) libs="$(ABSTRACT_LIBS_slow)";; fast) libs="$(ABSTRACT_LIBS_fast)";; typical) libs="$(ABSTRACT_LIBS_typical)";; esac; \
	  ABSTRACT_LIBS="$$$$libs $(foreach m,$(MACROS_$(1)),$(ASAP7)/lib/NLDM/$(m).lib) $(foreach p,$(BLOCKS_$(1)),$(BUILD)/$(p)/$(p)_$$$$corner.lib)" \
	  ABSTRACT_DB=$(call RESULTS,$(1))/6_final.odb ABSTRACT_SPEF=$(call RESULTS,$(1))/6_final.spef \
	  ABSTRACT_SDC=$(BUILD_FLOW)/$(1)/abstract.sdc PLATFORM_DIR=$(ASAP7) \
	  ABSTRACT_RC=$(abspath $(FLOW_DIR))/common/parasitics.tcl ABSTRACT_LIB=$(BUILD)/$(1)/$(1)_$$$$corner.lib \
	  ABSTRACT_LEF=$$$$(test $$$$corner = slow && echo $(BUILD)/$(1)/$(1).lef.new) \
	    $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/abstract.tcl > $(BUILD_FLOW)/$(1)/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(BUILD_FLOW)/$(1)/abstract_$$$$corner.log; exit 1; }; \
	done
	grep -h -A6 "max_clock_tree_path" $(BUILD)/$(1)/$(1)_slow.lib | grep -m1 values
	mv $(BUILD)/$(1)/$(1).lef.new $$@

$(foreach c,$(ABSTRACT_CORNERS),$(BUILD)/$(1)/$(1)_$(c).lib): $(BUILD)/$(1)/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# What chip integration takes of each level, in build/handoff/<level>/: GDS,
# LEF, Liberty at each corner, the routed netlist, its parasitics and the
# constraints of both modes. A revision's go to build/handoff/REV/<level>/
# with the routed databases, and its manifest names the source of each file,
# so that the files that the revision shares with the base can be told apart.
# Each level's spare cells are listed from its routed DEF in spares.txt, and
# a revision's manifest names the masks of the bank that the revision
# changes, from the comparison of its GDS with the base's (mask-diff, in
# checks.mk), which runs before the hand-off of each revision.
HANDOFF = $(BUILD)/handoff$(if $(REV),/$(REV))

handoff_files = $(call rev_dir,$(1))/final.gds $(call rev_layout,$(1))/final.v $(call rev_layout,$(1))/$(1).lef \
                $(foreach c,$(ABSTRACT_CORNERS),$(call rev_dir,$(1))/$(1)_$(c).lib) \
                $(call rev_flow,$(1))/results/asap7/$(1)/base/6_final.spef \
                constraints/$(1).func.sdc constraints/$(1).shift.sdc \
                $(if $(REV),$(call rev_layout,$(1))/final.odb)

define HANDOFF_MANIFEST
# Hand-off of revision $(REV): each file and the file that it was copied from.
# Files from $(patsubst ./%,%,$(REV_DIR))/ are the revision's own. The others
# are the base's, which the revision leaves as they are: the whole pool, and
# the top's routed database, netlist, parasitics and LEF, since the
# revision's bank keeps the base's pins and outline. The top's GDS and
# Liberty hold the revision's bank. Each level's spares.txt lists its spare
# cells from its routed DEF. The masks of the bank that the revision
# changes, each a layer of the GDS with its name and class (metal for M1 to
# M9 and V0 to V9, base for the others), follow; every other layer of the
# bank is the base's.
endef

.PHONY: handoff
handoff: $(if $(REV),mask-diff,gds-all $(addprefix views-,$(LEVELS)))
	$(if $(REV),$(shell mkdir -p $(HANDOFF))$(file >$(HANDOFF)/manifest.txt,$(HANDOFF_MANIFEST)))
	test -z "$(REV)" || grep -q '^PASS' $(MASK_DIFF)
	test -z "$(REV)" || { echo "# Masks of l4lb_bank that differ from the base's, from $(patsubst ./%,%,$(MASK_DIFF)):"; \
	  sed -n 's/^\([0-9]*\/[0-9]*\)  *\(.*[^ ]\)  *\(metal\|base\)  .*  \(differs.*\)$$/#   \1 \2, \3: \4/p' $(MASK_DIFF); \
	  grep -q '  differs' $(MASK_DIFF) || echo "#   none"; } >> $(HANDOFF)/manifest.txt
	for level in $(LEVELS); do rm -rf $(HANDOFF)/$$level; mkdir -p $(HANDOFF)/$$level; done
	for entry in $(foreach level,$(LEVELS),$(level):$(call rev_layout,$(level))/final.def); do \
	  level=$${entry%%:*}; def=$${entry#*:}; \
	  python3 scripts/spare_cells.py --level $$level --source $${def#./} $$def > $(HANDOFF)/$$level/spares.txt || exit 1; \
	  $(if $(REV),printf '%-34s %s\n' $$level/spares.txt "spare cells of $${def#./}" >> $(HANDOFF)/manifest.txt;) \
	done
	for entry in $(foreach level,$(LEVELS),$(addprefix $(level):,$(call handoff_files,$(level)))); do \
	  level=$${entry%%:*}; source=$${entry#*:}; name=$$(basename $$source); \
	  test $$name != 6_final.spef || name=final.spef; \
	  cp $$source $(HANDOFF)/$$level/$$name || exit 1; \
	  $(if $(REV),printf '%-34s %s\n' $$level/$$name $${source#./} >> $(HANDOFF)/manifest.txt;) \
	done
	ls -l $(HANDOFF)/*

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The whole sign-off of one level on its routed layout and GDS, one run at a
# time. The top's levels check reads the partitions' own runs. A revision's
# run takes the revision's GDS as made, since its ECO rules stand outside
# this file, and its log stands beside that GDS.
SIGNOFF_CMD   ?= signoff
SIGNOFF_FLAGS ?=
SIGNOFF_OUT    = $(BUILD)/signoff/$(call rev_name,$(1)).full
SIGNOFF_LOG    = $(if $(REV),$(call rev_dir,$(1)),$(BUILD_FLOW)/$(1))/signoff_full.log
SIGNOFF_INPUTS = $(if $(REV),$(call rev_dir,$(1))/final.gds,$(BUILD)/$(1)/final.gds $(BLOCK_VIEWS_$(1)))
SIGNOFF_SOURCE = $(if $(REV),ECO layout of $(REV) whose synthesized netlist has the SHA-1 $$$$(sha1sum < $(call rev_layout,$(1))/synth.v | cut -c1-12),layout of the RTL and constraints whose synthesis stamp is $$$$(cut -c1-12 $(call STAMPS,$(1))/synth.sha1))

define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): $(call SIGNOFF_INPUTS,$(1))
	echo "# $(strip $(SIGNOFF_CMD) run signoff/$(call rev_name,$(1)).toml --out $(patsubst $(PROJECT_DIR)/%,%,$(call SIGNOFF_OUT,$(1))) $(SIGNOFF_FLAGS)): $(call SIGNOFF_SOURCE,$(1))" > $(call SIGNOFF_LOG,$(1))
	$(SIGNOFF_CMD) run signoff/$(call rev_name,$(1)).toml --out $(call SIGNOFF_OUT,$(1)) $(SIGNOFF_FLAGS) >> $(call SIGNOFF_LOG,$(1)) 2>&1; \
	status=$$$$?; tail -1 $(call SIGNOFF_LOG,$(1)); exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# ----------------------------------------------------------------------------
# All levels
# ----------------------------------------------------------------------------
# Partitions first: the top reads their routed views
.PHONY: synth-all place-all layout-all gds-all signoff-all
synth-all: $(addprefix synth-,$(LEVELS))
place-all: $(addprefix place-,$(LEVELS))
layout-all: $(addprefix views-,$(PARTITIONS)) place-all
gds-all: $(addprefix gds-,$(LEVELS))

# Every level to GDS, then their sign-off runs one after another. A level
# that fails does not stop the next one, but the target fails at the end.
# A revision runs its own levels only, on the layout that its eco-build left.
signoff-all: $(if $(REV),,gds-all)
	@failed=""; \
	for level in $(if $(REV),$(REV_LEVELS),$(LEVELS)); do \
	  $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk signoff-$$level || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "Sign-off did not pass:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bank through placement, then constraint, macro and supply checks on its
# global placement. Exits non-zero on any miss.
CI_LEVEL    := l4lb_bank
CI_LIBS      = $(SS_LIBS) $(foreach m,$(MACROS_$(CI_LEVEL)),$(ASAP7)/lib/NLDM/$(m).lib)
CI_REPORTS   = $(BUILD_FLOW)/$(CI_LEVEL)/ci

# $(call ci_checks,DATABASE,SDC,REPORTS)
ci_checks = CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_LIBS="$(CI_LIBS)" CHECK_REPORTS=$(3) \
            $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/ci_checks.tcl > $(3).log 2>&1; status=$$?; \
            grep -E '^(PASS|FAIL|     )' $(3).log; \
            test $$status -eq 0 || { echo "Checks after global placement failed (exit $$status), see $(3).log"; exit 1; }

.PHONY: ci-flow test-ci-flow-checks
ci-flow: $(BUILD)/$(CI_LEVEL)/placed.def
	mkdir -p $(CI_REPORTS)
	@$(call ci_checks,$(call RESULTS,$(CI_LEVEL))/3_3_place_gp.odb,$(FUNC_SDC_$(CI_LEVEL)),$(CI_REPORTS))

# Each case under tests/cases/ci_* spoils the bank's global placement or its
# constraints, by edit.tcl on the database or extra.sdc after the SDC, and
# the checks must then fail with the line that the file expect holds.
CI_CASES := $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/ci_*/expect))))

test-ci-flow-checks: $(BUILD)/$(CI_LEVEL)/placed.def
	@failed=0; \
	for case in $(CI_CASES); do \
	  dir=tests/cases/$$case; out=$(BUILD_FLOW)/tests/$$case; \
	  rm -rf $$out; mkdir -p $$out; \
	  database=$(call RESULTS,$(CI_LEVEL))/3_3_place_gp.odb; \
	  sdc=$(FUNC_SDC_$(CI_LEVEL)); \
	  if [ -f $$dir/edit.tcl ]; then \
	    EDIT_IN=$$database EDIT_OUT=$$out/spoilt.odb $(PNR_SCRIPT_CMD) $$dir/edit.tcl > $$out/edit.log 2>&1 || { echo "$$case: edit failed"; failed=1; continue; }; \
	    database=$$out/spoilt.odb; \
	  fi; \
	  if [ -f $$dir/extra.sdc ]; then \
	    cat $$sdc $$dir/extra.sdc > $$out/spoilt.sdc; sdc=$$out/spoilt.sdc; \
	  fi; \
	  if ( $(call ci_checks,$$database,$$sdc,$$out/checks) ) > $$out/result.txt 2>&1; then \
	    echo "MISS $$case: the checks passed a spoilt input"; failed=1; \
	  elif grep -q -F -f $$dir/expect $$out/result.txt; then \
	    echo "OK   $$case: $$(grep -F -f $$dir/expect $$out/result.txt)"; \
	  else \
	    echo "MISS $$case: failed without the expected line"; cat $$out/result.txt; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------
# The placed netlist is compared in functional mode: scan_en is held low and
# the stitched scan outputs are taken off. The synthesized netlist still has
# the RTL's scan ports and is compared whole.
EQUIV_LIBS = $(SS_LIBS) $(foreach m,$(MACROS_$(1)),$(ASAP7)/lib/NLDM/$(m).lib)

define equiv_rules
.PHONY: equiv-$(1) equiv-synth-$(1)
equiv-$(1): $(BUILD)/$(1)/placed.def
	NETLIST_DB=$(call RESULTS,$(1))/3_place.odb NETLIST_OUT=$(BUILD_FLOW)/$(1)/placed.v \
	  $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/write_netlist.tcl > $(BUILD_FLOW)/$(1)/write_netlist.log 2>&1
	EQUIV_TOP=$(1) EQUIV_SOURCES="$(RTL_$(1))" EQUIV_NETLIST=$(BUILD_FLOW)/$(1)/placed.v \
	EQUIV_LIBS="$(call EQUIV_LIBS,$(1))" EQUIV_HINTS=$(BUILD_FLOW)/$(1)/synth/stages \
	EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE_PORTS="scan_out" EQUIV_DIR=$(BUILD_FLOW)/$(1)/equiv \
	  $(EQUIV_CMD)

equiv-synth-$(1): $(BUILD)/$(1)/synth.v
	EQUIV_TOP=$(1) EQUIV_SOURCES="$(RTL_$(1))" EQUIV_NETLIST=$(BUILD)/$(1)/synth.v \
	EQUIV_LIBS="$(call EQUIV_LIBS,$(1))" EQUIV_HINTS=$(BUILD_FLOW)/$(1)/synth/stages \
	EQUIV_CONSTANTS="scan_en=0" EQUIV_DIR=$(BUILD_FLOW)/$(1)/equiv_synth \
	  $(EQUIV_CMD)
endef
$(foreach level,$(PARTITIONS),$(eval $(call equiv_rules,$(level))))

# The bank's placed netlist with one gate changed by tests/cases/equiv_*/edit.sed
# must be refused (exit 1, not equivalent).
EQUIV_CASES := $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/equiv_*/edit.sed))))

.PHONY: test-equiv-check
test-equiv-check: equiv-l4lb_bank
	@failed=0; \
	for case in $(EQUIV_CASES); do \
	  out=$(BUILD_FLOW)/tests/$$case; rm -rf $$out; mkdir -p $$out; \
	  sed -f tests/cases/$$case/edit.sed $(BUILD_FLOW)/l4lb_bank/placed.v > $$out/spoilt.v; \
	  status=0; \
	  EQUIV_TOP=l4lb_bank EQUIV_SOURCES="$(RTL_l4lb_bank)" EQUIV_NETLIST=$$out/spoilt.v \
	  EQUIV_LIBS="$(call EQUIV_LIBS,l4lb_bank)" EQUIV_HINTS=$(BUILD_FLOW)/l4lb_bank/synth/stages \
	  EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE_PORTS="scan_out" EQUIV_DIR=$$out/equiv \
	    $(EQUIV_CMD) > $$out/result.txt 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "OK   $$case: refused, $$(grep -o 'Verdict: [A-Z -]*' $$out/result.txt)"; \
	  else echo "MISS $$case: exit $$status"; cat $$out/result.txt; failed=1; fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
CHECK_SETTING_NAMES := PARTITION_UTILIZATION MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER
CHECK_LIBS = $(SS_LIBS) $(foreach m,$(MACROS_$(1)),$(ASAP7)/lib/NLDM/$(m).lib) $(filter %_slow.lib,$(BLOCK_VIEWS_$(1)))

# $(call check_floorplan,LEVEL,DEF)
check_floorplan = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(call LEVEL_LEFS,$(1))" \
  CHECK_LIBS="$(call CHECK_LIBS,$(1))" CHECK_SDC=$(FUNC_SDC_$(1)) CHECK_NETLIST=$(call rev_layout,$(1))/synth.v \
  CHECK_SETTINGS="$(foreach name,$(CHECK_SETTING_NAMES),$(name) {$(call config_setting,$(1),$(name))})" \
  $(if $(call FROZEN_DEF,$(1)),CHECK_FROZEN_DEF=$(call FROZEN_DEF,$(1))) \
  $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/check_floorplan.tcl

# A revision's bank has no placed DEF, so its routed DEF is checked, as made.
# Its die and core must be the base's routed ones, and its utilization is
# only reported.
FLOORPLAN_DEF = $(if $(and $(REV),$(filter $(1),$(REV_LAYOUTS))),$(REV_DIR)/$(1)/final.def,$(BUILD)/$(1)/placed.def)
FROZEN_DEF    = $(if $(and $(REV),$(filter $(1),$(REV_LAYOUTS))),$(BUILD)/$(1)/final.def)
FLOORPLAN_LOG = $(call rev_flow,$(1))/check_floorplan.log

define check_floorplan_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(if $(REV),,$(BUILD)/$(1)/placed.def)
	@$(call check_floorplan,$(1),$(call FLOORPLAN_DEF,$(1))) > $(call FLOORPLAN_LOG,$(1)) 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL|INFO|     )' $(call FLOORPLAN_LOG,$(1)); \
	test $$$$status -eq 0 || { echo "Floorplan checks of $(1) failed (exit $$$$status), see $(call FLOORPLAN_LOG,$(1))"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call check_floorplan_rules,$(level))))

# Each case under tests/cases/floorplan_* spoils the bank's placed DEF by
# edit.tcl, and the check must then fail with the line in expect.
FLOORPLAN_CASES := $(patsubst tests/cases/%/,%,$(sort $(dir $(wildcard tests/cases/floorplan_*/expect))))

.PHONY: test-floorplan-check
test-floorplan-check: $(BUILD)/l4lb_bank/placed.def
	@failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	  dir=tests/cases/$$case; out=$(BUILD_FLOW)/tests/$$case; \
	  rm -rf $$out; mkdir -p $$out; \
	  EDIT_LEFS="$(call LEVEL_LEFS,l4lb_bank)" EDIT_IN=$(BUILD)/l4lb_bank/placed.def EDIT_OUT=$$out/spoilt.def \
	    $(PNR_SCRIPT_CMD) $$dir/edit.tcl > $$out/edit.log 2>&1 || { echo "$$case: edit failed"; failed=1; continue; }; \
	  if $(call check_floorplan,l4lb_bank,$$out/spoilt.def) > $$out/result.txt 2>&1; then \
	    echo "MISS $$case: the check passed a spoilt input"; failed=1; \
	  elif grep -q -F -f $$dir/expect $$out/result.txt; then \
	    echo "OK   $$case: $$(grep -F -f $$dir/expect $$out/result.txt)"; \
	  else \
	    echo "MISS $$case: failed without the expected line"; tail $$out/result.txt; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------
# runs/<level>_placed.png, and the head of the placed timing report under a
# line naming the target and the synthesis inputs. The picture is scaled
# down from the placement's own, because the viewer leaves out cells of
# under a few pixels.
RECORD_IMAGE_SIZE := 800
define record_rules
.PHONY: record-$(1)
record-$(1): $(BUILD)/$(1)/placed.def
	mkdir -p runs
	convert $(call RESULTS,$(1))/3_place.png -resize $(RECORD_IMAGE_SIZE)x$(RECORD_IMAGE_SIZE) -colors 64 PNG8:runs/$(1)_placed.png
	{ echo "# make -f flow/flow.mk record-$(1): placement of the RTL and constraints whose synthesis stamp is $$$$(cut -c1-12 $(call STAMPS,$(1))/synth.sha1)"; \
	  echo; \
	  awk -f $(FLOW_DIR)/common/report_excerpt.awk $(call REPORTS,$(1))/3_placed_timing.rpt; \
	} > runs/$(1)_placed.txt
	ls -l runs/$(1)_placed.png runs/$(1)_placed.txt
endef
$(foreach level,$(LEVELS),$(eval $(call record_rules,$(level))))

# runs/<level>_routed.png from the routed picture, runs/<level>_spares.png
# with the spare cells drawn over the floorplan, and the verdict lines of
# the level's last whole sign-off run under its line naming the run and the
# synthesis inputs. Nothing is rebuilt: the record is of the files as they
# stand, so the picture and the run must be of the same layout.
define record_route_rules
.PHONY: record-route-$(1)
record-route-$(1):
	mkdir -p runs
	convert $(call RESULTS,$(1))/6_final.png -resize $(RECORD_IMAGE_SIZE)x$(RECORD_IMAGE_SIZE) -colors 64 PNG8:runs/$(1)_routed.png
	python3 scripts/spares_map.py $(BUILD)/$(1)/final.def runs/$(1)_spares.png --lef $(call LEVEL_LEFS,$(1)) --title $(1) --size $(RECORD_IMAGE_SIZE)
	{ head -1 $(BUILD_FLOW)/$(1)/signoff_full.log; \
	  echo; \
	  grep -E '^(PASS|FAIL|ERROR|N/A|OPEN|SIGNOFF|figures|  )' $(BUILD_FLOW)/$(1)/signoff_full.log | sed 's|$(abspath $(BUILD))/|build/|g; s|$(realpath $(BUILD))/|build/|g'; \
	} > runs/$(1)_signoff.txt
	ls -l runs/$(1)_routed.png runs/$(1)_spares.png runs/$(1)_signoff.txt
endef
$(foreach level,$(LEVELS),$(eval $(call record_route_rules,$(level))))

# runs/bank_compare_stage.txt: the bank's compare stage (section 9.4 of the
# specification) of the base and of each built revision, timed at SS
# against the period. The layout's constraints hold the stage to 900 ps,
# and the endpoints behind the revisions' spares to 745 ps, so the flow's
# own report of the stage reads against those limits; here they are left
# out.
STAGE_BANKS = base:$(BUILD_FLOW)/l4lb_bank $(foreach rev,$(RECORD_REVISIONS),$(rev):$(BUILD)/eco/$(rev)/l4lb_bank/flow)
.PHONY: record-compare-stage
record-compare-stage:
	mkdir -p runs $(BUILD_FLOW)/l4lb_bank/stage
	echo "# make -f flow/flow.mk record-compare-stage: slack of the bank's compare stage at SS, without the layout's setup reserve" > $(BUILD_FLOW)/l4lb_bank/stage/compare.txt
	for entry in $(STAGE_BANKS); do \
	  label=$${entry%%:*}; folder=$${entry#*:}; \
	  results=$$folder/results/asap7/l4lb_bank/base; \
	  test -f $$results/6_final.odb || { echo "no routed bank for $$label in $$folder"; exit 1; }; \
	  awk -f $(FLOW_DIR)/common/drop_reserve.awk $$results/6_final.sdc | sed 's/ -library [^ ]*//' > $(BUILD_FLOW)/l4lb_bank/stage/$$label.sdc; \
	  STAGE_LABEL=$$label STAGE_OUT=$(BUILD_FLOW)/l4lb_bank/stage/compare.txt \
	  STAGE_LIBS="$(ABSTRACT_LIBS_slow) $(foreach m,$(MACROS_l4lb_bank),$(ASAP7)/lib/NLDM/$(m).lib)" \
	  STAGE_DB=$$results/6_final.odb STAGE_SPEF=$$results/6_final.spef STAGE_SDC=$(BUILD_FLOW)/l4lb_bank/stage/$$label.sdc \
	  STAGE_REPORT=compare STAGE_REPORT_FROM='u_way_macro*.u_macro/rd_out*' STAGE_REPORT_TO='rsp_* u_pending.*' \
	    $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/stage_timing.tcl > $(BUILD_FLOW)/l4lb_bank/stage/$$label.log 2>&1 \
	    || { tail -20 $(BUILD_FLOW)/l4lb_bank/stage/$$label.log; exit 1; }; \
	done
	cp $(BUILD_FLOW)/l4lb_bank/stage/compare.txt runs/bank_compare_stage.txt
	cat runs/bank_compare_stage.txt

# runs/l4lb_bank_<rev>_spares.png: each revision's routed bank with the
# spares that it brought into use drawn in green.
RECORD_REVISIONS := rev1 rev2
.PHONY: record-spares-revisions
record-spares-revisions:
	mkdir -p runs
	for rev in $(RECORD_REVISIONS); do \
	  python3 scripts/spares_map.py $(BUILD)/eco/$$rev/l4lb_bank/final.def runs/l4lb_bank_$${rev}_spares.png \
	    --lef $(call LEVEL_LEFS,l4lb_bank) --title "l4lb_bank $$rev" --size $(RECORD_IMAGE_SIZE) || exit 1; \
	done

# runs/bank_spare_cones.txt: the endpoints in the fan-out of the spares that
# each built revision brings into use, timed at SS without the layout's
# setup reserve, in each revision and in the base (specification 9.9). Each
# revision's own endpoints are found first, then all are timed everywhere.
# With CONE_SDC_OUT, the reserve on those endpoints is written there: the
# largest loss plus CONE_MARGIN (ps), as section 9.9 derives it.
CONE_MARGIN ?= 30
CONE_RUN    ?=
CONE_RECORD ?= runs/bank_spare_cones.txt
CONE_DIR  = $(BUILD_FLOW)/l4lb_bank/cones
CONE_LIBS = $(ABSTRACT_LIBS_slow) $(foreach m,$(MACROS_l4lb_bank),$(ASAP7)/lib/NLDM/$(m).lib)
cone_timing = results=$(2)/results/asap7/l4lb_bank/base; \
  test -f $$results/6_final.odb || { echo "no routed bank for $(1) in $(2)"; exit 1; }; \
  awk -f $(FLOW_DIR)/common/drop_reserve.awk $$results/6_final.sdc | sed 's/ -library [^ ]*//' > $(CONE_DIR)/$(1).sdc; \
  CONE_LABEL=$(1) CONE_OUT=$(CONE_DIR)/$(1)$(3).txt CONE_ENDS=$(4) CONE_LIBS="$(CONE_LIBS)" \
  CONE_DB=$$results/6_final.odb CONE_SPEF=$$results/6_final.spef CONE_SDC=$(CONE_DIR)/$(1).sdc \
    $(PNR_SCRIPT_CMD) $(FLOW_DIR)/common/spare_cone_ends.tcl > $(CONE_DIR)/$(1)$(3).log 2>&1 \
    || { tail -20 $(CONE_DIR)/$(1)$(3).log; exit 1; }

.PHONY: record-spare-cones
record-spare-cones:
	rm -rf $(CONE_DIR); mkdir -p runs $(CONE_DIR)
	$(foreach rev,$(RECORD_REVISIONS),$(call cone_timing,$(rev),$(BUILD)/eco/$(rev)/l4lb_bank/flow,_own,) &&) true
	cat $(foreach rev,$(RECORD_REVISIONS),$(CONE_DIR)/$(rev)_own.txt) | grep -v '^#' | awk '{print $$1}' | sort -u > $(CONE_DIR)/ends.txt
	$(call cone_timing,base,$(BUILD_FLOW)/l4lb_bank,,$(CONE_DIR)/ends.txt)
	$(foreach rev,$(RECORD_REVISIONS),$(call cone_timing,$(rev),$(BUILD)/eco/$(rev)/l4lb_bank/flow,,$(CONE_DIR)/ends.txt) &&) true
	python3 scripts/spare_cones.py --base $(CONE_DIR)/base.txt $(foreach rev,$(RECORD_REVISIONS),--revision $(rev)=$(CONE_DIR)/$(rev).txt --own $(rev)=$(CONE_DIR)/$(rev)_own.txt) \
	  --title "make -f flow/flow.mk record-spare-cones$(if $(CONE_RUN), on $(CONE_RUN))" $(if $(CONE_SDC_OUT),--sdc $(CONE_SDC_OUT) --margin $(CONE_MARGIN)) > $(CONE_RECORD)
	tail -5 $(CONE_RECORD)

# flow/l4lb_bank/revision_nets.txt: the nets that each built revision loads
# or routes again, with the base cell that drives each, and the nets that
# a revision's hand edit reads (its cell given as "read"), from the
# revisions' ECO reports. The base's repairs add no buffer on them, and its
# recovery step keeps their drivers as they are.
.PHONY: record-revision-nets
REVISION_NETS_RUN ?=
record-revision-nets:
	{ echo "# Generated by make -f flow/flow.mk record-revision-nets from the ECO reports of $(RECORD_REVISIONS)$(if $(REVISION_NETS_RUN), $(REVISION_NETS_RUN))"; \
	  echo "# net, base driver, its cell, revision"; \
	  for rev in $(RECORD_REVISIONS); do \
	    test -f $(BUILD)/eco/$$rev/l4lb_bank/eco.rpt || { echo "no ECO report of $$rev" >&2; exit 1; }; \
	    awk -v rev=$$rev '/^  base driver /{print $$6, $$3, $$4, rev} \
	      /^  way +[0-9]+: valid /{gsub(",", ""); print $$4, "-", "read", rev; print $$10, "-", "read", rev}' $(BUILD)/eco/$$rev/l4lb_bank/eco.rpt; \
	  done | sort -k1,1 -k4,4 | awk '{if ($$1 == last) next; last = $$1; print}'; } > flow/l4lb_bank/revision_nets.txt
	wc -l flow/l4lb_bank/revision_nets.txt
