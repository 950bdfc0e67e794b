# ============================================================================
# checks.mk : the project's own checks of the signed-off layouts
# ============================================================================

# Each level's sign-off run leaves its final netlist and its parasitics at
# every corner; the flat timing reads those of all three levels. With REV it
# reads the revision's runs of the bank and the top, and the base's pool.
SIGNOFF_OUT  := build/signoff
FF_LIBS       = $(call corner_libs,FF)
FLAT_MACROS   = $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(ASAP7)/lib/NLDM/$(m).lib)
FLAT_REPORTS := build/flat$(if $(REV),/$(REV))

flat_run = $(SIGNOFF_OUT)/$(call rev_name,$(1)).full

# The macros' derates stand in a file of their own, read after the top's
# constraints. A spoilt case leaves it out with MACRO_SDC=none.
FLAT_MACRO_SDC := constraints/l4lb_macros.sdc

# $(call flat_timing,CORNER,LIBS,EXTRA_SDC[,none])
flat_timing = FLAT_CORNER=$(1) FLAT_LIBS="$(2) $(FLAT_MACROS)" \
  FLAT_TOP_NETLIST=$(call flat_run,l4lb_top)/layout/final.v FLAT_TOP_SPEF=$(call flat_run,l4lb_top)/parasitics/$(1).spef \
  FLAT_BANK_NETLIST=$(call flat_run,l4lb_bank)/layout/final.v FLAT_BANK_SPEF=$(call flat_run,l4lb_bank)/parasitics/$(1).spef \
  FLAT_POOL_NETLIST=$(call flat_run,l4lb_pool)/layout/final.v FLAT_POOL_SPEF=$(call flat_run,l4lb_pool)/parasitics/$(1).spef \
  FLAT_SDC=constraints/l4lb_top.func.sdc FLAT_MACRO_SDC="$(if $(filter none,$(4)),,$(FLAT_MACRO_SDC))" \
  FLAT_EXTRA_SDC="$(3)" FLAT_REPORT=$(FLAT_REPORTS)/$(1)$(if $(3)$(4),_spoilt) \
  $(PNR_SCRIPT_CMD) flow/common/flat_timing.tcl

.PHONY: flat-timing test-flat-timing
flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@$(call flat_timing,SS,$(SS_LIBS),) > $(FLAT_REPORTS)/SS.log 2>&1; s1=$$?; grep -E '^(flat|PASS|FAIL)' $(FLAT_REPORTS)/SS.log; \
	$(call flat_timing,FF,$(FF_LIBS),) > $(FLAT_REPORTS)/FF.log 2>&1; s2=$$?; grep -E '^(flat|PASS|FAIL)' $(FLAT_REPORTS)/FF.log; \
	test $$s1 -eq 0 && test $$s2 -eq 0

# A clock of half the period must fail setup, and timing without the
# macros' derates must fail at the fast corner too
test-flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@failed=0; \
	if $(call flat_timing,SS,$(SS_LIBS),tests/cases/flat_timing_half_period/extra.sdc) > $(FLAT_REPORTS)/spoilt.log 2>&1; then \
	  echo "MISS flat_timing_half_period: passed"; failed=1; \
	elif grep -q -F -f tests/cases/flat_timing_half_period/expect $(FLAT_REPORTS)/spoilt.log; then \
	  echo "OK   flat_timing_half_period: $$(grep -F -f tests/cases/flat_timing_half_period/expect $(FLAT_REPORTS)/spoilt.log)"; \
	else \
	  echo "MISS flat_timing_half_period: failed without the expected line"; tail $(FLAT_REPORTS)/spoilt.log; failed=1; \
	fi; \
	if $(call flat_timing,FF,$(FF_LIBS),,none) > $(FLAT_REPORTS)/spoilt_derate.log 2>&1; then \
	  echo "MISS flat_timing_no_macro_derate: passed"; failed=1; \
	elif grep -q -F -f tests/cases/flat_timing_no_macro_derate/expect $(FLAT_REPORTS)/spoilt_derate.log; then \
	  echo "OK   flat_timing_no_macro_derate: $$(grep -F -f tests/cases/flat_timing_no_macro_derate/expect $(FLAT_REPORTS)/spoilt_derate.log | head -1)"; \
	else \
	  echo "MISS flat_timing_no_macro_derate: failed without the expected line"; tail $(FLAT_REPORTS)/spoilt_derate.log; failed=1; \
	fi; \
	test $$failed -eq 0

