# ============================================================================
# scan.mk : scan shift runs on the signed-off netlists
# ============================================================================

SIM_EXE     ?= poppy
SIM_THREADS ?= 4
SCAN_BUILD  := build/scan
SCAN_LEVELS := l4lb_bank l4lb_pool l4lb_top
SCAN_KIT     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models the RVT cells only. The LVT and SLVT cells share their
# function, so run-time copies renamed to those flavours stand in for them.
SCAN_KIT_RVT = $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_*.v))

$(SCAN_BUILD)/cells_L.v $(SCAN_BUILD)/cells_SL.v: $(SCAN_BUILD)/cells_%.v:
	@mkdir -p $(@D)
	@test -n "$(SCAN_KIT_RVT)" || { echo "no cell models in $(SCAN_KIT)"; exit 1; }
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SCAN_KIT_RVT) > $@

# The kit's clock gate is used rather than the bench's own, so that the
# netlist runs on the kit's view of every cell.
SCAN_CELLS = $(SCAN_KIT_RVT) $(SCAN_BUILD)/cells_L.v $(SCAN_BUILD)/cells_SL.v $(sort $(wildcard tb/cells/fakeram*.sv))

# ----------------------------------------------------------------------------
# Netlists and chain lengths
# ----------------------------------------------------------------------------
# With REV, the revision's sign-off runs, and the chain report that the ECO
# wrote for the bank
SCAN_NETLIST = build/signoff/$(call rev_name,$(1)).full/layout/final.v
SCAN_REPORT  = $(patsubst ./%,%,$(call rev_flow,$(1)))/reports/asap7/$(1)/base/scan_chains.rpt
SCAN_LOGS   := $(SCAN_BUILD)$(if $(REV),/$(REV))

SCAN_NETLISTS_l4lb_bank = $(call SCAN_NETLIST,l4lb_bank)
SCAN_NETLISTS_l4lb_pool = $(call SCAN_NETLIST,l4lb_pool)
SCAN_NETLISTS_l4lb_top  = $(foreach level,$(SCAN_LEVELS),$(call SCAN_NETLIST,$(level)))

SCAN_REPORTS_l4lb_bank = $(call SCAN_REPORT,l4lb_bank)
SCAN_REPORTS_l4lb_pool = $(call SCAN_REPORT,l4lb_pool)
SCAN_REPORTS_l4lb_top  = $(foreach level,$(SCAN_LEVELS),$(call SCAN_REPORT,$(level)))

# $(call scan_lengths,REPORT,FIRST): one plusarg a chain, numbered from FIRST
scan_lengths = awk -v first=$(2) '/^chain [0-9]+ clock/ { printf "+chain_length_%d=%d ", first + $$2, $$6 }' $(1)

# Top chains 0 to 15 run through the four banks and 16 to 20 through the
# pool, in the order of the partitions' own chains.
SCAN_LENGTHS_l4lb_bank = $(call scan_lengths,$(call SCAN_REPORT,l4lb_bank),0)
SCAN_LENGTHS_l4lb_pool = $(call scan_lengths,$(call SCAN_REPORT,l4lb_pool),0)
SCAN_LENGTHS_l4lb_top  = for bank in 0 1 2 3; do $(call scan_lengths,$(call SCAN_REPORT,l4lb_bank),$$((bank * 4))); done; \
                         $(call scan_lengths,$(call SCAN_REPORT,l4lb_pool),16); \
                         $(call scan_lengths,$(call SCAN_REPORT,l4lb_top),0)

SCAN_BENCH_l4lb_bank = l4lb_scan_bank_tb
SCAN_BENCH_l4lb_pool = l4lb_scan_pool_tb
SCAN_BENCH_l4lb_top  = l4lb_scan_top_tb

