#!/usr/bin/env python3
# ============================================================================
# check_targets.py : area, power and cell targets of the signed-off levels
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import own_power

LEVELS = ("l4lb_top", "l4lb_bank", "l4lb_pool")
PARTITIONS = ("l4lb_bank", "l4lb_pool")

# Targets of the specification
SLVT_SHARE_PCT = 35.0
TOP_DROP_PCT = 2.0
PARTITION_DROP_PCT = 1.0
RAIL_DROP_PCT = 3.0

# Aims of release 1.3
BANK_SLVT_OUTSIDE_CLUSTERS_PCT = 2.0
HOLD_BUFFERS_MAX = {"l4lb_top": 629, "l4lb_bank": 287, "l4lb_pool": 357}

# Own cells of release 1.2, from the release 1.2 rebuild, signoff --only power.
# Keyed by run name. The revisions' tops keep the base top's cells and were
# not measured alone, so they are held to the base top's figures.
OWN_POWER_MW = {"l4lb_top": 6.5618, "l4lb_bank": 1.6410, "l4lb_pool": 3.3508,
                "l4lb_bank.rev1": 1.6723, "l4lb_bank.rev2": 1.6768}
OWN_AREA_UM2 = {"l4lb_top": 3288.01, "l4lb_bank": 1254.13, "l4lb_pool": 2759.47,
                "l4lb_bank.rev1": 1254.13, "l4lb_bank.rev2": 1254.13}

