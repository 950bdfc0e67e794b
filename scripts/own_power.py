#!/usr/bin/env python3
# ============================================================================
# own_power.py : power and area of each level's own cells
# ============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

LEVELS = ("l4lb_top", "l4lb_bank", "l4lb_pool")
PARTITIONS = ("l4lb_bank", "l4lb_pool")
MACRO = re.compile(r"^fakeram")
HOLD = re.compile(r"^hold[0-9]+$")
CLOCK_GATE = re.compile(r"^ICG")
CELL_LEFS = "asap7sc7p5t_28_*_1x_*.lef"
TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = (
    ("clock_tree", "clock tree"),
    ("registers", "registers"),
    ("combinational", "combinational"),
    ("hold_buffers", "hold buffers"),
    ("well_taps", "well taps"),
)
COMPONENTS = ("internal", "switching", "leakage", "total")


class OwnPowerError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items()
                if way == direction and use not in ("POWER", "GROUND")]

    @property
    def is_fill(self):
        return self.kind == "CORE SPACER"

    @property
    def is_tap(self):
        return self.kind == "CORE WELLTAP"

    @property
    def is_physical(self):
        return not any(use not in ("POWER", "GROUND") for _, use in self.pins.values())

    @property
    def is_buffer(self):
        return len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1

    @property
    def clock_pins(self):
        return [pin for pin, (_, use) in self.pins.items() if use == "CLOCK"]


def read_lef(path, masters):
    master, pin = None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "MACRO":
            if master is not None:
                raise OwnPowerError(f"{where}: MACRO {words[1]} inside {master.name}")
            master = Master(words[1])
        elif master is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
            if master.kind is None or master.width is None:
                raise OwnPowerError(f"{where}: {master.name} has no CLASS or SIZE")
            if master.name in masters:
                raise OwnPowerError(f"{where}: {master.name} defined twice")
            masters[master.name] = master
            master, pin = None, None
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            master.pins[pin] = [None, "SIGNAL"]
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            if master.pins[pin][0] is None:
                raise OwnPowerError(f"{where}: pin {pin} of {master.name} has no DIRECTION")
            master.pins[pin] = tuple(master.pins[pin])
            pin = None
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            master.pins[pin][0 if words[0] == "DIRECTION" else 1] = words[1]
        elif pin is None and words[0] == "CLASS":
            master.kind = " ".join(words[1:words.index(";")])
        elif pin is None and words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise OwnPowerError(f"{where}: cannot read '{line.strip()}'")
            master.width, master.height = float(words[1]), float(words[3])
    if master is not None:
        raise OwnPowerError(f"{path}: MACRO {master.name} is not closed")


