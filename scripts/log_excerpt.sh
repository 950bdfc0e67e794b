#!/bin/bash
# ============================================================================
# log_excerpt.sh : the project's own checks out of a make signoff log
# ============================================================================
# Usage: scripts/log_excerpt.sh LOG > runs/own_checks.txt
# Keeps the verdict and figure lines of the own checks (flat timing, clock
# tree, targets, four-state reset, scan shift, floorplan with a revision's
# utilization figure, hold classes) and
# the last line of each sign-off run, and heads each functional revision's
# part with "== <revision>", taken from the first sign-off command of that
# revision. Per-chain scan lines are left out. Exits 1 when the log holds
# no such line, so that an empty or wrong file is not taken for a record.

set -euo pipefail
log=${1:?usage: log_excerpt.sh LOG}
test -r "$log" || { echo "log_excerpt.sh: cannot read $log" >&2; exit 1; }

awk '
  match($0, /signoff run signoff\/l4lb_[a-z]+\.rev[0-9]+\.toml/) {
    name = substr($0, RSTART, RLENGTH); sub(/\.toml$/, "", name); sub(/.*\./, "", name)
    if (name != current) { print ""; print "== " name; current = name }
    next
  }
  /^(flat |clock |XCHECK |SCAN (PASS|FAIL) |hold-classes |SIGNOFF |Not passed|Sign-off did not pass)/ { print; kept++; next }
  /^(PASS|FAIL|OK  |MISS|INFO) / { print; kept++; next }
  END { if (kept == 0) { print "log_excerpt.sh: no check line found" > "/dev/stderr"; exit 1 } }
' "$log"