BANK_CONFIG = Path(__file__).resolve().parent.parent / "flow" / "l4lb_bank" / "config.mk"

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\S+)\s*\(", re.MULTILINE)
HOLD = re.compile(r"^hold[0-9]+$")
ISLAND = re.compile(r"^spare_([0-9]+)_")


def cells(netlist):
    found = [(match.group(2), match.group(3)) for match in CELL.finditer(netlist.read_text())]
    if not found:
        raise ValueError(f"{netlist}: no standard cell found")
    return found


def slvt_share(netlist):
    flavours = [flavour for flavour, _ in cells(netlist)]
    return 100.0 * flavours.count("SL") / len(flavours), len(flavours)


def tcl_words(text):
    words, depth, word = [], 0, ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces")
        if depth == 0 and character.isspace():
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if depth:
        raise ValueError("unbalanced braces")
    return words + [word] if word else words


def spare_clusters(config):
    lines = config.read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^export\s+SPARE_CLUSTERS\s*:?=\s*(.*)$", line)
        if not match:
            continue
        value = match.group(1)
        while value.endswith("\\"):
            index += 1
            if index == len(lines):
                raise ValueError(f"{config}: SPARE_CLUSTERS runs past the end of the file")
            value = value[:-1] + " " + lines[index]
        words = tcl_words(value)
        if not words or len(words) % 2:
            raise ValueError(f"{config}: SPARE_CLUSTERS holds {len(words)} words, not pairs of place and mix")
        return len(words) // 2
    raise ValueError(f"{config}: no SPARE_CLUSTERS")


# Islands are numbered as spares.tcl places them: the grid, lines and
# channel ends first and the clusters last. The bank's last islands are its
# clusters, as many as SPARE_CLUSTERS holds places.
def slvt_outside_clusters(netlist, clusters):
    found = cells(netlist)
    islands = {int(match.group(1)) for _, name in found for match in [ISLAND.match(name)] if match}
    if not islands or sorted(islands) != list(range(1, max(islands) + 1)):
        raise ValueError(f"{netlist}: spare islands {sorted(islands)[:5]}... are not numbered from 1 without a gap")
    if clusters > len(islands):
        raise ValueError(f"{netlist}: {clusters} spare clusters and {len(islands)} islands")
    cluster_islands = set(range(max(islands) - clusters + 1, max(islands) + 1))
    outside = 0
    for flavour, name in found:
        match = ISLAND.match(name)
        if flavour == "SL" and not (match and int(match.group(1)) in cluster_islands):
            outside += 1
    return 100.0 * outside / len(found), len(found), sorted(cluster_islands)


def hold_buffers(netlist):
    return sum(1 for _, name in cells(netlist) if HOLD.match(name))


def figure(report, name):
    data = json.loads(report.read_text())
    entry = data["figures"].get(name)
    if entry is None:
        raise ValueError(f"{report}: no figure {name}")
    return entry["value"] if isinstance(entry, dict) else entry


def verdict(passed):
    return "PASS" if passed else "FAIL"


def check_slvt(folders):
    for level in LEVELS:
        share, count = slvt_share(folders[level] / "layout" / "final.v")
        yield share <= SLVT_SHARE_PCT, f"slvt_share {level}: {share:.1f}% of {count} cells (at most {SLVT_SHARE_PCT}%)"


def check_drops(folders):
    drops = {level: figure(folders[level] / "report.json", "ir_drop_pct") for level in LEVELS}
    checks = [("top", drops["l4lb_top"], TOP_DROP_PCT)]
    checks += [(level, drops[level], PARTITION_DROP_PCT) for level in PARTITIONS]
    worst_partition = max(drops[level] for level in PARTITIONS)
    checks.append(("rail, top and worst partition", drops["l4lb_top"] + worst_partition, RAIL_DROP_PCT))
    for name, value, limit in checks:
        yield value <= limit, f"ir_drop {name}: {value:.2f}% (at most {limit}%)"


def check_bank_slvt(folders):
    clusters = spare_clusters(BANK_CONFIG)
    share, count, islands = slvt_outside_clusters(folders["l4lb_bank"] / "layout" / "final.v", clusters)
    left_out = " and ".join(f"spare_{island}_" for island in islands)
    yield (share <= BANK_SLVT_OUTSIDE_CLUSTERS_PCT,
           f"slvt_outside_spare_clusters l4lb_bank: {share:.1f}% of {count} cells, {left_out} left out "
           f"(at most {BANK_SLVT_OUTSIDE_CLUSTERS_PCT}%)")


def check_hold(folders):
    for level in LEVELS:
        count = hold_buffers(folders[level] / "layout" / "final.v")
        limit = HOLD_BUFFERS_MAX[level]
        yield count <= limit, f"hold_buffers {level}: {count} (at most {limit})"


def release_figure(table, level, revision):
    if revision and f"{level}.{revision}" in table:
        return table[f"{level}.{revision}"], f"release 1.2 of {level}.{revision}"
    if revision:
        return table[level], "release 1.2 of the base, no revision figure"
    return table[level], "release 1.2"


def check_own(folders, lef_dir, revised):
    masters = own_power.cell_masters(lef_dir)
    for level in LEVELS:
        own = own_power.own_power(level, folders[level], masters)["own"]
        revision = revised.get(level)
        power, power_basis = release_figure(OWN_POWER_MW, level, revision)
        area, area_basis = release_figure(OWN_AREA_UM2, level, revision)
        yield (round(own["total_mw"], 4) <= power,
               f"own_power {level}: {own['total_mw']:.4f} mW (at most {power:.4f} mW, {power_basis})")
        yield (round(own["area_um2"], 2) <= area,
               f"own_area {level}: {own['area_um2']:.2f} um2 (at most {area:.2f} um2, {area_basis})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--suffix", default=".full", help="run folder suffix after the level's name")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's run folder in place of the one under --runs")
    parser.add_argument("--revision", help="the revision that the --run folders hold")
    parser.add_argument("--lef-dir", type=Path, help="folder of the kit's cell LEFs (default: $FLOW_HOME's)")
    options = parser.parse_args()
    folders = {level: Path(options.runs) / f"{level}{options.suffix}" for level in LEVELS}
    revised = {}
    for entry in options.run:
        level, _, folder = entry.partition("=")
        if level not in folders or not folder:
            raise ValueError(f"--run {entry}: wanted one of {', '.join(LEVELS)}, '=' and a folder")
        folders[level] = Path(folder)
        if options.revision:
            revised[level] = options.revision

    # One check that can't read its input fails alone, and the others still run
    checks = [
        ("slvt_share", check_slvt(folders)),
        ("ir_drop", check_drops(folders)),
        ("slvt_outside_spare_clusters", check_bank_slvt(folders)),
        ("hold_buffers", check_hold(folders)),
        ("own_power", check_own(folders, options.lef_dir, revised)),
    ]
    failed = 0
    for name, lines in checks:
        try:
            for passed, text in lines:
                failed += not passed
                print(f"{verdict(passed)}  {text}")
        except (OSError, ValueError, KeyError, own_power.OwnPowerError) as error:
            failed += 1
            print(f"FAIL  {name}: cannot check: {error}")

    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  cannot check the targets: {error}")
        sys.exit(1)
