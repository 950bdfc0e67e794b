#!/usr/bin/env python3
# ============================================================================
# mask_diff.py : two GDS files compared layer by layer
# ============================================================================

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Metal and via layers
#
# A layer belongs to the metal stack when its name in the platform's layer
# properties, or in the stream layer map of its technology file, is M1 to M9
# or V0 to V9, with any datatype (drawing, pin, label, net, blockage). V0
# joins the cells' local interconnect to M1 and is cut with the metals, so
# a metal-only change may redraw it. V9 lies above M9 and is counted with
# the stack, although the levels draw nothing on it. Every other layer is a
# base layer: wells, fins, gates, active, implants, local interconnect,
# threshold markers, cell boundaries, the die area and any layer that
# neither file names.
METAL_STACK = re.compile(r"^(M[1-9]|V[0-9])(\.|$)")


def layer_names(properties, technology):
    names = {}
    if technology and technology.exists():
        text = technology.read_text()
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
            names[(int(layer), int(datatype))] = name
    if properties and properties.exists():
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def top_cells(layout, wanted):
    tops = layout.top_cells()
    chosen = [cell for cell in tops if cell.name == wanted] if wanted else []
    return chosen or tops


class Stream:
    def __init__(self, path, top):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(str(path))
        self.tops = top_cells(self.layout, top)
        self.index = {(info.layer, info.datatype): index
                      for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}

    def polygons(self, key):
        region = db.Region()
        if key in self.index:
            for cell in self.tops:
                region.insert(cell.begin_shapes_rec(self.index[key]))
        return region

    def texts(self, key):
        found = []
        if key in self.index:
            for cell in self.tops:
                for text in db.Texts(cell.begin_shapes_rec(self.index[key])).each():
                    found.append((text.string, text.x, text.y))
        return sorted(found)


def compare(base, revised, key):
    base_region, revised_region = base.polygons(key), revised.polygons(key)
    difference = base_region ^ revised_region
    area = difference.area() * base.layout.dbu ** 2
    base_texts, revised_texts = base.texts(key), revised.texts(key)
    counts = (base_region.count() + len(base_texts), revised_region.count() + len(revised_texts))
    return counts, area, not difference.is_empty(), base_texts != revised_texts


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer comparison of two GDS files")
    parser.add_argument("base", type=Path)
    parser.add_argument("revised", type=Path)
    parser.add_argument("--top", help="top cell to compare, if a file holds several")
    parser.add_argument("--layer-properties", type=Path, help="the platform's .lyp")
    parser.add_argument("--technology", type=Path, help="the platform's .lyt")
    parser.add_argument("--base-layers", action="store_true",
                        help="fail if a layer below the metal stack differs")
    parser.add_argument("--name", default="mask_diff")
    args = parser.parse_args()

    start = time.time()
    try:
        base, revised = Stream(args.base, args.top), Stream(args.revised, args.top)
    except RuntimeError as error:
        print(f"FAIL  {args.name}: unreadable layout: {error}")
        return 1
    if base.layout.dbu != revised.layout.dbu:
        print(f"FAIL  {args.name}: database units differ ({base.layout.dbu} and {revised.layout.dbu} um)")
        return 1
    names = layer_names(args.layer_properties, args.technology)

    print(f"{args.name}: base {args.base} (top {', '.join(c.name for c in base.tops)}), "
          f"revised {args.revised} (top {', '.join(c.name for c in revised.tops)})")
    # Counts are of raw shapes and labels: a layer differs only where its
    # merged polygons or its labels do
    print(f"{'layer':<8} {'name':<18} {'class':<6} {'base':>8} {'revised':>8} {'xor um2':>10}  verdict")

    changed, base_changed = [], []
    for key in sorted(set(base.index) | set(revised.index)):
        name = names.get(key, "unnamed")
        kind = "metal" if METAL_STACK.match(name.split()[0]) else "base"
        (base_count, revised_count), area, shapes, texts = compare(base, revised, key)
        verdict = {(False, False): "same", (True, False): "differs",
                   (False, True): "differs, labels", (True, True): "differs, shapes and labels"}[shapes, texts]
        if shapes or texts:
            changed.append(key)
            if kind == "base":
                base_changed.append((key, name))
        print(f"{f'{key[0]}/{key[1]}':<8} {name:<18} {kind:<6} {base_count:>8} {revised_count:>8} {area:>10.4f}  {verdict}")

    listed = " ".join(f"{layer}/{datatype}" for layer, datatype in changed) or "none"
    print(f"{args.name}: {len(changed)} of {len(set(base.index) | set(revised.index))} layers differ: {listed} "
          f"({time.time() - start:.0f} s)")
    if not args.base_layers:
        return 0
    for (layer, datatype), name in base_changed:
        print(f"FAIL  {args.name}: base layer {layer}/{datatype} {name} differs")
    if base_changed:
        return 1
    print(f"PASS  {args.name}: no base layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
