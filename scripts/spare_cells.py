#!/usr/bin/env python3
# ============================================================================
# spare_cells.py : spare cells of a routed DEF, listed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_")
PLACEMENT = re.compile(
    r"^-\s+(?P<instance>\S+)\s+(?P<cell>\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*"
    r"\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s*(?P<orientation>\w+)", re.S)


def components(path):
    units, statement, inside = None, "", False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += " " + text
                if text.endswith(";"):
                    yield units, statement.strip()
                    statement = ""


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed DEF")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", help="the DEF's name in the header")
    args = parser.parse_args()

    spares, placed = [], 0
    for units, statement in components(args.def_file):
        if not statement.startswith("-"):
            continue
        if units is None:
            sys.exit(f"{args.def_file}: no UNITS DISTANCE MICRONS ahead of the components")
        match = PLACEMENT.match(statement)
        if not match:
            name = statement.split()[1]
            if SPARE.match(name.replace("\\", "")):
                sys.exit(f"{args.def_file}: spare {name} has no placement")
            continue
        placed += 1
        instance = match.group("instance").replace("\\", "")
        if SPARE.match(instance):
            spares.append((instance, match.group("cell"), int(match.group("x")) / units,
                           int(match.group("y")) / units, match.group("orientation")))
    if not placed:
        sys.exit(f"{args.def_file}: no placed components")

    spares.sort(key=lambda spare: natural(spare[0]))
    print(f"# Spare cells of {args.level}: {len(spares)}, from {args.source or args.def_file}"
          f" by scripts/spare_cells.py")
    print(f"# {'instance':<22} {'cell':<22} {'x_um':>9} {'y_um':>9}  orientation")
    for instance, cell, x, y, orientation in spares:
        print(f"  {instance:<22} {cell:<22} {x:>9.3f} {y:>9.3f}  {orientation}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
