# ============================================================================
# tools.mk : tool commands and their settings for the flow
# ============================================================================

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= /usr/local/bin/laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck
# Pictures come from OpenROAD's own viewer, since the router draws none
IMAGE_EXE  ?= openroad

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_SCRIPT  = $(TOOLS_DIR)/synth.tcl
SYNTH_THREADS ?= 4
# Weight on SLVT leakage that keeps SLVT near a third of the cells
SYNTH_LEAK_PRICE ?= 0.4
SYNTH_CMD     = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) $(SYNTH_EXE) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The stock flow runs on the router's binary. Four threads a run keep
# results repeatable and leave room for a second run beside it.
PNR_CORES      ?= 4
# The tree builder spends skew on setup unless it is bounded. 30 ps keeps
# the registers on port paths near the mean arrival that port budgets
# count from.
PNR_CTS_MAX_SKEW ?= 30
PNR_FLOW_VARS   = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) CTS_MAX_SKEW=$(PNR_CTS_MAX_SKEW)
PNR_SCRIPT_CMD  = $(PNR_EXE) -exit -no_init
IMAGE_CMD       = QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit -no_init

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_CMD = bash $(TOOLS_DIR)/equiv.sh