# Skew and insertion delay of every level and across the hierarchy, in the
# same flat reading. The targets are the specification's (clocks section).
CLOCK_TARGETS = CLOCK_SKEW_MAX=50 CLOCK_INSERTION_MAX=300 CLOCK_OFFSET_MAX=30 \
                CLOCK_FLAT_SKEW_MAX=100 CLOCK_FLAT_INSERTION_MAX=450
clock_tree = $(CLOCK_TARGETS) $(subst flow/common/flat_timing.tcl,flow/common/clock_tree_report.tcl,$(call flat_timing,$(1),$(2),$(3)))

.PHONY: clock-tree test-clock-tree
clock-tree:
	@mkdir -p $(FLAT_REPORTS)
	@$(call clock_tree,SS,$(SS_LIBS),) > $(FLAT_REPORTS)/clock_SS.log 2>&1; s1=$$?; grep -E '^(clock|PASS|FAIL)' $(FLAT_REPORTS)/clock_SS.log; \
	$(call clock_tree,FF,$(FF_LIBS),) > $(FLAT_REPORTS)/clock_FF.log 2>&1; s2=$$?; grep -E '^(clock|PASS|FAIL)' $(FLAT_REPORTS)/clock_FF.log; \
	test $$s1 -eq 0 && test $$s2 -eq 0

# Bank 0's clock buffers slowed by half must fail
test-clock-tree:
	@mkdir -p $(FLAT_REPORTS)
	@if $(call clock_tree,SS,$(SS_LIBS),tests/cases/clock_slow_bank/extra.sdc) > $(FLAT_REPORTS)/clock_spoilt.log 2>&1; then \
	  echo "MISS clock_slow_bank: passed"; exit 1; \
	elif grep -q -F -f tests/cases/clock_slow_bank/expect $(FLAT_REPORTS)/clock_spoilt.log; then \
	  echo "OK   clock_slow_bank: $$(grep -F -f tests/cases/clock_slow_bank/expect $(FLAT_REPORTS)/clock_spoilt.log | head -1)"; \
	else \
	  echo "MISS clock_slow_bank: failed without the expected line"; tail $(FLAT_REPORTS)/clock_spoilt.log; exit 1; \
	fi

# SLVT shares, the IR-drop split, hold buffers and the own cells' power and
# area, from the levels' sign-off runs
.PHONY: check-targets test-check-targets
check-targets:
	@python3 scripts/check_targets.py --runs $(SIGNOFF_OUT) \
	  $(if $(REV),--revision $(REV) $(foreach level,$(REV_LEVELS),--run $(level)=$(call flat_run,$(level))))

# Every line of the case's expect file must be printed, and the check fail.
# The case's cells are drawn from its own LEF.
test-check-targets:
	@if python3 scripts/check_targets.py --runs tests/cases/targets_over --lef-dir tests/cases/targets_over/lef \
	    > $(FLAT_REPORTS)_targets.log 2>&1; then \
	  echo "MISS targets_over: passed"; exit 1; fi; \
	missing=0; while read -r line; do grep -q -F "$$line" $(FLAT_REPORTS)_targets.log || { echo "MISS targets_over: no '$$line'"; missing=1; }; done < tests/cases/targets_over/expect; \
	test $$missing -eq 0 && echo "OK   targets_over: $$(grep -c '^FAIL' $(FLAT_REPORTS)_targets.log) failures found"

