#!/bin/bash
# ============================================================================
# release_verdicts.sh : verdict lines of the --release sign-off runs
# ============================================================================
# Usage: scripts/release_verdicts.sh LOG... > runs/release_verdicts.txt
# Each LOG is the output of one `signoff run signoff/NAME.toml --release`.
# Prints the check lines and the verdict of each, under "== NAME". Exits 1
# when a log is missing or ends without a verdict line.

set -euo pipefail
test $# -gt 0 || { echo "usage: release_verdicts.sh LOG..." >&2; exit 1; }
status=0
for log in "$@"; do
  name=$(basename "$log" .release.log)
  echo "== $name"
  if ! test -r "$log"; then
    echo "release_verdicts.sh: cannot read $log" >&2; status=1; continue
  fi
  grep -E '^(PASS|FAIL|N/A|OPEN|ERROR) ' "$log" || true
  verdict=$(tail -n 1 "$log")
  case $verdict in
    SIGNOFF\ *) echo "$verdict" ;;
    *) echo "release_verdicts.sh: $log ends without a verdict" >&2; status=1 ;;
  esac
  echo
done
exit $status
