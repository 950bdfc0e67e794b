#!/usr/bin/env python3
# ============================================================================
# check_spare_budget.py : a revision's spares and new cells against 2%
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

BUDGET_PCT = 2

# Labels of the ECO report's closing figures
BASIS = "standard cells without spares"
SPENT = {"spares brought into use": "in use", "cells added": "added", "cells moved": "moved"}

FIGURE = re.compile(r"^(?P<label>[a-z][a-z ,]*?)\s{2,}(?P<value>\S+)\s*$")


def figures(report):
    found = {}
    for line in report.read_text().splitlines():
        match = FIGURE.match(line)
        if match:
            found.setdefault(match.group("label"), []).append(match.group("value"))
    values = {}
    for label in (BASIS, *SPENT):
        if label not in found:
            raise ValueError(f"no line '{label}'")
        if len(found[label]) > 1:
            raise ValueError(f"{len(found[label])} lines '{label}'")
        value = found[label][0]
        if not re.fullmatch(r"\d+", value):
            raise ValueError(f"line '{label}' holds '{value}', not a count")
        values[label] = int(value)
    return values


def main():
    parser = argparse.ArgumentParser(description="Spare budget of a revision")
    parser.add_argument("report", type=Path, help="the revision's eco.rpt")
    parser.add_argument("--name", default="spare_budget")
    args = parser.parse_args()

    try:
        values = figures(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL  {args.name}: unreadable report {args.report}: {error}")
        return 1

    # Whole cells only: 2% of 8,084 cells allows 161
    limit = values[BASIS] * BUDGET_PCT // 100
    spent = sum(values[label] for label in SPENT)
    terms = ", ".join(f"{values[label]} {short}" for label, short in SPENT.items())
    verdict, within = ("PASS", "within") if spent <= limit else ("FAIL", "over")
    print(f"{verdict}  {args.name}: {spent} spares used, added or moved {within} the limit of {limit} "
          f"({BUDGET_PCT}% of {values[BASIS]} cells without spares; {terms})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