# ----------------------------------------------------------------------------
# Shift runs
# ----------------------------------------------------------------------------
# $(call scan_run,LEVEL,NETLISTS,LOG[,PLUSARGS]): a run passes on exit 0 with
# SCAN PASS and no error line in its log
scan_run = for file in $(2) $(SCAN_REPORTS_$(1)); do \
             test -f $$file || { echo "missing $$file" > $(3); exit 1; }; \
           done; \
           lengths="$$($(SCAN_LENGTHS_$(1)))"; \
           timeout 300 $(SIM_EXE) sim -nospecify $(SCAN_CELLS) $(2) tb/l4lb_scan_tb.sv \
             --top $(SCAN_BENCH_$(1)) --seed 1 --threads $(SIM_THREADS) --cache $(SCAN_BUILD)/cache \
             $$lengths $(4) > $(3) 2>&1 && grep -q '^SCAN PASS' $(3) && ! grep -q '^ERROR' $(3)

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS)) test-scan-shift
scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: $(SCAN_BUILD)/cells_L.v $(SCAN_BUILD)/cells_SL.v
	@mkdir -p $(SCAN_LOGS)
	@if ( $(call scan_run,$*,$(SCAN_NETLISTS_$*),$(SCAN_LOGS)/$*.log) ); then \
	  grep '^SCAN' $(SCAN_LOGS)/$*.log; \
	else \
	  grep -E '^(SCAN|ERROR)' $(SCAN_LOGS)/$*.log | head -40 | grep . || tail -n 5 $(SCAN_LOGS)/$*.log; \
	  echo "FAIL  scan shift of $*, see $(SCAN_LOGS)/$*.log"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Spoilt cases
# ----------------------------------------------------------------------------
# Both run on the bank and must fail with the line in their expect file:
# scan_broken_chain on the netlist edited by its edit.sed, scan_en_late on
# the real netlist with scan_en changed too close to the clock edge. Each
# case is reported, and the target fails if either is missed.

# $(call scan_expect,CASE,RUN,LOG): OK or MISS for one case, missed=1 on a miss
scan_expect = if ( $(2) ); then \
                echo "MISS $(1): the run passed"; missed=1; \
              elif grep -q -F -f tests/cases/$(1)/expect $(3); then \
                echo "OK   $(1): $$(grep -F -f tests/cases/$(1)/expect $(3) | head -1)"; \
              else \
                echo "MISS $(1): failed without the expected line"; tail $(3); missed=1; \
              fi

SCAN_BANK_NETLIST = $(call SCAN_NETLIST,l4lb_bank)
SCAN_BROKEN       = $(SCAN_BUILD)/tests/scan_broken_chain
SCAN_LATE         = $(SCAN_BUILD)/tests/scan_en_late

test-scan-shift: $(SCAN_BUILD)/cells_L.v $(SCAN_BUILD)/cells_SL.v
	@missed=0; mkdir -p $(SCAN_BROKEN) $(SCAN_LATE); \
	if ! test -f $(SCAN_BANK_NETLIST); then \
	  echo "MISS scan_broken_chain: no netlist $(SCAN_BANK_NETLIST)"; missed=1; \
	else \
	  sed -f tests/cases/scan_broken_chain/edit.sed $(SCAN_BANK_NETLIST) > $(SCAN_BROKEN)/final.v; \
	  if cmp -s $(SCAN_BROKEN)/final.v $(SCAN_BANK_NETLIST); then \
	    echo "MISS scan_broken_chain: the edit changed nothing"; missed=1; \
	  else \
	    $(call scan_expect,scan_broken_chain,$(call scan_run,l4lb_bank,$(SCAN_BROKEN)/final.v,$(SCAN_BROKEN)/shift.log),$(SCAN_BROKEN)/shift.log); \
	  fi; \
	fi; \
	$(call scan_expect,scan_en_late,$(call scan_run,l4lb_bank,$(SCAN_BANK_NETLIST),$(SCAN_LATE)/shift.log,$$(cat tests/cases/scan_en_late/plusargs)),$(SCAN_LATE)/shift.log); \
	test $$missed = 0
