# ============================================================================
# config.mk : bank partition layout settings
# ============================================================================

LEVEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(LEVEL_DIR)/../common

export DESIGN_NAME     = l4lb_bank
export DESIGN_NICKNAME = l4lb_bank
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist, libraries and corners
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/l4lb_bank.v
export SDC_FILE           ?= $(LEVEL_DIR)/../../constraints/l4lb_bank.func.sdc

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two columns of two fakeram_256x128 (84 um each) set the core height,
# 624 rows of 0.27 um. The width follows from the synthesized cell area at
# 48% of the core less the macros (outline.tcl).
export PARTITION_UTILIZATION = 48
export PARTITION_CORE_HEIGHT = 168.48
export PARTITION_MARGIN      = 1.08
include $(WORK_HOME)/outline.mk

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Signal pins on the south edge, facing the top's spine
export FOOTPRINT_TCL = $(COMMON_DIR)/pin_place.tcl
export PIN_GROUPS_SOUTH = req_* ver_* age_* clk rst_n scan_* rsp_* stat_*
export PIN_PITCH        = 0.192

export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Macros, taps and power grid
# ----------------------------------------------------------------------------
# Ways 0-7 in the west column and 8-15 in the east, taken by instance name
export MACRO_PLACEMENT_TCL = $(COMMON_DIR)/macro_place.tcl
export MACRO_WEST_COLUMN   = fakeram_256x128 fakeram_256x128
export MACRO_EAST_COLUMN   = fakeram_256x128 fakeram_256x128
export MACRO_PLACE_HALO    = 1 1

# A narrow halo on the pin side leaves room for the hold buffers that every
# fakeram input needs.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL = $(COMMON_DIR)/pdn_partition.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# Timing-driven placement weighs nets by slack but keeps none of its own
# buffers, which the setup reserve would place on the read data that
# revision 1's hand edit traces from each way's valid bit. Repair after
# placement buffers for slew and load alone.
export GPL_KEEP_OVERFLOW = 0

# Spare islands, one column down the cell strip, placed after global
# placement and before the scan chains are stitched. Two groups of SLVT
# spares stand by the way allocation and the status read.
export SPARE_ISLAND_MIX = INVx2_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R 3 AO32x1_ASAP7_75t_R 1 \
                          AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 1 AND3x1_ASAP7_75t_R 1 \
                          OR3x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 \
                          AO22x1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
                          XOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1
export SPARE_ISLAND_WIDTH  = 5.0
export SPARE_CLUSTER_WIDTH = 10.0
export SPARE_CELL_GAP      = 2
export SPARE_PITCH         = 46.0 16.8
export SPARE_CLUSTERS      = {23.3 106.2} \
                               {NAND2x1_ASAP7_75t_SL 22 NAND2x2_ASAP7_75t_SL 2 INVx2_ASAP7_75t_SL 16 \
                                INVx4_ASAP7_75t_SL 2 OR5x1_ASAP7_75t_SL 8 OR4x1_ASAP7_75t_SL 10 \
                                AND3x1_ASAP7_75t_SL 14 AND3x2_ASAP7_75t_SL 2 AO22x2_ASAP7_75t_SL 8 \
                                AND2x2_ASAP7_75t_SL 8 OR2x2_ASAP7_75t_SL 5 NAND3x1_ASAP7_75t_SL 5 \
                                AND4x1_ASAP7_75t_SL 5 OA21x2_ASAP7_75t_SL 8 AO32x1_ASAP7_75t_SL 2 \
                                AO21x2_ASAP7_75t_SL 2 NOR3x1_ASAP7_75t_SL 4 NOR2x1_ASAP7_75t_SL 6 \
                                AO332x1_ASAP7_75t_SL 3 AO331x1_ASAP7_75t_SL 3 OR3x1_ASAP7_75t_SL 13 \
                                OA33x2_ASAP7_75t_SL 4 OA211x2_ASAP7_75t_SL 3 AO221x1_ASAP7_75t_SL 2 \
                                BUFx4_ASAP7_75t_SL 4} \
                             {23.7 34.0} \
                               {SDFHx1_ASAP7_75t_SL 9 INVx2_ASAP7_75t_SL 12 AO332x1_ASAP7_75t_SL 8 \
                                AND2x2_ASAP7_75t_SL 8 AO221x1_ASAP7_75t_SL 6 OR3x1_ASAP7_75t_SL 4 \
                                AO32x1_ASAP7_75t_SL 4 AOI21x1_ASAP7_75t_SL 2 AND3x1_ASAP7_75t_SL 2 \
                                OA21x2_ASAP7_75t_SL 2 XOR2x1_ASAP7_75t_SL 2 NOR2x1_ASAP7_75t_SL 2 \
                                OR5x1_ASAP7_75t_SL 1 NAND2x1_ASAP7_75t_SL 1 AO331x1_ASAP7_75t_SL 1 \
                                OR4x1_ASAP7_75t_SL 1 AO21x1_ASAP7_75t_SL 1 OAI21x1_ASAP7_75t_SL 1 \
                                BUFx2_ASAP7_75t_SL 4}
