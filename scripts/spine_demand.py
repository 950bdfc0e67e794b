#!/usr/bin/env python3
# ============================================================================
# spine_demand.py : east-west wiring demand across the top's spine
# ============================================================================
"""Usage: spine_demand.py DEF BANK_LEF POOL_LEF [CONGESTION_RPT]"""

import collections
import gzip
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def fail(message):
    sys.exit(f"spine_demand: {message}")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
def read_block_lef(path):
    pins = {}
    name = None
    direction = None
    with open_text(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                name = words[1]
                direction = None
            elif words[0] == "DIRECTION" and name:
                direction = words[1]
            elif words[0] == "RECT" and name and name not in pins:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2, direction)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not pins:
        fail(f"no pins in {path}")
    return pins


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "tracks": [], "special": []}
    section = None
    current = None
    pin = None
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                layout["dbu"] = float(words[3])
            elif key == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                layout["die"] = numbers
            elif key == "TRACKS":
                layout["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
            elif key in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = key
            elif key == "END":
                section = None
            elif section == "COMPONENTS" and key == "-":
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if match:
                    layout["components"][words[1].replace("\\", "")] = (words[2], float(match.group(1)), float(match.group(2)))
            elif section == "PINS":
                if key == "-":
                    pin = words[1]
                    direction = re.search(r"DIRECTION (\w+)", line)
                    layout["pins"][pin] = {"direction": direction.group(1) if direction else None}
                if "DIRECTION" in words and pin:
                    layout["pins"][pin]["direction"] = words[words.index("DIRECTION") + 1]
                if ("PLACED" in words or "FIXED" in words) and pin:
                    match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    layout["pins"][pin]["xy"] = (float(match.group(2)), float(match.group(3)))
            elif section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    layer, width = match.group(1), float(match.group(2))
                    x0, y0 = float(match.group(3)), float(match.group(4))
                    x1 = x0 if match.group(5) == "*" else float(match.group(5))
                    y1 = y0 if match.group(6) == "*" else float(match.group(6))
                    layout["special"].append((layer, width, x0, y0, x1, y1))
            elif section == "NETS":
                if key == "-":
                    current = words[1]
                    layout["nets"][current] = {"pins": [], "segments": [], "use": "SIGNAL"}
                if current is None:
                    continue
                net = layout["nets"][current]
                for inst, term in re.findall(r"\( (\S+) (\S+) \)", line.split("+ ROUTED")[0].split(" NEW ")[0]):
                    if not re.fullmatch(r"-?\d+|\*", inst):
                        net["pins"].append((inst.replace("\\", ""), term))
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    net["use"] = use.group(1)
                match = re.search(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    layer = match.group(1)
                    x0, y0 = float(match.group(2)), float(match.group(3))
                    x1 = x0 if match.group(4) == "*" else float(match.group(4))
                    y1 = y0 if match.group(5) == "*" else float(match.group(5))
                    if x0 != x1:
                        net["segments"].append((layer, min(x0, x1), max(x0, x1), y0))
    for name in ("dbu", "die"):
        if name not in layout:
            fail(f"no {name} in {path}")
    if not layout["nets"] or not layout["components"]:
        fail(f"no nets or components read from {path}")
    return layout


def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__)
    layout = read_def(sys.argv[1])
    block_pins = {"l4lb_bank": read_block_lef(sys.argv[2]), "l4lb_pool": read_block_lef(sys.argv[3])}
    dbu = layout["dbu"]
    components = layout["components"]

    partitions = sorted(((x, name, master) for name, (master, x, y) in components.items() if master in block_pins))
    if len(partitions) != 5:
        fail(f"expected five partitions, found {len(partitions)}")
    spine_top = min(components[name][2] for _, name, _ in partitions)
    die_x0, die_y0, die_x1, die_y1 = layout["die"]

    # ------------------------------------------------------------------------
    # Cuts: strip edges, partition middles and channels
    # ------------------------------------------------------------------------
    widths = {"l4lb_bank": 46.224 * dbu, "l4lb_pool": 57.888 * dbu}
    cuts = []
    for index, (x, name, master) in enumerate(partitions):
        if index == 0:
            cuts.append((f"west of {name}", x - 1))
        cuts.append((f"middle of {name}", x + widths[master] / 2))
        if index + 1 < len(partitions):
            cuts.append((f"{name} | {partitions[index + 1][1]}", (x + widths[master] + partitions[index + 1][0]) / 2))
        else:
            cuts.append((f"east of {name}", x + widths[master] + 1))

    # ------------------------------------------------------------------------
    # Pin places and net graph
    # ------------------------------------------------------------------------
    def pin_point(inst, term):
        if inst == "PIN":
            port = layout["pins"].get(term, {})
            return port.get("xy")
        master, x, y = components[inst]
        if master in block_pins:
            pin = block_pins[master].get(term)
            if pin:
                return (x + pin[0] * dbu, y + pin[1] * dbu)
        return (x, y)

    def is_output(inst, term):
        if inst == "PIN":
            return layout["pins"].get(term, {}).get("direction") == "INPUT"
        master = components[inst][0]
        if master in block_pins:
            return block_pins[master].get(term, (0, 0, None))[2] == "OUTPUT"
        return term in OUTPUT_PINS

    driver_net = {}
    input_nets = collections.defaultdict(list)
    for name, net in layout["nets"].items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        for inst, term in net["pins"]:
            if inst != "PIN" and inst not in components:
                continue
            if is_output(inst, term):
                driver_net[inst] = name
            elif inst != "PIN":
                input_nets[inst].append(name)

    partition_names = {name: master for _, name, master in partitions}

    def endpoint_label(inst, term):
        if inst == "PIN":
            return "port " + re.sub(r"\[\d+\]$", "", term).split("_")[0] + "_"
        if inst in partition_names:
            return re.sub(r"\[\d+\]$", "", term).split("_")[0] + "_"
        unit = re.match(r"(u_[a-z_0-9]+)\.", inst)
        if unit:
            return unit.group(1)
        return None

    def is_buffer(inst):
        return inst != "PIN" and inst in components and BUFFER_MASTER.match(components[inst][0]) is not None

    # Walk through logic to the registers, partition pins and ports that a
    # net's cone starts or ends at, forward first and backward if forward
    # finds none. Clock gates and clock buffers end the walk.
    def walk(name, forward, depth, seen):
        labels = set()
        if depth == 0 or name in seen:
            return labels
        seen.add(name)
        for inst, term in layout["nets"][name]["pins"]:
            if inst != "PIN" and inst not in components:
                continue
            label = endpoint_label(inst, term)
            if label:
                labels.add(label)
                continue
            if inst == "PIN" or components[inst][0].startswith("ICG"):
                continue
            if forward and not is_output(inst, term) and inst in driver_net:
                labels |= walk(driver_net[inst], True, depth - 1, seen)
            elif not forward and is_output(inst, term):
                for upstream in input_nets.get(inst, []):
                    labels |= walk(upstream, False, depth - 1, seen)
        return labels

    def net_labels(name, seen):
        labels = walk(name, True, 12, set())
        labels |= walk(name, False, 12, set())
        return labels

    groups = (("req_", "bank requests"), ("rsp_", "bank responses"), ("stat_", "bank status"),
              ("ver_", "miss versions"), ("age_", "sweep"), ("lkp_", "pool lookups"),
              ("cfg_", "pool configuration"), ("out_", "pool results"), ("scan_", "scan"),
              ("port desc_", "descriptor ports"), ("port res_", "result ports"),
              ("u_result_fifo", "result FIFO"), ("u_context", "context pipeline"),
              ("u_dispatch", "dispatch"), ("u_hash", "ingress and hash"), ("u_ingress", "ingress and hash"))
    samples = collections.defaultdict(list)

    def interface(name):
        labels = net_labels(name, set())
        for label, group in groups:
            if label in labels:
                return group
        if labels:
            return "control"
        samples["other"].append(name)
        return "other"

    # ------------------------------------------------------------------------
    # Demand at each cut: nets whose pins lie on both sides, within the spine
    # ------------------------------------------------------------------------
    demand = collections.OrderedDict((label, collections.Counter()) for label, _ in cuts)
    routed = collections.OrderedDict((label, collections.Counter()) for label, _ in cuts)
    clock_nets = 0
    for name, net in layout["nets"].items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        if net["use"] == "CLOCK":
            clock_nets += 1
        points = [pin_point(inst, term) for inst, term in net["pins"] if inst == "PIN" or inst in components]
        points = [point for point in points if point]
        if len(points) < 2:
            continue
        low = min(point[0] for point in points)
        high = max(point[0] for point in points)
        kind = None
        for label, x in cuts:
            if low < x < high:
                kind = kind or interface(name)
                demand[label][kind] += 1
        for layer, x0, x1, y in net["segments"]:
            if y > spine_top:
                continue
            for label, x in cuts:
                if x0 < x < x1:
                    routed[label][layer] += 1

    # ------------------------------------------------------------------------
    # Horizontal tracks in the spine, less those under supply straps
    # ------------------------------------------------------------------------
    capacity = collections.OrderedDict((label, collections.Counter()) for label, _ in cuts)
    for layer in HORIZONTAL:
        heights = sorted({start + index * step
                          for axis, start, count, step, name in layout["tracks"] if axis == "Y" and name == layer
                          for index in range(count)})
        if len(heights) < 2:
            fail(f"no horizontal tracks on {layer}")
        pitch = min(b - a for a, b in zip(heights, heights[1:]))
        straps = [(width, x0, x1, y0) for slayer, width, x0, y0, x1, y1 in layout["special"] if slayer == layer and y0 == y1]
        for y in heights:
            if y > spine_top:
                break
            for label, x in cuts:
                if not any(min(x0, x1) <= x <= max(x0, x1) and abs(y - y0) < width / 2 + pitch / 2
                           for width, x0, x1, y0 in straps):
                    capacity[label][layer] += 1

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    print(f"spine: y = {die_y0 / dbu:.3f} to {spine_top / dbu:.3f} um, die {die_x1 / dbu:.3f} x {die_y1 / dbu:.3f} um")
    print(f"clock nets (USE CLOCK): {clock_nets}")
    print()
    print("Nets whose pins lie on both sides of each north-south cut, by interface")
    kinds = collections.Counter()
    for counter in demand.values():
        kinds.update(counter)
    order = [kind for kind, _ in kinds.most_common()]
    print(f"{'cut':<24} {'x (um)':>8} {'total':>6}  " + " ".join(f"{kind[:12]:>12}" for kind in order))
    for label, x in cuts:
        counts = demand[label]
        print(f"{label:<24} {x / dbu:8.1f} {sum(counts.values()):6d}  " + " ".join(f"{counts[kind]:12d}" for kind in order))
    if samples["other"]:
        print(f"  (other: nets with no register, partition pin or port within 12 cells, such as {' '.join(samples['other'][:3])})")
    print()
    print("Routed east-west wires in the spine and free tracks (tracks not under a supply strap), by layer")
    print(f"{'cut':<24} " + " ".join(f"{layer + ' used':>9} {layer + ' free':>9}" for layer in HORIZONTAL) + f" {'used':>6} {'tracks':>6}")
    for label, x in cuts:
        used = routed[label]
        free = capacity[label]
        print(f"{label:<24} " + " ".join(f"{used[layer]:9d} {free[layer]:9d}" for layer in HORIZONTAL)
              + f" {sum(used[layer] for layer in HORIZONTAL):6d} {sum(free.values()):6d}")

    # ------------------------------------------------------------------------
    # Cells in the spine, by unit
    # ------------------------------------------------------------------------
    row_x0 = partitions[0][0]
    row_x1 = partitions[-1][0] + widths[partitions[-1][2]]
    units = collections.Counter()
    kinds_of_cells = collections.Counter()
    for name, (master, x, y) in components.items():
        if master in block_pins or master.startswith(("FILLER", "DECAP", "TAPCELL")) or y >= spine_top:
            continue
        if not row_x0 <= x <= row_x1:
            continue
        unit = re.match(r"(u_[a-z_0-9]+)\.", name)
        if unit:
            units[unit.group(1) + " registers"] += 1
        elif name.startswith("hold"):
            kinds_of_cells["hold buffers"] += 1
        elif name.startswith(("clkbuf", "clkload", "clock_", "macro_clk")):
            kinds_of_cells["clock buffers"] += 1
        elif is_buffer(name):
            kinds_of_cells["other buffers and inverters"] += 1
        else:
            kinds_of_cells["other logic"] += 1
    print()
    print(f"Cells in the spine under the row of partitions (x = {row_x0 / dbu:.1f} to {row_x1 / dbu:.1f} um)")
    for label, count in units.most_common() + kinds_of_cells.most_common():
        print(f"  {label:<36} {count:6d}")

    # ------------------------------------------------------------------------
    # Global-route overflow, from the router's congestion report
    # ------------------------------------------------------------------------
    if len(sys.argv) == 5:
        boxes = []
        with open(sys.argv[4]) as report:
            text = report.read()
        for capacity_text, usage, box in re.findall(
                r"capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([^)]*)\)", text):
            x, y = (float(v) for v in box.split(","))
            boxes.append((x, y, int(usage) - int(capacity_text)))
        print()
        print(f"Global-route gcells over capacity: {len(boxes)}")
        in_spine = [box for box in boxes if box[1] < spine_top / dbu and row_x0 / dbu <= box[0] <= row_x1 / dbu]
        print(f"  of them in the spine under the row: {len(in_spine)}")
        bins = collections.Counter(int(box[0] // 25) * 25 for box in boxes)
        for start in sorted(bins):
            print(f"  x {start:4d} to {start + 25:4d} um: {bins[start]}")


if __name__ == "__main__":
    main()
