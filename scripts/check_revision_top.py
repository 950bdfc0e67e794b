#!/usr/bin/env python3
# ============================================================================
# check_revision_top.py : a revision's top against the base's layout
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

BANK = "l4lb_bank"
SHOWN = 10


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def macro(config, name):
    for entry in config.get("macro", []):
        if entry.get("name") == name:
            return entry
    raise ValueError(f"no [[macro]] {name}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def same_path(a, b):
    return Path(a).resolve() == Path(b).resolve()


# ----------------------------------------------------------------------------
# LEF of a hardened block
# ----------------------------------------------------------------------------
# The outline is the macro's class, origin, size and foreign cell. A pin is
# its name, direction, use and every port shape, in the file's order.
def read_lef(path, name):
    text = re.sub(r"#.*", "", Path(path).read_text())
    body = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if body is None:
        raise ValueError(f"{path}: no MACRO {name}")
    outline = {}
    pins = []
    pin = None
    for line in body.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if pin is None:
            if keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                layer = None
            elif keyword == "OBS":
                break
            elif keyword in ("CLASS", "ORIGIN", "SIZE", "FOREIGN"):
                outline[keyword] = " ".join(words[1:])
        elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
            pins.append(pin)
            pin = None
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            pin["shapes"].append((layer, keyword, tuple(float(value) for value in words[1:])))
    return outline, pins


def compare_pins(base, revision):
    faults = []
    base_names = [pin["name"] for pin in base]
    names = [pin["name"] for pin in revision]
    if set(base_names) != set(names):
        faults += [f"{name} is not in the base" for name in sorted(set(names) - set(base_names))]
        faults += [f"{name} is missing" for name in sorted(set(base_names) - set(names))]
    elif base_names != names:
        first = next(index for index, (a, b) in enumerate(zip(base_names, names)) if a != b)
        faults.append(f"pin {first + 1} is {names[first]}, {base_names[first]} in the base")
    shapes = {pin["name"]: pin for pin in base}
    for pin in revision:
        old = shapes.get(pin["name"])
        if old is None:
            continue
        for key in ("direction", "use"):
            if pin[key] != old[key]:
                faults.append(f"{pin['name']}: {key} {pin[key]}, {old[key]} in the base")
        if pin["shapes"] != old["shapes"]:
            new_text = "; ".join(f"{layer} {' '.join(f'{v:g}' for v in box)}" for layer, _, box in pin["shapes"])
            old_text = "; ".join(f"{layer} {' '.join(f'{v:g}' for v in box)}" for layer, _, box in old["shapes"])
            faults.append(f"{pin['name']} at {new_text}, at {old_text} in the base")
    return faults


def verdict(name, faults, text):
    for line in faults[:SHOWN]:
        print(f"     {line}")
    if len(faults) > SHOWN:
        print(f"     ... {len(faults) - SHOWN} more")
    print(f"{'FAIL' if faults else 'PASS'}  {name:<12} {text}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the revision's top configuration")
    parser.add_argument("--base-config", required=True, help="the base's top configuration")
    parser.add_argument("--base-run", required=True, help="the base top's sign-off run")
    parser.add_argument("--merged-def", required=True, help="DEF that the revision's top GDS was merged from")
    parser.add_argument("--lef", help="bank LEF in place of the configuration's")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="the full run that the levels check must read for a block")
    options = parser.parse_args()
    config = load(options.config)
    base = load(options.base_config)
    failed = 0

    # Routed DEF of the top
    faults = []
    def_path = config["files"]["def"]
    base_def = base["files"]["def"]
    if not same_path(def_path, base_def):
        faults.append(f"{options.config} reads {def_path}, the base reads {base_def}")
    base_sum = digest(base_def)
    if digest(def_path) != base_sum:
        faults.append(f"{def_path} differs from {base_def}")
    if digest(options.merged_def) != base_sum:
        faults.append(f"{options.merged_def} differs from {base_def}")
    report = Path(options.base_run) / "report.json"
    if not report.is_file():
        faults.append(f"no base run at {report}")
    else:
        inputs = json.loads(report.read_text()).get("inputs", {})
        recorded = next((value for key, value in inputs.items() if same_path(key, base_def)), None)
        if recorded is None:
            faults.append(f"{report} lists no {base_def}")
        elif recorded != base_sum:
            faults.append(f"{base_def} has changed since the base's run {report}")
    failed += verdict("def", faults, f"{def_path}, the base's signed-off DEF, read by the revision and its GDS merge")

    # Bank LEF: outline, then pins
    lef_path = options.lef or macro(config, BANK)["lef"]
    base_lef = macro(base, BANK)["lef"]
    outline, pins = read_lef(lef_path, BANK)
    base_outline, base_pins = read_lef(base_lef, BANK)
    faults = [f"{key} {outline.get(key)}, {base_outline.get(key)} in the base"
              for key in sorted(set(outline) | set(base_outline)) if outline.get(key) != base_outline.get(key)]
    failed += verdict("outline", faults, f"{lef_path}: size {outline.get('SIZE')}, origin {outline.get('ORIGIN', '0 0')}")
    faults = compare_pins(base_pins, pins)
    failed += verdict("pins", faults, f"{len(pins)} pins of {lef_path} against {len(base_pins)} of {base_lef}, order and shapes")

    # Block runs that the levels check reads
    faults = []
    for entry in options.run:
        level, _, folder = entry.partition("=")
        wanted = Path(folder) / "report.json"
        named = macro(config, level).get("report")
        if named is None or not same_path(named, wanted):
            faults.append(f"[[macro]] {level} report is {named}, the run is at {wanted}")
    failed += verdict("levels", faults, ", ".join(f"{entry.partition('=')[0]} from {entry.partition('=')[2]}" for entry in options.run))

    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  cannot check the revision's top: {error}")
        sys.exit(1)