# Power and area of each level's own cells, partitions and macros left out
OWN_POWER = build/flat/own_power$(if $(REV),_$(REV))

.PHONY: own-power
own-power:
	@python3 scripts/own_power.py $(foreach level,$(LEVELS),--run $(level)=$(call flat_run,$(level))) \
	  --text $(OWN_POWER).txt --json $(OWN_POWER).json

# The top's outline and channel checks on a spoilt placed DEF
.PHONY: test-floorplan-check-top
test-floorplan-check-top: $(BUILD)/l4lb_top/placed.def
	@case=top_wide_channel; dir=tests/cases/$$case; out=$(BUILD_FLOW)/tests/$$case; \
	rm -rf $$out; mkdir -p $$out; \
	EDIT_LEFS="$(call LEVEL_LEFS,l4lb_top)" EDIT_IN=$(BUILD)/l4lb_top/placed.def EDIT_OUT=$$out/spoilt.def \
	  $(PNR_SCRIPT_CMD) $$dir/edit.tcl > $$out/edit.log 2>&1 || { echo "$$case: edit failed"; exit 1; }; \
	if $(call check_floorplan,l4lb_top,$$out/spoilt.def) > $$out/result.txt 2>&1; then \
	  echo "MISS $$case: the check passed a spoilt input"; exit 1; \
	elif grep -q -F -f $$dir/expect $$out/result.txt; then \
	  echo "OK   $$case: $$(grep -F -f $$dir/expect $$out/result.txt)"; \
	else \
	  echo "MISS $$case: failed without the expected line"; tail $$out/result.txt; exit 1; \
	fi

# Hold buffers of each level sorted by the endpoints that they serve, at FF.
# HOLD_RUNS may point at another build's sign-off runs, whose partition
# views stand beside them.
HOLD_RUNS    ?= $(SIGNOFF_OUT)
HOLD_VIEWS   ?= $(HOLD_RUNS)/..
HOLD_REPORTS ?= build/hold_classes

hold_classes = HOLD_LEVEL=$(1) \
  HOLD_NETLIST=$(HOLD_RUNS)/$(1).full/layout/final.v HOLD_SPEF=$(HOLD_RUNS)/$(1).full/parasitics/FF.spef \
  HOLD_LIBS="$(FF_LIBS) $(foreach m,$(MACROS_$(1)),$(ASAP7)/lib/NLDM/$(m).lib) $(foreach p,$(BLOCKS_$(1)),$(HOLD_VIEWS)/$(p)/$(p)_fast.lib)" \
  HOLD_SDC=constraints/$(1).func.sdc HOLD_SHIFT_SDC=constraints/$(1).shift.sdc HOLD_REPORT=$(HOLD_REPORTS)/$(1).rpt \
  $(PNR_SCRIPT_CMD) flow/common/hold_classes.tcl

HOLD_TARGETS := $(addprefix hold-classes-,$(LEVELS))

.PHONY: hold-classes $(HOLD_TARGETS)
hold-classes: $(HOLD_TARGETS)

