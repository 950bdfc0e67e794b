# ============================================================================
# Makefile : build, check and sign-off targets of the engine
# ============================================================================

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include tools/mutants.mk
include flow/flow.mk
include tools/eco.mk
include flow/checks.mk
include model/Makefile.inc

SIGNOFF_LEVELS := l4lb_bank l4lb_pool l4lb_top

.PHONY: help ci signoff-function signoff-early signoff

help:
	@echo "make ci                continuous-integration checks (README, section Checks)"
	@echo "make bench             testbench runs on the RTL"
	@echo "make model             protocol and bank pipeline models"
	@echo "make layout-all        synthesis and placement of every level"
	@echo "make signoff-function  sign-off function checks of every level"
	@echo "make signoff-early     sign-off early checks of every level"
	@echo "make signoff           every level to GDS and the full sign-off"

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-function:
	@for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.function || exit 1; \
	done

signoff-early: place-l4lb_bank place-l4lb_pool synth-l4lb_top
	signoff run signoff/l4lb_bank.toml --early build/l4lb_bank/placed.def --out build/signoff/l4lb_bank.early
	signoff run signoff/l4lb_pool.toml --early build/l4lb_pool/placed.def --out build/signoff/l4lb_pool.early
	signoff run signoff/l4lb_top.toml --early build/l4lb_top/synth.v --out build/signoff/l4lb_top.early

# Every level to GDS and its full sign-off, then the project's own checks
# of the signed-off layouts. Each functional revision follows: its layout
# from the base's, the sign-off of the levels that it changes, the same own
# checks on them, the bank's outline against the base's, the check of its
# top against the base's layout, its spare budget and its masks against the
# base's, the last four with their spoilt cases.
# Each step runs even when an earlier one fails, and the target fails at
# the end if any did.
REVISION_STEPS := eco-build signoff-all flat-timing clock-tree check-targets own-power xcheck scan-shift \
                  check-floorplan-l4lb_bank test-floorplan-check-revision check-revision-top test-check-revision-top \
                  check-spare-budget test-check-spare-budget mask-diff test-mask-diff

signoff:
	@failed=""; \
	for step in signoff-all flat-timing test-flat-timing clock-tree test-clock-tree check-targets test-check-targets \
	            xcheck test-xcheck scan-shift test-scan-shift check-floorplan-l4lb_bank check-floorplan-l4lb_pool check-floorplan-l4lb_top test-floorplan-check-top \
	            hold-classes own-power; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for rev in $(ECO_REVS); do \
	  for step in $(REVISION_STEPS); do \
	    $(MAKE) --no-print-directory REV=$$rev $$step || failed="$$failed $$step($$rev)"; \
	  done; \
	done; \
	test -z "$$failed" || { echo "Not passed:$$failed"; exit 1; }
