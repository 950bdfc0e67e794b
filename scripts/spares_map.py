#!/usr/bin/env python3
# ============================================================================
# spares_map.py : picture of a routed DEF's spare cells over its floorplan
# ============================================================================
#
# Draws the die, the macros and partitions (sized from the LEF files), the
# level's own standard cells as grey points and each spare cell as a square
# coloured by its kind: gates red, SLVT gates orange, flops blue, tie cells
# black. A spare whose output drives a load in the DEF is drawn green, so a
# revision's picture shows the spares that it brought into use. The picture
# is written as ImageMagick's vector format and drawn by `convert`.

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SPARE = re.compile(r"^spare_")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
OUTPUT_PINS = {"Y", "L", "H", "CON", "SN"}
FLOPS = ("SDF", "DFF")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def statements(path, section):
    """Statements of one DEF section, each joined onto a single line."""
    statement, inside = "", False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith(section + " "):
                    inside = True
                continue
            if text.startswith("END " + section):
                return
            statement += " " + text
            if text.endswith(";"):
                yield statement.strip()
                statement = ""
    if not inside:
        sys.exit(f"{path}: no {section} section")


def header(path):
    units = die = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif text.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA ahead of the components")
    return units, die


def macro_sizes(lef_files):
    sizes, name = {}, None
    for lef in lef_files:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare cells of a routed DEF")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--title", default="")
    parser.add_argument("--size", type=int, default=1000, help="long side in pixels")
    args = parser.parse_args()

    units, die = header(args.def_file)
    sizes = macro_sizes(args.lef)
    cells, macros, spares = [], [], {}
    for statement in statements(args.def_file, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        instance, cell = words[1].replace("\\", ""), words[2]
        match = PLACED.search(statement)
        if not match:
            if SPARE.match(instance):
                sys.exit(f"{args.def_file}: spare {instance} has no placement")
            continue
        x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
        if cell not in sizes:
            sys.exit(f"{args.def_file}: no LEF gives the size of {cell}")
        width, height = sizes[cell]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if SPARE.match(instance):
            spares[instance] = [cell, box, False]
        elif height > 1.0:
            macros.append((instance, box))
        elif not cell.startswith(PHYSICAL):
            cells.append(box)
    if not spares:
        sys.exit(f"{args.def_file}: no spare cells")

    # A gate is in use when its output has a load. A flop's output stands
    # in its scan chain anyway, so a flop is in use when its D is no longer
    # on a tie cell's net.
    for statement in statements(args.def_file, "NETS"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        names = [(instance.replace("\\", ""), pin) for instance, pin in pins]
        tied = any(instance in spares and spares[instance][0].startswith("TIELO")
                   for instance, _ in names)
        for instance, pin in names:
            if instance not in spares:
                continue
            flop = spares[instance][0].startswith(FLOPS)
            if flop and pin == "D" and not tied:
                spares[instance][2] = True
            elif not flop and pin in OUTPUT_PINS and len(names) > 1:
                spares[instance][2] = True

    x0, y0, x1, y1 = (value / units for value in die)
    scale = args.size / max(x1 - x0, y1 - y0)
    margin, legend = 10, 30 + 18 * 5
    width = int((x1 - x0) * scale) + 2 * margin
    height = int((y1 - y0) * scale) + 2 * margin + legend

    def px(x, y):
        return margin + (x - x0) * scale, margin + (y1 - y) * scale

    lines = [f"viewbox 0 0 {width} {height}", "fill white",
             f"rectangle 0,0 {width},{height}", "stroke black", "stroke-width 1", "fill none"]
    left, top = px(x0, y1)
    right, bottom = px(x1, y0)
    lines.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    lines += ["stroke #7a8fa8", "fill #dbe6f2"]
    for _, (bx0, by0, bx1, by1) in macros:
        left, top = px(bx0, by1)
        right, bottom = px(bx1, by0)
        lines.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    lines += ["stroke none", "fill #a0a0a0"]
    for bx0, by0, bx1, by1 in cells:
        cx, cy = px((bx0 + bx1) / 2, (by0 + by1) / 2)
        lines.append(f"point {cx:.0f},{cy:.0f}")
    counts = {}
    for instance, (cell, box, used) in sorted(spares.items()):
        if used and not cell.startswith("TIELO"):
            colour, kind = "#13a10e", "in use"
        elif cell.startswith("TIELO"):
            colour, kind = "black", "tie cells"
        elif cell.startswith(FLOPS):
            colour, kind = "#1f4fd8", "free flops"
        elif cell.endswith("_SL"):
            colour, kind = "#f08c00", "free SLVT gates"
        else:
            colour, kind = "#d7191c", "free gates"
        counts[kind] = counts.get(kind, 0) + 1
        cx, cy = px((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        lines += [f"fill {colour}", f"rectangle {cx - 2:.1f},{cy - 2:.1f} {cx + 2:.1f},{cy + 2:.1f}"]

    text_y = height - legend + 22
    lines += ["fill black", "font-family 'DejaVu Sans'", "font-size 14",
              f"text {margin},{text_y} '{args.title} spare cells: {len(spares)}'"]
    row = text_y
    for kind, colour in (("free gates", "#d7191c"), ("free SLVT gates", "#f08c00"),
                         ("free flops", "#1f4fd8"), ("tie cells", "black"), ("in use", "#13a10e")):
        if kind not in counts:
            continue
        lines += [f"fill {colour}", f"rectangle {margin},{row + 6} {margin + 10},{row + 16}",
                  "fill black", f"text {margin + 14},{row + 16} '{kind} {counts[kind]}'"]
        row += 18

    with tempfile.NamedTemporaryFile("w", suffix=".mvg", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        mvg = handle.name
    result = subprocess.run(["convert", f"mvg:{mvg}", "-colors", "64", f"PNG8:{args.png}"])
    Path(mvg).unlink()
    if result.returncode != 0:
        sys.exit(f"convert failed on the picture of {args.def_file}")
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items()))
    print(f"{args.png}: {len(spares)} spares ({summary}), {len(cells)} other cells, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
