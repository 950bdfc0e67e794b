# ============================================================================
# sim.mk : testbench runs in the four-state simulator
# ============================================================================

SIM_THREADS ?= 4
SIM_BUILD   := build/sim

# The bench's own models of the macros and the clock gate stand in for the
# kit's views, whose macro model ORs writes into the old word.
# With REV, the patched copy of a revision, whose design description names
# its own sources
SIM_TREE    = $(if $(REV),$(REV_DIR)/)
SIM_RTL     = $(shell python3 -c "import json; d = json.load(open('$(SIM_TREE)design.json')); print(' '.join(d['files']))")
SIM_SOURCES = $(SIM_RTL) \
              $(sort $(wildcard tb/cells/*.sv)) \
              $(shell python3 -c "import json; d = json.load(open('$(SIM_TREE)design.json')); print(' '.join(d['bench']['files']))")
SIM_RUNS    = $(shell python3 -c "import json; d = json.load(open('$(SIM_TREE)design.json')); print('\n'.join(r.replace(' ', ',') for r in d['bench']['plusargs']))")

.PHONY: bench
bench:
	@mkdir -p $(SIM_BUILD)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  args=$$(echo $$run | tr ',' ' '); \
	  status=0; \
	  poppy sim $(SIM_SOURCES) --top l4lb_tb --seed 1 --threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache \
	    $$args +period_ns=1 > $(SIM_BUILD)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 5 $(SIM_BUILD)/$$name.log | grep -q '^BENCH PASS' \
	     && ! grep -q '^ERROR' $(SIM_BUILD)/$$name.log; then \
	    echo "PASS  $$args"; \
	  else \
	    echo "FAIL  $$args (exit $$status), see $(SIM_BUILD)/$$name.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Control outputs after reset, in four states
# ----------------------------------------------------------------------------
# $(call xcheck,PLUSARGS,LOG): exit status of the simulator
xcheck_run = poppy sim $(SIM_RTL) $(sort $(wildcard tb/cells/*.sv)) $(SIM_TREE)tb/l4lb_xcheck_tb.sv \
               --top l4lb_xcheck_tb --seed 1 --threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache $(1) > $(2) 2>&1
XCHECK_LOG  = $(SIM_BUILD)/xcheck$(if $(REV),_$(REV)).log

.PHONY: xcheck test-xcheck
xcheck:
	@mkdir -p $(SIM_BUILD)
	@$(call xcheck_run,,$(XCHECK_LOG)); status=$$?; grep '^XCHECK' $(XCHECK_LOG); \
	test $$status -eq 0 && ! grep -q '^ERROR' $(XCHECK_LOG)

# Without reset the check must fail
test-xcheck:
	@mkdir -p $(SIM_BUILD)
	@if $(call xcheck_run,$$(cat tests/cases/xcheck_no_reset/plusargs),$(SIM_BUILD)/xcheck_no_reset.log); then \
	  echo "MISS xcheck_no_reset: passed without reset"; exit 1; \
	elif grep -q -F -f tests/cases/xcheck_no_reset/expect $(SIM_BUILD)/xcheck_no_reset.log; then \
	  echo "OK   xcheck_no_reset: $$(grep -F -f tests/cases/xcheck_no_reset/expect $(SIM_BUILD)/xcheck_no_reset.log | head -1)"; \
	else \
	  echo "MISS xcheck_no_reset: failed without the expected line"; tail $(SIM_BUILD)/xcheck_no_reset.log; exit 1; \
	fi
