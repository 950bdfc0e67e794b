#!/usr/bin/env python3
# ============================================================================
# check_targets.py : SLVT share and IR-drop split of the signed-off levels
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("l4lb_top", "l4lb_bank", "l4lb_pool")
PARTITIONS = ("l4lb_bank", "l4lb_pool")

# Targets of the specification
SLVT_SHARE_PCT = 35.0
TOP_DROP_PCT = 2.0
PARTITION_DROP_PCT = 1.0
RAIL_DROP_PCT = 3.0

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)


def slvt_share(netlist):
    text = netlist.read_text()
    flavours = [match.group(2) for match in CELL.finditer(text)]
    if not flavours:
        raise ValueError(f"{netlist}: no standard cell found")
    return 100.0 * flavours.count("SL") / len(flavours), len(flavours)


def figure(report, name):
    data = json.loads(report.read_text())
    entry = data["figures"].get(name)
    if entry is None:
        raise ValueError(f"{report}: no figure {name}")
    return entry["value"] if isinstance(entry, dict) else entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--suffix", default=".full", help="run folder suffix after the level's name")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's run folder in place of the one under --runs")
    options = parser.parse_args()
    folders = {level: Path(options.runs) / f"{level}{options.suffix}" for level in LEVELS}
    for entry in options.run:
        level, _, folder = entry.partition("=")
        if level not in folders or not folder:
            raise ValueError(f"--run {entry}: wanted one of {', '.join(LEVELS)}, '=' and a folder")
        folders[level] = Path(folder)
    failed = 0

    # SLVT share of each level's final netlist
    for level in LEVELS:
        share, cells = slvt_share(folders[level] / "layout" / "final.v")
        verdict = "PASS" if share <= SLVT_SHARE_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  slvt_share {level}: {share:.1f}% of {cells} cells (at most {SLVT_SHARE_PCT}%)")

    # Static drop, split between the levels
    drops = {level: figure(folders[level] / "report.json", "ir_drop_pct") for level in LEVELS}
    checks = [("top", drops["l4lb_top"], TOP_DROP_PCT)]
    checks += [(level, drops[level], PARTITION_DROP_PCT) for level in PARTITIONS]
    worst_partition = max(drops[level] for level in PARTITIONS)
    checks.append(("rail, top and worst partition", drops["l4lb_top"] + worst_partition, RAIL_DROP_PCT))
    for name, value, limit in checks:
        verdict = "PASS" if value <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  ir_drop {name}: {value:.2f}% (at most {limit}%)")

    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  cannot check the targets: {error}")
        sys.exit(1)