export SPARE_TIE          = TIELOx1_ASAP7_75t_R
export SPARE_CLOCK        = clk
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_post.tcl

# Scan chains by location, as {clock first last} of the scan ports
export SCAN_CHAINS           = {clk 0 3}
export SCAN_SYNC_FIRST       = *stage1*

export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/placed_report.tcl

# Repairs take no SLVT cell, so that the bank keeps SLVT to its spare
# groups.
export REPAIR_DONT_USE = *_ASAP7_75t_SL

# The compare stage, from the macros' read data into the response and
# pending registers, keeps 100 ps at SS and is reported on its own.
export STAGE_REPORT      = compare
export STAGE_REPORT_FROM = u_way_macro*.u_macro/rd_out*
export STAGE_REPORT_TO   = rsp_* u_pending.*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export FLOW_COMMON_DIR       = $(COMMON_DIR)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/parasitics.tcl

# LVT buffers on the tree, BUFx12 at the root. Branches behind the clock
# gates are balanced against the free ones.
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets \
                  -root_buf BUFx12_ASAP7_75t_L \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The memories join the register tree after it is built. Port delays are
# then read again against the tree, and timing is repaired at both corners.
export PRE_CTS_TCL            = $(COMMON_DIR)/cts_macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/cts_repair.tcl
export HOLD_AFTER_RECOVERY    = 1

# Each memory's clock pin gets its own buffer, aimed 50 ps before the
# registers' mean arrival at the slow corner. Every memory input holds
# 50 ps, and with the memories at the mean the write data took up to eight
# hold buffers a bit. Earlier, the paths from the read data (the compare
# stage among them) gain 50 ps, and those into the memories give up as
# much, less the hold buffers saved.
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export MACRO_CLOCK_OFFSET = -50

# Every fakeram input holds 50 ps at every corner by its own view. The
# margin covers hold read 4 to 6 ps worse when the levels are timed flat,
# and up to 2 ps lost from global to detailed routing (release build).
export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 10

# Hold repair may take the library's hold cells, which the platform's
# don't-use list bars, so that one cell stands where a chain of buffers
# stood. Release 1.2's routed top held 244 of the two smaller ones from the
# router's last hold repair, and its routing and DRC were clean at
# sign-off.
export HOLD_REPAIR_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/repair_helpers.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_report.tcl

# Recovery after the global-route setup repair returns cells on paths with
# slack to RVT and smaller drives, ahead of hold repair. It changes nothing
# while an endpoint is below its margin, and the bank's reserve keeps its
# worst slack there near the repair's own 10 ps, so the margin is 10 ps
# (40 ps at the top). At 5 ps it changed more cells but left more area.
export RECOVER_POWER         = 100
export RECOVERY_SETUP_MARGIN = 10
# The nets that either revision loads or routes again get no buffer, and
# recovery keeps their drivers (specification, section 9.9).
export REVISION_NETS         = $(LEVEL_DIR)/revision_nets.txt
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_timing.tcl
