#!/usr/bin/env python3
"""Signal pins of a DEF with their edges and places, and the comparison of two revisions' pins."""

import argparse
import decimal
import re
import sys

HEADER = ["pin", "edge", "x_um", "y_um", "layer"]
FIXED_EDGES = ("north", "south", "west")


class InputError(Exception):
    pass


def read_def(path):
    """Die and signal pins of a DEF, with coordinates in database units."""
    scale = die = None
    pins = {}
    supply = 0
    section = False
    record = ""
    pin = re.compile(r"- (\S+) \+ NET \S+ .*?\+ USE (\w+)(.*);")
    place = re.compile(r"\+ LAYER (\S+) \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)(?: \+ MASK \d+)? "
                       r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \S+")
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not section:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(values) != 4:
                    raise InputError(f"{path}:{number}: only a rectangular die is read")
                die = tuple(values)
            elif re.match(r"PINS \d+ ;", stripped):
                section = True
            continue
        if stripped == "END PINS":
            break
        record += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, record = re.sub(r"\s+", " ", record.strip()), ""
        match = pin.fullmatch(text)
        if not match:
            raise InputError(f"{path}:{number}: cannot read pin '{text[:100]}'")
        name, use, rest = match.groups()
        if use in ("POWER", "GROUND"):
            supply += 1
            continue
        places = place.findall(rest)
        if len(places) != 1 or rest.count("+ PORT") > 1:
            raise InputError(f"{path}:{number}: pin {name} has no single placed shape")
        layer, x, y = places[0]
        pins[name] = {"layer": layer, "x": int(x), "y": int(y)}
    else:
        raise InputError(f"{path}: no complete PINS section")
    if scale is None or die is None or not pins:
        raise InputError(f"{path}: no units, die or signal pins")
    return scale, die, pins, supply


def edge_of(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def microns(value, scale):
    return str(decimal.Decimal(value) / decimal.Decimal(scale))


def dump(def_path, out_path, title=None):
    scale, die, pins, supply = read_def(def_path)
    with open(out_path, "w") as out:
        if title:
            out.write(f"# {title}\n")
        out.write("\t".join(HEADER) + "\n")
        for name in sorted(pins):
            pin = pins[name]
            out.write("\t".join([name, edge_of(pin, die), microns(pin["x"], scale), microns(pin["y"], scale),
                                 pin["layer"]]) + "\n")
    print(f"dump_pins: {len(pins)} signal pins of {def_path} written to {out_path} ({supply} supply pins left out)")


def read_table(path):
    """A pin list as dump writes it (lines starting with # aside), or a DEF, as {name: (edge, x, y)} with exact decimal microns."""
    if path.endswith(".def"):
        scale, die, pins, _ = read_def(path)
        return {name: (edge_of(pin, die), decimal.Decimal(pin["x"]) / scale, decimal.Decimal(pin["y"]) / scale)
                for name, pin in pins.items()}
    table = {}
    rows = [(number, line) for number, line in enumerate(open(path).read().splitlines(), 1)
            if not line.startswith("#")]
    if not rows or rows[0][1].split("\t") != HEADER:
        raise InputError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    for number, line in rows[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or fields[1] not in FIXED_EDGES + ("east",) or fields[0] in table:
                raise ValueError
            table[fields[0]] = (fields[1], decimal.Decimal(fields[2]), decimal.Decimal(fields[3]))
        except (ValueError, decimal.InvalidOperation):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    if not table:
        raise InputError(f"{path}: no pins")
    return table


def east_order(table):
    return [name for name, _ in sorted(((name, row) for name, row in table.items() if row[0] == "east"),
                                       key=lambda item: (item[1][2], item[0]))]


def compare(before_path, after_path):
    before = read_table(before_path)
    after = read_table(after_path)
    faults = []

    for name in sorted(set(before) ^ set(after)):
        faults.append(f"{name} is only in {before_path if name in before else after_path}")

    moved = 0
    for name in sorted(set(before) & set(after)):
        edge, x, y = before[name]
        if edge in FIXED_EDGES and after[name] != before[name]:
            moved += 1
            faults.append(f"{name} on the {edge} edge moved from ({x}, {y}) to ({after[name][1]}, {after[name][2]})"
                          f" on the {after[name][0]} edge")
        elif edge == "east" and after[name][0] != "east":
            faults.append(f"{name} left the east edge for the {after[name][0]} edge")

    east_before, east_after = east_order(before), east_order(after)
    if east_before != east_after:
        first = next((k for k, pair in enumerate(zip(east_before, east_after)) if pair[0] != pair[1]),
                     min(len(east_before), len(east_after)))
        faults.append(f"east pins out of order from position {first} (south to north): "
                      f"{' '.join(east_before[first:first + 3])} became {' '.join(east_after[first:first + 3])}")

    fixed = sum(1 for row in before.values() if row[0] in FIXED_EDGES)
    print(f"FIGURE pins_fixed_edges {fixed}")
    print(f"FIGURE pins_fixed_edges_moved {moved}")
    print(f"FIGURE pins_east {len(east_before)}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL ... and {len(faults) - 20} more")
    if faults:
        return 1
    print(f"PASS north, south and west pins unmoved, east pins in order ({after_path} against {before_path})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="write the pins of this DEF")
    parser.add_argument("--out", help="the pin list to write")
    parser.add_argument("--title", help="a comment line to write above the header")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"), help="pin lists or DEF files of the first revision and the shrunk one. North, south and west pins "
                        "must keep their places, and east pins their order from south to north")
    arguments = parser.parse_args()

    try:
        if arguments.compare:
            return compare(*arguments.compare)
        if not arguments.def_file or not arguments.out:
            parser.error("give --def and --out, or --compare")
        dump(arguments.def_file, arguments.out, arguments.title)
        return 0
    except (InputError, OSError) as error:
        print(f"dump_pins: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
