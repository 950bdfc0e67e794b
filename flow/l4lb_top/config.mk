# ============================================================================
# config.mk : top level layout settings
# ============================================================================

LEVEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(LEVEL_DIR)/../common

export DESIGN_NAME     = l4lb_top
export DESIGN_NICKNAME = l4lb_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Netlist, libraries and corners
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/l4lb_top.v
export SDC_FILE           ?= $(LEVEL_DIR)/../../constraints/l4lb_top.func.sdc

# Abstracts of the placed partitions
PARTITIONS = l4lb_bank l4lb_pool
partition_view = $(foreach p,$(PARTITIONS),$(WORK_HOME)/../../$(p)/$(p)$(1))

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(call partition_view,.lef)
export ADDITIONAL_LIBS = $(call partition_view,_slow.lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(call partition_view,_slow.lib)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(call partition_view,_fast.lib)

export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A spine of 52 rows under the row of partitions and a margin of 8 rows
# above it set the height. The width is twice the height (outline_top.tcl).
# The spine is sized from the east-west wiring that crosses it (Beihai-L4LB
# Design Specification, floorplan section).
export TOP_SPINE        = 14.04
export TOP_NORTH_MARGIN = 2.16
export TOP_CHANNEL      = 4.32
export TOP_ASPECT       = 2.0
include $(WORK_HOME)/outline.mk

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Descriptors enter on the west edge and results leave on the east edge.
# Clocks, resets and scan are on the south edge.
export FOOTPRINT_TCL    = $(COMMON_DIR)/pin_place.tcl
export PIN_GROUPS_WEST  = desc_*
export PIN_GROUPS_EAST  = res_*
export PIN_GROUPS_SOUTH = clk rst_n aging_* scan_*
export PIN_PITCH        = 0.096

export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Partitions, taps and power grid
# ----------------------------------------------------------------------------
# West to east: bank0, bank1, pool, bank2, bank3
export MACRO_PLACEMENT_TCL = $(COMMON_DIR)/partition_place.tcl
export PARTITION_ROW       = u_bank0 u_bank1 u_pool u_bank2 u_bank3
export PARTITION_CHANNEL   = $(TOP_CHANNEL)
export PARTITION_SPINE     = $(TOP_SPINE)
export MACRO_PLACE_HALO    = 2.16 2.16

# Rows are cut 2.16 um around each partition, so the channels and the north
# margin hold no cells.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# Spare islands on a grid over both strips, in a line along the spine's
# south rows and below each channel, placed after global placement and
# before the scan chains are stitched
export SPARE_ISLAND_MIX = BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 3 \
                          INVx2_ASAP7_75t_R 2 AO32x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 \
                          AND2x2_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1
export SPARE_ISLAND_WIDTH = 5.0
export SPARE_CELL_GAP     = 2
export SPARE_PITCH        = 27.0 44.0
export SPARE_LINES        = {1.5 40.0}
export SPARE_CHANNEL_ENDS = 3.5
export SPARE_TIE          = TIELOx1_ASAP7_75t_R
export SPARE_CLOCK        = clk
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_post.tcl

# Scan chains by location, as {clock first last} of the scan ports
# Ports 0-20 lead through the partitions' own chains
export SCAN_CHAINS           = {clk 21 27} {aging_clk 28 28}
export SCAN_SYNC_FIRST       = *stage1*

export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/placed_report.tcl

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

# The partitions' clock pins are taken off the clock net before the tree is
# built and hung on it afterwards, each by a local buffer beside the pin and
# a trunk buffer at the tree, so early that their own latency
# (max_clock_tree_path of the routed view) brings their registers to the
# top's mean arrival (clock_top.tcl). The trunk's size is chosen among
# CLOCK_TRUNK_BUFFERS.
export PRE_CTS_TCL            = $(COMMON_DIR)/cts_macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LEVEL_DIR)/clock_top.tcl
export CLOCK_SINK_BUFFER      = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_BUFFERS    = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# The far banks' clock pins are reached about 110 ps after the port, so
# buffers at the register tree's root delay the top's registers by as much
# as the latest partition lacks. The partitions aim 25 ps later than the
# top's registers as estimated at the tree, since those come later after
# routing (9 to 18 ps in the builds so far) and the partitions' pins land
# up to 8 ps from their aim. At 30 ps bank 0 came 29.9 ps after the top's
# registers and 30.6 ps in revision 1, against a limit of 30; at 15 ps the
# partitions came early enough to fail flat hold.
export CLOCK_ROOT_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_ROOT_DELAY_NET    = clk
export MACRO_CLOCK_OFFSET      = 25

# Hold at the fast corner fell 4.7 ps from global to detailed routing in
# the release build, so the margin covers that.
export HOLD_SLACK_MARGIN  = 8
export SETUP_SLACK_MARGIN = 10

# Hold repair may take the library's two slowest hold cells, which the
# platform's don't-use list bars, so that one cell stands where a chain of
# buffers stood. With the two smaller ones too, the top took 843 hold cells
# and buffers, against 766 without them. Release 1.2's routed top held 244
# of the two smaller ones from the router's last hold repair, and its
# routing and DRC were clean at sign-off.
export HOLD_REPAIR_CELLS = HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing and stream out
# ----------------------------------------------------------------------------
# Global routing repairs setup alone, since its estimate of the long clock
# branches here was up to 28 ps late at FF and its hold repair added about
# 1,200 buffers that the routed layout did not need. Setup and hold paths
# that detailed routing leaves below the margins are mended on the routed
# layout.
export PRE_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/grt_timing.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_report.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/route_timing.tcl
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export ROUTE_HOLD_RCX_RULES  = $(RCX_RULES)
export ROUTE_SETUP_MARGIN    = $(SETUP_SLACK_MARGIN)
export POST_FINAL_REPORT_TCL = $(COMMON_DIR)/final_timing.tcl

# Recovery after the global-route repair returns cells on paths with
# slack to RVT and smaller drives. It leaves 40 ps at SS in hand for
# detailed routing and for the levels timed flat, since the top's paths
# run into the partitions.
export RECOVER_POWER         = 100
export RECOVERY_SETUP_MARGIN = 40

# The partitions' own layouts, with their memories as empty cells
export ADDITIONAL_GDS = $(foreach p,$(PARTITIONS),$(WORK_HOME)/../../$(p)/final.gds)