$(HOLD_TARGETS): hold-classes-%:
	@mkdir -p $(HOLD_REPORTS)
	@$(call hold_classes,$*) > $(HOLD_REPORTS)/$*.log 2>&1; status=$$?; \
	grep -E '^(hold-classes|FAIL)' $(HOLD_REPORTS)/$*.log; \
	test $$status -eq 0 || { tail -3 $(HOLD_REPORTS)/$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Top of a revision
# ----------------------------------------------------------------------------
# A revision's top keeps the base's routed layout. Its configuration's
# [frozen] table starts from the base top's routed netlist, which holds no
# pins or outline. Here the revision's top and its GDS merge must read the
# base top's signed-off DEF unchanged, and the revision's bank LEF must have
# the base's outline, pins and pin order. The blocks' reports that the
# levels check reads must be the runs that signoff-all writes.
REVISION_TOP_REPORTS = $(FLAT_REPORTS)/revision_top

# $(call revision_top,EXTRA OPTIONS)
revision_top = python3 scripts/check_revision_top.py \
  --config signoff/$(call rev_name,l4lb_top).toml --base-config signoff/l4lb_top.toml \
  --base-run $(SIGNOFF_OUT)/l4lb_top.full --merged-def $(REV_DIR)/l4lb_top/flow/results/asap7/l4lb_top/base/6_final.def \
  $(foreach level,$(PARTITIONS),--run $(level)=$(call flat_run,$(level))) $(1)

.PHONY: check-revision-top test-check-revision-top
check-revision-top:
	@test -n "$(REV)" || { echo "check-revision-top: REV must name a revision"; exit 1; }
	@$(call revision_top,)

# The revision's bank LEF with one pin moved must fail
test-check-revision-top:
	@test -n "$(REV)" || { echo "test-check-revision-top: REV must name a revision"; exit 1; }
	@case=revision_lef_pin_moved; dir=tests/cases/$$case; out=$(REVISION_TOP_REPORTS)/$$case; \
	lef=$(call rev_layout,l4lb_bank)/l4lb_bank.lef; \
	rm -rf $$out; mkdir -p $$out; \
	sed -f $$dir/edit.sed $$lef > $$out/l4lb_bank.lef; \
	if cmp -s $$out/l4lb_bank.lef $$lef; then \
	  echo "MISS $$case: the edit changed nothing"; exit 1; \
	elif $(call revision_top,--lef $$out/l4lb_bank.lef) > $$out/result.txt 2>&1; then \
	  echo "MISS $$case: the check passed a spoilt input"; exit 1; \
	elif grep -q -F -f $$dir/expect $$out/result.txt; then \
	  echo "OK   $$case: $$(grep -F -f $$dir/expect $$out/result.txt | head -1)"; \
	else \
	  echo "MISS $$case: failed without the expected line"; tail $$out/result.txt; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Floorplan of a revision
# ----------------------------------------------------------------------------
# The revision's routed bank with its die widened must fail the floorplan
# check, which holds a revision to the base's outline.
.PHONY: test-floorplan-check-revision
test-floorplan-check-revision:
	@test -n "$(REV)" || { echo "test-floorplan-check-revision: REV must name a revision"; exit 1; }
	@case=revision_outline_moved; dir=tests/cases/$$case; out=$(call rev_flow,l4lb_bank)/tests/$$case; \
	rm -rf $$out; mkdir -p $$out; \
	EDIT_LEFS="$(call LEVEL_LEFS,l4lb_bank)" EDIT_IN=$(call FLOORPLAN_DEF,l4lb_bank) EDIT_OUT=$$out/spoilt.def \
	  $(PNR_SCRIPT_CMD) $$dir/edit.tcl > $$out/edit.log 2>&1 || { echo "MISS $$case: edit failed"; exit 1; }; \
	if $(call check_floorplan,l4lb_bank,$$out/spoilt.def) > $$out/result.txt 2>&1; then \
	  echo "MISS $$case: the check passed a spoilt input"; exit 1; \
	elif grep -q -F -f $$dir/expect $$out/result.txt; then \
	  echo "OK   $$case: $$(grep -F -f $$dir/expect $$out/result.txt)"; \
	else \
	  echo "MISS $$case: failed without the expected line"; tail $$out/result.txt; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Spares and masks of a revision
# ----------------------------------------------------------------------------
# A revision is a metal-only change of the routed bank: it brings spare
# cells into use and adds, moves, resizes or removes no cell. The spares
# that it uses, with any cell added or moved, must stay within 2% of the
# bank's standard cells without spares, as its ECO report counts them.
spare_budget = python3 scripts/check_spare_budget.py --name "spare_budget $(REV)" $(1)

.PHONY: check-spare-budget test-check-spare-budget
check-spare-budget:
	@test -n "$(REV)" || { echo "check-spare-budget: REV must name a revision"; exit 1; }
	@$(call spare_budget,$(call rev_layout,l4lb_bank)/eco.rpt)

# The revision's report with its spares in use one past the budget must fail
test-check-spare-budget:
	@test -n "$(REV)" || { echo "test-check-spare-budget: REV must name a revision"; exit 1; }
	@case=spare_budget_over; dir=tests/cases/$$case; out=$(call rev_flow,l4lb_bank)/tests/$$case; \
	report=$(call rev_layout,l4lb_bank)/eco.rpt; \
	rm -rf $$out; mkdir -p $$out; \
	awk -f $$dir/edit.awk $$report > $$out/eco.rpt; \
	if cmp -s $$out/eco.rpt $$report; then \
	  echo "MISS $$case: the edit changed nothing"; exit 1; \
	elif $(call spare_budget,$$out/eco.rpt) > $$out/result.txt 2>&1; then \
	  echo "MISS $$case: the check passed a spoilt input"; exit 1; \
	elif grep -q -F -f $$dir/expect $$out/result.txt; then \
	  echo "OK   $$case: $$(grep -F -f $$dir/expect $$out/result.txt | head -1)"; \
	else \
	  echo "MISS $$case: failed without the expected line"; tail $$out/result.txt; exit 1; \
	fi

# The revision's bank GDS against the base's, layer by layer, flattened. A
# metal-only change may differ on M1 to M9 and V0 to V9 alone; the script
# holds the list of base layers. The list stands beside the revision's
# routed bank, and its hand-off manifest names the changed masks from it.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_DIFF       = $(call rev_layout,l4lb_bank)/mask_diff.txt

# $(call mask_diff,REVISED GDS)
mask_diff = $(KLAYOUT_PYTHON) scripts/mask_diff.py --name "mask_diff $(REV)" --base-layers \
  --layer-properties $(ASAP7)/KLayout/asap7.lyp --technology $(ASAP7)/KLayout/asap7.lyt \
  $(BUILD)/l4lb_bank/final.gds $(1)

.PHONY: mask-diff test-mask-diff
mask-diff:
	@test -n "$(REV)" || { echo "mask-diff: REV must name a revision"; exit 1; }
	@$(call mask_diff,$(call rev_dir,l4lb_bank)/final.gds) > $(MASK_DIFF) 2>&1; status=$$?; \
	grep -E '^(mask_diff|PASS|FAIL)' $(MASK_DIFF); \
	test $$status -eq 0 || { tail -3 $(MASK_DIFF); exit 1; }

# A copy of the revision's GDS with one gate moved must fail
test-mask-diff:
	@test -n "$(REV)" || { echo "test-mask-diff: REV must name a revision"; exit 1; }
	@case=mask_base_layer_changed; dir=tests/cases/$$case; out=$(call rev_flow,l4lb_bank)/tests/$$case; \
	rm -rf $$out; mkdir -p $$out; \
	$(KLAYOUT_PYTHON) $$dir/edit.py $(call rev_dir,l4lb_bank)/final.gds $$out/spoilt.gds > $$out/edit.log 2>&1 \
	  || { echo "MISS $$case: edit failed"; tail -3 $$out/edit.log; exit 1; }; \
	if $(call mask_diff,$$out/spoilt.gds) > $$out/result.txt 2>&1; then \
	  echo "MISS $$case: the check passed a spoilt input"; exit 1; \
	elif grep -q -F -f $$dir/expect $$out/result.txt; then \
	  echo "OK   $$case: $$(grep -F -f $$dir/expect $$out/result.txt | head -1)"; \
	else \
	  echo "MISS $$case: failed without the expected line"; tail $$out/result.txt; exit 1; \
	fi
