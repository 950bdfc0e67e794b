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
SIM_BENCH   = $(shell python3 -c "import json; d = json.load(open('$(SIM_TREE)design.json')); print(' '.join(d['bench']['files']))")
SIM_SOURCES = $(SIM_RTL) $(sort $(wildcard tb/cells/*.sv)) $(SIM_BENCH)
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

# ----------------------------------------------------------------------------
# RTL assertions on seeded faults
# ----------------------------------------------------------------------------
# Each case holds sed edits of RTL files (FILE.sed), the bench run that meets
# the fault (plusargs) and the assertion's message (expect). That run of an
# edited copy must fail with the message, and the same run of the RTL must
# pass, both in four states and from a random two-state start of the engine.
ASSERT_CASES     = $(notdir $(wildcard tests/cases/assert_*))
ASSERT_RUNS      = $(sort $(foreach case,$(ASSERT_CASES),$(shell tr ' ' , < tests/cases/$(case)/plusargs)))
ASSERT_BUILD     = $(SIM_BUILD)/assertions
# Seed 6 starts the pool out of step with the slot context. With its wait
# for reset taken out, pool_out_in_step fired on the first edge.
ASSERT_TWO_STATE = --two-state=random:6 --two-state-module l4lb_top

# $(call assert_run,RTL_ROOT,PLUSARGS,OPTIONS,LOG): exit status of the simulator
assert_run = poppy sim $(addprefix $(1)/,$(SIM_RTL)) $(sort $(wildcard tb/cells/*.sv)) $(SIM_BENCH) \
               --top l4lb_tb --seed 1 --threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache \
               $(3) $(2) +period_ns=1 > $(4) 2>&1

.PHONY: test-assertions
test-assertions:
	@test -n "$(ASSERT_CASES)" || { echo "MISS no case in tests/cases/assert_*"; exit 1; }
	@rm -rf $(ASSERT_BUILD); mkdir -p $(ASSERT_BUILD); failed=0; \
	for case in $(ASSERT_CASES); do \
	  copy=$(ASSERT_BUILD)/$$case; \
	  mkdir -p $$copy; cp -r rtl $$copy/; \
	  for edit in tests/cases/$$case/*.sed; do \
	    test -f $$edit || { echo "MISS $$case: no edit"; failed=1; continue; }; \
	    file=$$(find $$copy/rtl -name $$(basename $$edit .sed)); \
	    if test -z "$$file"; then echo "MISS $$case: no RTL file for $$edit"; failed=1; continue; fi; \
	    sed -f $$edit $$file > $$file.edited; \
	    if cmp -s $$file $$file.edited; then echo "MISS $$case: $$edit changes nothing"; failed=1; fi; \
	    mv $$file.edited $$file; \
	  done; \
	  args=$$(cat tests/cases/$$case/plusargs); \
	  for mode in four_state two_state; do \
	    options=$$(test $$mode = four_state || echo "$(ASSERT_TWO_STATE)"); \
	    log=$(ASSERT_BUILD)/$${case}_$$mode.log; \
	    if $(call assert_run,$$copy,$$args,$$options,$$log); then \
	      echo "MISS $$case, $$mode: the simulator reported no error"; failed=1; \
	    elif grep -q -F -f tests/cases/$$case/expect $$log; then \
	      echo "OK   $$case, $$mode: $$(grep -F -f tests/cases/$$case/expect $$log | head -1)"; \
	    else \
	      echo "MISS $$case, $$mode: failed without the expected line"; tail $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	for run in $(ASSERT_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  for mode in four_state two_state; do \
	    options=$$(test $$mode = four_state || echo "$(ASSERT_TWO_STATE)"); \
	    log=$(ASSERT_BUILD)/rtl_$$(echo $$run | tr -d '+' | tr ',=' '__')_$$mode.log; \
	    status=0; \
	    $(call assert_run,.,$$args,$$options,$$log) || status=$$?; \
	    if [ $$status -eq 0 ] && tail -n 5 $$log | grep -q '^BENCH PASS' && ! grep -q '^ERROR' $$log; then \
	      echo "PASS $$args, $$mode, RTL"; \
	    else \
	      echo "FAIL $$args, $$mode, RTL (exit $$status), see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0
