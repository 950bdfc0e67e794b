#!/bin/bash
# ============================================================================
# ci.sh : continuous-integration checks, one line a check
# ============================================================================

set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# signoff_only LEVEL CHECKS [EXTRA...]
# A partial verdict still fails here when any check that ran failed.
signoff_only() {
  local level=$1
  local checks=$2
  shift 2
  local out=build/signoff/ci_$level
  signoff run "signoff/$level.toml" --only "$checks" --out "$out" "$@" | tee "$logs/signoff_$level.txt"
  test "${PIPESTATUS[0]}" -eq 0 || return 1
  ! grep -q '^FAIL' "$logs/signoff_$level.txt"
}

# ----------------------------------------------------------------------------
# Function checks of both revisions, beside the steps below
# ----------------------------------------------------------------------------
# They take about nine minutes and read no file that the other steps write,
# so they run in the background and are judged at the end.
(make eco-function-rev1 eco-function-rev2 > "$logs/revisions_background.log" 2>&1
 echo $? > "$logs/revisions_background.status") &
revisions=$!
revisions_start=$SECONDS

# ----------------------------------------------------------------------------
# Function: lock, design and bench of every level, coverage and mutants
# of the whole engine
# ----------------------------------------------------------------------------
step function_l4lb_top signoff_only l4lb_top lock,design,bench,coverage,mutants
for level in l4lb_bank l4lb_pool; do
  step "function_$level" signoff_only "$level" lock,design,bench
done

# ----------------------------------------------------------------------------
# Bank through global placement, with constraint, macro and supply checks
# ----------------------------------------------------------------------------
step flow_bank make ci-flow
step equivalence_bank make equiv-l4lb_bank
step floorplan_bank make check-floorplan-l4lb_bank

# ----------------------------------------------------------------------------
# Early sign-off of every level
# ----------------------------------------------------------------------------
step early_bank make place-l4lb_bank
step early_bank_signoff signoff run signoff/l4lb_bank.toml --early build/l4lb_bank/placed.def --out build/signoff/ci_l4lb_bank.early
step early_pool_signoff bash -c "make synth-l4lb_pool && signoff run signoff/l4lb_pool.toml --early build/l4lb_pool/synth.v --out build/signoff/ci_l4lb_pool.early"
step early_top_signoff bash -c "make synth-l4lb_top && signoff run signoff/l4lb_top.toml --early build/l4lb_top/synth.v --out build/signoff/ci_l4lb_top.early"

# ----------------------------------------------------------------------------
# The project's own checks, each on a spoilt input that it must refuse
# ----------------------------------------------------------------------------
step four_state_reset make xcheck
step refuse_ci_flow make test-ci-flow-checks
step refuse_four_state make test-xcheck
step refuse_assertions make test-assertions
step refuse_targets make test-check-targets
step refuse_floorplan make test-floorplan-check
step refuse_equivalence make test-equiv-check

wait $revisions
echo "      revisions took $((SECONDS - revisions_start)) s"
step function_revisions bash -c "cat $logs/revisions_background.log; exit \$(cat $logs/revisions_background.status)"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
