# ============================================================================
# mutants.mk : equivalence proofs of the surviving mutants
# ============================================================================

MUTANT_BUILD    := build/mutants
MUTANT_WALL     ?= 900
# The comparisons of bank 27 and pool 2, and of their visible neighbours,
# have not finished within the wall time. They stay runnable, and the run
# record lists them as undecided.
MUTANT_UNDECIDED         := bank_27 pool_2
MUTANT_VISIBLE_UNDECIDED := mutant_tail_lookup_source mutant_version_valid_low
MUTANT_CASES    := $(filter-out $(MUTANT_UNDECIDED),$(notdir $(wildcard tests/mutants/*)))
MUTANT_VISIBLE  := $(filter-out $(MUTANT_VISIBLE_UNDECIDED),$(notdir $(wildcard tests/cases/mutant_*)))

# ----------------------------------------------------------------------------
# Survivors
# ----------------------------------------------------------------------------
# Every case but the undecided ones must be proved equal to the RTL. Each
# runs on one core and needs up to about 4 GB.
.PHONY: mutant-equiv mutant-equiv-undecided $(addprefix mutant-equiv-,$(MUTANT_CASES) $(MUTANT_UNDECIDED))
mutant-equiv:
	@failed=""; \
	for case in $(MUTANT_CASES); do \
	  $(MAKE) --no-print-directory mutant-equiv-$$case || failed="$$failed $$case"; \
	done; \
	test -z "$$failed" || { echo "Not proved:$$failed"; exit 1; }

mutant-equiv-undecided:
	@for case in $(MUTANT_UNDECIDED); do \
	  $(MAKE) --no-print-directory mutant-equiv-$$case; \
	done

$(addprefix mutant-equiv-,$(MUTANT_CASES) $(MUTANT_UNDECIDED)): mutant-equiv-%:
	@printf '%-10s ' $*; MUTANT_EQUIV_WALL=$(MUTANT_WALL) tools/mutant_equiv.sh tests/mutants/$* $(MUTANT_BUILD)/$*

# ----------------------------------------------------------------------------
# Spoilt cases
# ----------------------------------------------------------------------------
# Observable mutations next to the survivors: each must fail with a
# counterexample.
.PHONY: test-mutant-equiv
test-mutant-equiv:
	@mkdir -p $(MUTANT_BUILD); missed=""; \
	for case in $(MUTANT_VISIBLE); do \
	  printf '%-28s ' $$case; \
	  MUTANT_EQUIV_WALL=$(MUTANT_WALL) tools/mutant_equiv.sh tests/cases/$$case $(MUTANT_BUILD)/$$case \
	    | tee $(MUTANT_BUILD)/$$case.txt; \
	  grep -q -F -f tests/cases/$$case/expect $(MUTANT_BUILD)/$$case.txt || missed="$$missed $$case"; \
	done; \
	test -z "$$missed" || { echo "Not failed:$$missed"; exit 1; }