def cell_masters(lef_dir):
    if lef_dir is None:
        home = os.environ.get("FLOW_HOME")
        if not home:
            raise OwnPowerError("FLOW_HOME is not set and no --lef-dir was given")
        lef_dir = Path(home) / "platforms" / "asap7" / "lef"
    paths = sorted(Path(lef_dir).glob(CELL_LEFS))
    if not paths:
        raise OwnPowerError(f"{lef_dir}: no cell LEF {CELL_LEFS}")
    masters = {}
    for path in paths:
        read_lef(path, masters)
    return masters


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[().,;\[\]{}:=])
""", re.S | re.X)


def tokens(text, path):
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise OwnPowerError(f"{path}:{line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
        if match.lastgroup != "space":
            yield match.lastgroup, match.group(), line
        line += match.group().count("\n")
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.instances = {}
        self.aliases = []
        self._stream = tokens(path.read_text(), path)
        self._next = next(self._stream, None)
        self._parse()

    def _fail(self, message):
        line = self._next[2] if self._next else "end"
        raise OwnPowerError(f"{self.path}:{line}: {message}")

    def _take(self, kind=None, text=None):
        if self._next is None:
            self._fail("the file ends early")
        token_kind, token_text, _ = self._next
        if (kind and token_kind != kind) or (text and token_text != text):
            self._fail(f"wanted {text or kind}, found '{token_text}'")
        self._next = next(self._stream, None)
        return token_text

    def _peek(self, text):
        return self._next is not None and self._next[1] == text

    def _identifier(self):
        if self._next and self._next[0] in ("name", "escaped"):
            return self._take()
        self._fail(f"wanted a name, found '{self._next[1] if self._next else 'end'}'")

    def _range(self):
        self._take(text="[")
        high = int(self._take("number"))
        low = high
        if self._peek(":"):
            self._take(text=":")
            low = int(self._take("number"))
        self._take(text="]")
        return high, low

    # Nets are keyed by their written form: an escaped name stays apart
    # from a bit of a bus whose text looks the same.
    def _nets(self):
        if self._peek("{"):
            self._take(text="{")
            nets = self._nets()
            while self._peek(","):
                self._take(text=",")
                nets += self._nets()
            self._take(text="}")
            return nets
        if self._next and self._next[0] == "number":
            self._take()
            return [None]
        name = self._identifier()
        if not self._peek("["):
            return [name]
        high, low = self._range()
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def _declaration(self):
        if self._peek("["):
            self._range()
        self._identifier()
        while self._peek(","):
            self._take(text=",")
            self._identifier()
        self._take(text=";")

    def _instance(self, master):
        name = self._identifier()
        self._take(text="(")
        pins = {}
        while not self._peek(")"):
            self._take(text=".")
            pin = self._identifier()
            self._take(text="(")
            pins[pin] = [] if self._peek(")") else self._nets()
            self._take(text=")")
            if self._peek(","):
                self._take(text=",")
        self._take(text=")")
        self._take(text=";")
        plain = name[1:].replace("\\", "") if name.startswith("\\") else name
        if plain in self.instances:
            self._fail(f"instance {plain} written twice")
        self.instances[plain] = (master, pins)

    def _parse(self):
        self._take(text="module")
        self.module = self._identifier()
        self._take(text="(")
        while not self._peek(")"):
            self._identifier()
            if self._peek(","):
                self._take(text=",")
        self._take(text=")")
        self._take(text=";")
        while not self._peek("endmodule"):
            word = self._identifier()
            if word in ("input", "output", "inout", "wire"):
                self._declaration()
            elif word == "assign":
                left = self._nets()
                self._take(text="=")
                right = self._nets()
                self._take(text=";")
                if len(left) != len(right):
                    self._fail("an assign of unequal widths")
                self.aliases += [pair for pair in zip(left, right) if None not in pair]
            elif word in ("module", "endmodule", "reg", "always", "initial", "function", "generate"):
                self._fail(f"'{word}' in a flat netlist")
            else:
                self._instance(word)
        self._take(text="endmodule")
        if self._next is not None:
            self._fail("text after endmodule")


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# A net is on the clock network when it reaches a pin that the cell LEF marks
# USE CLOCK through buffers and inverters only. From each such net the walk
# goes forward into buffers and inverters whose output feeds nothing but
# clock pins, macro or partition pins and further such cells, which takes in
# the branches to macro and partition clock pins that the LEF marks SIGNAL.
def clock_network(netlist, masters):
    joined = {}

    def root(net):
        while joined.get(net, net) != net:
            net = joined[net]
        return net

    for left, right in netlist.aliases:
        joined[root(left)] = root(right)

    drivers, loads = {}, {}
    for name, (master_name, pins) in netlist.instances.items():
        master = masters.get(master_name)
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                net = root(net)
                if master is None:
                    loads.setdefault(net, []).append((name, pin, "outside"))
                    continue
                if pin not in master.pins:
                    raise OwnPowerError(f"{netlist.path}: {name} has pin {pin}, which {master_name} lacks")
                way, use = master.pins[pin]
                if way == "OUTPUT":
                    drivers.setdefault(net, []).append(name)
                elif use == "CLOCK":
                    loads.setdefault(net, []).append((name, pin, "clock"))
                else:
                    loads.setdefault(net, []).append((name, pin, "signal"))

    def only_net(name, direction):
        master_name, pins = netlist.instances[name]
        pin = masters[master_name].signal_pins(direction)[0]
        nets = [net for net in pins.get(pin, []) if net is not None]
        return root(nets[0]) if len(nets) == 1 else None

    def is_buffer(name):
        master = masters.get(netlist.instances[name][0])
        return master is not None and master.is_buffer

    clock_nets = {net for net, pins in loads.items() if any(kind == "clock" for _, _, kind in pins)}
    tree = set()
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        for driver in drivers.get(net, []):
            if is_buffer(driver) and driver not in tree:
                tree.add(driver)
                upstream = only_net(driver, "INPUT")
                if upstream is not None and upstream not in clock_nets:
                    clock_nets.add(upstream)
                    pending.append(upstream)

    verdicts = {}

    def feeds_clock_only(name, seen):
        if name in verdicts:
            return verdicts[name]
        if name in seen:
            return False
        seen.add(name)
        net = only_net(name, "OUTPUT")
        good = net is not None and bool(loads.get(net))
        for load, _, kind in loads.get(net, []):
            if kind == "signal" and not (is_buffer(load) and feeds_clock_only(load, seen)):
                good = False
                break
        verdicts[name] = good
        return good

    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        for load, _, kind in loads.get(net, []):
            if kind == "signal" and load not in tree and is_buffer(load) and feeds_clock_only(load, set()):
                tree.add(load)
                downstream = only_net(load, "OUTPUT")
                if downstream not in clock_nets:
                    clock_nets.add(downstream)
                    pending.append(downstream)

    # Clock gates go with the tree, as in the sign-off's clock group
    gates = {name for name, (master_name, _) in netlist.instances.items() if CLOCK_GATE.match(master_name)}
    return tree, gates


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_COLUMNS:
            raise OwnPowerError(f"{path}: header {header}, wanted {TSV_COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_COLUMNS):
                raise OwnPowerError(f"{path}:{number}: {len(fields)} fields, wanted {len(TSV_COLUMNS)}")
            name, cell, *values = fields
            try:
                watts = [float(value) for value in values]
            except ValueError:
                raise OwnPowerError(f"{path}:{number}: cannot read the power of {name}") from None
            if name in rows:
                raise OwnPowerError(f"{path}:{number}: {name} listed twice")
            rows[name] = (cell, dict(zip(COMPONENTS, watts)))
    if not rows:
        raise OwnPowerError(f"{path}: no instance")
    return rows


def own_power(level, folder, masters):
    folder = Path(folder)
    rows = read_instances(folder / "power" / "instances.tsv")
    netlist = Netlist(folder / "layout" / "final.v")
    if netlist.module != level:
        raise OwnPowerError(f"{netlist.path}: module {netlist.module}, wanted {level}")

    # Netlist and power table must list the same cells
    for name, (master_name, _) in netlist.instances.items():
        if name not in rows:
            raise OwnPowerError(f"{folder}: {name} is in the netlist and not in instances.tsv")
        if rows[name][0] != master_name:
            raise OwnPowerError(f"{folder}: {name} is {master_name} in the netlist and {rows[name][0]} in instances.tsv")
    for name, (cell, _) in rows.items():
        if name in netlist.instances:
            continue
        if cell not in masters or not masters[cell].is_physical:
            raise OwnPowerError(f"{folder}: {name} ({cell}) is in instances.tsv and not in the netlist")

    tree, gates = clock_network(netlist, masters)

    groups = {key: {"cells": 0, "area_um2": 0.0, **{part: 0.0 for part in COMPONENTS}} for key, _ in GROUPS}
    left_out = {"macros": 0, "partitions": 0, "fill": 0}
    for name, (cell, watts) in rows.items():
        if MACRO.match(cell):
            left_out["macros"] += 1
            continue
        if cell in PARTITIONS:
            left_out["partitions"] += 1
            continue
        master = masters.get(cell)
        if master is None:
            raise OwnPowerError(f"{folder}: {name} is a {cell}, neither a kit cell, a macro nor a partition")
        if master.is_fill:
            left_out["fill"] += 1
            if watts["total"] != 0.0:
                raise OwnPowerError(f"{folder}: fill cell {name} draws {watts['total']} W")
            continue
        if HOLD.match(name):
            key = "hold_buffers"
        elif name in tree or name in gates:
            key = "clock_tree"
        elif master.clock_pins:
            key = "registers"
        elif master.is_tap:
            key = "well_taps"
        else:
            key = "combinational"
        group = groups[key]
        group["cells"] += 1
        group["area_um2"] += master.area
        for part in COMPONENTS:
            group[part] += watts[part] * 1e3

    total = {"cells": 0, "area_um2": 0.0, **{part: 0.0 for part in COMPONENTS}}
    for group in groups.values():
        for field in total:
            total[field] += group[field]
    result = {
        "level": level,
        "run": str(folder),
        "groups": {key: {field if field in ("cells", "area_um2") else f"{field}_mw": value
                         for field, value in group.items()} for key, group in groups.items()},
        "own": {field if field in ("cells", "area_um2") else f"{field}_mw": value for field, value in total.items()},
        "clock_gates": len(gates),
        "left_out": left_out,
    }
    report = folder / "report.json"
    if report.exists():
        entry = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        result["signoff_power_mw"] = entry["value"] if isinstance(entry, dict) else entry
    return result


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def table(results):
    lines = []
    for result in results:
        own = result["own"]
        lines.append(f"{result['level']}: own cells of {result['run']}")
        lines.append(f"  {'group':<16} {'cells':>7} {'area_um2':>10} {'internal_mw':>12} "
                     f"{'switching_mw':>13} {'leakage_mw':>11} {'total_mw':>9}")
        for key, label in GROUPS + (("own", "own cells"),):
            group = own if key == "own" else result["groups"][key]
            lines.append(f"  {label:<16} {group['cells']:>7} {group['area_um2']:>10.2f} "
                         f"{group['internal_mw']:>12.4f} {group['switching_mw']:>13.4f} "
                         f"{group['leakage_mw']:>11.4f} {group['total_mw']:>9.4f}")
        left_out = result["left_out"]
        signoff = result.get("signoff_power_mw")
        lines.append(f"  clock gates in the clock tree: {result['clock_gates']}")
        lines.append(f"  left out: {left_out['macros']} macros, {left_out['partitions']} partitions, "
                     f"{left_out['fill']} fill and decap cells")
        lines.append(f"  sign-off power_mw of the run: {signoff:.4f}" if signoff is not None
                     else "  sign-off power_mw of the run: not in its report")
        lines.append("")
    lines.append("Each group's total_mw includes its leakage_mw.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power and area of each level's own cells")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER", required=True,
                        help="a level's sign-off run folder")
    parser.add_argument("--lef-dir", type=Path, help="folder of the kit's cell LEFs (default: $FLOW_HOME's)")
    parser.add_argument("--text", type=Path, help="table written here as well as printed")
    parser.add_argument("--json", type=Path, help="figures written here")
    options = parser.parse_args()

    masters = cell_masters(options.lef_dir)
    results = []
    for entry in options.run:
        level, _, folder = entry.partition("=")
        if level not in LEVELS or not folder:
            raise OwnPowerError(f"--run {entry}: wanted one of {', '.join(LEVELS)}, '=' and a folder")
        results.append(own_power(level, folder, masters))

    text = table(results)
    sys.stdout.write(text)
    if options.text:
        options.text.parent.mkdir(parents=True, exist_ok=True)
        options.text.write_text(text)
    if options.json:
        options.json.parent.mkdir(parents=True, exist_ok=True)
        options.json.write_text(json.dumps({result["level"]: result for result in results}, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, OwnPowerError) as error:
        print(f"FAIL  own_power: {error}", file=sys.stderr)
        sys.exit(1)
