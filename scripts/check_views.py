#!/usr/bin/env python3
"""Hand-off views against the layout they were written from: the abstract LEF and each timing model."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from dump_pins import InputError, read_def  # noqa: E402

# A LEF pin may sit this far from the DEF pin's place (um): the DEF gives the shape's origin,
# the LEF its rectangle, and a pin shape is at most 0.2 um long.
PLACE_TOLERANCE = 0.2


def def_directions(path):
    directions = {}
    section = False
    for line in open(path):
        stripped = line.strip()
        if re.match(r"PINS \d+ ;", stripped):
            section = True
        elif stripped == "END PINS":
            break
        elif section:
            match = re.match(r"- (\S+) \+ NET \S+ .*\+ DIRECTION (\w+)", stripped)
            if match:
                directions[match.group(1)] = match.group(2).lower()
    return directions


def read_lef(path, macro):
    size = None
    pins = {}
    inside = False
    pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            values = [float(value) for value in words[1:5]]
            pin["shapes"].append((layer, values))
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
            pin = None
    if not inside or size is None:
        raise InputError(f"{path}: no macro {macro} with a size")
    return size, pins


def read_liberty(path, cell):
    """Pins of one cell, bus bits expanded, with direction and clock flag."""
    text = open(path).read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        raise InputError(f"{path}: no cell {cell}")
    pins = {}
    stack = []
    name_of = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = start.end()
    depth = 1
    current = None
    while depth and position < len(text):
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            break
        if 0 <= opening < closing:
            header = text[text.rfind("\n", 0, opening) + 1:opening + 1].strip()
            match = name_of.search(header)
            group = match.groups() if match else ("", "")
            body_end = opening
            segment = text[position:body_end]
            if current is not None:
                scan_attributes(segment, current)
            stack.append(group)
            if group[0] == "pin" and depth == 1:
                current = pins.setdefault(group[1], {"direction": None, "clock": False, "arcs": 0})
            elif group[0] == "pin" and stack[-2][0] == "bus":
                current = pins.setdefault(group[1], {"direction": None, "clock": False, "arcs": 0})
            elif group[0] == "timing" and current is not None:
                current["arcs"] += 1
            depth += 1
            position = opening + 1
        else:
            if current is not None:
                scan_attributes(text[position:closing], current)
            group = stack.pop() if stack else ("", "")
            if group[0] == "pin":
                current = None
            depth -= 1
            position = closing + 1
    if depth:
        raise InputError(f"{path}: cell {cell} does not end")
    if not pins:
        raise InputError(f"{path}: cell {cell} has no pins")
    return pins


def scan_attributes(segment, pin):
    for key, value in re.findall(r"(\w+)\s*:\s*([^;]+);", segment):
        if key == "direction" and pin["direction"] is None:
            pin["direction"] = value.strip().strip('"')
        elif key == "clock" and value.strip() == "true":
            pin["clock"] = True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", default="rosebud")
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
    args = parser.parse_args()

    failures = []
    try:
        scale, die, def_pins, supply = read_def(args.def_path)
        directions = def_directions(args.def_path)
        size, lef_pins = read_lef(args.lef, args.top)
        libs = {path: read_liberty(path, args.top) for path in args.lib}
    except (InputError, OSError, ValueError) as error:
        print(f"FAIL views: {error}")
        return 1

    # abstract LEF
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        failures.append(f"lef size {size[0]} x {size[1]} um, the die is {width} x {height} um")
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(def_pins) - lef_signals):
        failures.append(f"lef has no pin {name}")
    for name in sorted(lef_signals - set(def_pins)):
        failures.append(f"lef pin {name} is not in the layout")
    if len(lef_supplies) != supply:
        failures.append(f"lef has {len(lef_supplies)} supply pins, the layout {supply}")
    for name in sorted(set(def_pins) & lef_signals):
        pin, lef = def_pins[name], lef_pins[name]
        if lef["direction"] != directions.get(name):
            failures.append(f"lef pin {name} is {lef['direction']}, the layout's {directions.get(name)}")
        shapes = [values for layer, values in lef["shapes"] if layer == pin["layer"]]
        x, y = pin["x"] / scale, pin["y"] / scale
        if not any(abs((left + right) / 2 - x) <= PLACE_TOLERANCE and abs((bottom + top) / 2 - y) <= PLACE_TOLERANCE
                   for left, bottom, right, top in shapes):
            failures.append(f"lef pin {name} has no {pin['layer']} shape at ({x}, {y})")

    # timing models
    for path, pins in libs.items():
        label = os.path.basename(path)
        for name in sorted(set(def_pins) - set(pins)):
            failures.append(f"{label} has no pin {name}")
        for name in sorted(set(pins) - set(def_pins)):
            failures.append(f"{label} pin {name} is not in the layout")
        for name in sorted(set(pins) & set(def_pins)):
            if pins[name]["direction"] != directions.get(name):
                failures.append(f"{label} pin {name} is {pins[name]['direction']}, the layout's {directions.get(name)}")
        for clock in args.clocks:
            if not pins.get(clock, {}).get("clock"):
                failures.append(f"{label} does not mark {clock} as a clock")
        timed = sum(1 for pin in pins.values() if pin["arcs"])
        print(f"FIGURE {label.replace('.', '_')}_timed_pins {timed}")

    print(f"FIGURE view_pins {len(def_pins)}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        return 1
    print(f"PASS views: {len(def_pins)} signal and {supply} supply pins, size and places of the abstract "
          f"and the pins of {len(libs)} timing models agree with {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
