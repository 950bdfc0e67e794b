# ============================================================================
# eco.mk : functional revisions built as patched copies and checked
# ============================================================================

ECO_BUILD    := build/eco
ECO_SIGNOFF  ?= build/signoff
ECO_REVS     := rev1 rev2
ECO_LEVELS   := l4lb_bank l4lb_top
ECO_CONTENTS := Makefile design.json designs rtl tb constraints signoff model doc flow tools scripts eco

# Folders whose paths the design descriptions of a copy point into it, as
# alternatives of a regular expression
ECO_SOURCE_FOLDERS := rtl|tb|doc|model|flow|constraints
ECO_DESIGNS        := design.json $(wildcard designs/*.json)

# Revision 2 applies on top of revision 1
ECO_PATCHES_rev1 := eco/rev1_eviction/rtl.patch eco/rev1_eviction/tb.patch
ECO_PATCHES_rev2 := $(ECO_PATCHES_rev1) eco/rev2_telemetry/rtl.patch eco/rev2_telemetry/tb.patch

ECO_SOURCES := $(shell find $(ECO_CONTENTS) -type f 2>/dev/null)

.PHONY: eco-copy eco-function eco-mutants
eco-copy:     $(addprefix eco-copy-,$(ECO_REVS))
eco-function: $(addprefix eco-function-,$(ECO_REVS))
eco-mutants:  $(addprefix eco-mutants-,$(ECO_REVS))

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# A hunk that needs an offset or fuzz fails as well, because the patches
# must match the frozen sources line for line. A copy is made again whenever
# a source or a patch changes. Only the copied folders are replaced, because
# the layout of a revision is built beside them in the same folder. The
# copy's design descriptions name its own sources, so that sign-off, which
# runs from the project's root, reads the patched RTL and testbench.
define eco_copy_rule
.PHONY: eco-copy-$(1)
eco-copy-$(1): $(ECO_BUILD)/$(1).stamp

$(ECO_BUILD)/$(1).stamp: $(ECO_SOURCES)
	rm -f $$@
	mkdir -p $(ECO_BUILD)/$(1)
	cd $(ECO_BUILD)/$(1) && rm -rf $(ECO_CONTENTS)
	cp -a $(ECO_CONTENTS) $(ECO_BUILD)/$(1)/
	@for patch in $(ECO_PATCHES_$(1)); do \
	  echo "apply $$$$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD)/$(1) \
	    < $$$$patch > $(ECO_BUILD)/$(1).patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/$(1).patch.log; exit 1; }; \
	  if grep -Eq 'offset|fuzz|FAILED|rej' $(ECO_BUILD)/$(1).patch.log; then \
	    cat $(ECO_BUILD)/$(1).patch.log; echo "$$$$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	for design in $(ECO_DESIGNS); do \
	  sed -E 's#"($(ECO_SOURCE_FOLDERS))/#"$(ECO_BUILD)/$(1)/\1/#g' $$$$design \
	    > $(ECO_BUILD)/$(1)/$$$$design || exit 1; \
	done
	touch $$@
endef
$(foreach rev,$(ECO_REVS),$(eval $(call eco_copy_rule,$(rev))))

# ----------------------------------------------------------------------------
# Sign-off function checks of each revision
# ----------------------------------------------------------------------------
# Each revision has a configuration of its own for the bank and the top in
# signoff/, run from the project's root.
define eco_check_rules
.PHONY: eco-function-$(1) eco-mutants-$(1)
eco-function-$(1): eco-copy-$(1)
	@failed=""; \
	for level in $(ECO_LEVELS); do \
	  signoff run signoff/$$$$level.$(1).toml --only lock,design,bench \
	    --out $(ECO_SIGNOFF)/$$$$level.$(1).function || failed="$$$$failed $$$$level"; \
	done; \
	test -z "$$$$failed" || { echo "$(1) function checks failed:$$$$failed"; exit 1; }

# Coverage and mutants of the bank, the only level whose RTL changes
eco-mutants-$(1): eco-copy-$(1)
	signoff run signoff/l4lb_bank.$(1).toml --only bench,coverage,mutants \
	  --out $(ECO_SIGNOFF)/l4lb_bank.$(1).mutants
endef
$(foreach rev,$(ECO_REVS),$(eval $(call eco_check_rules,$(rev))))

# ----------------------------------------------------------------------------
# Layout of a revision
# ----------------------------------------------------------------------------
# The revision that REV names is laid out from the base's routed levels as
# they stand: make's -o holds them, so that a revision never builds the base
# again. Sign-off then runs with the same REV (make REV=rev1 signoff-all).
ECO_BASE_FILES = $(patsubst ./%,%,$(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/$(level).lef))

.PHONY: eco-build
eco-build:
	@test -n "$(filter $(REV),$(ECO_REVS))" || { echo "eco-build: REV must name one of $(ECO_REVS)"; exit 1; }
	@$(MAKE) --no-print-directory REV= $(addprefix -o ,$(ECO_BASE_FILES)) eco-$(REV) eco-top-$(REV) eco-top-views-$(REV)

# ----------------------------------------------------------------------------
# Hand-off of each revision
# ----------------------------------------------------------------------------
# Beside the base's, in build/handoff/<rev>/
define eco_handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): eco-views-$(1) eco-top-$(1) eco-top-views-$(1)
	@$$(MAKE) --no-print-directory REV=$(1) handoff
endef
$(foreach rev,$(ECO_REVS),$(eval $(call eco_handoff_rules,$(rev))))

ifeq ($(REV),)
handoff: $(addprefix handoff-,$(ECO_REVS))
endif
