#!/usr/bin/env python3
"""Hold a layout to the outline, pins, supply pins, keep-out and clock entries of a reference layout."""

import argparse
import collections
import decimal
import fractions
import sys

KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
SHOWN = 4


class InputError(Exception):
    pass


def microns(value):
    text = format(decimal.Decimal(value.numerator) / decimal.Decimal(value.denominator), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def show_point(point):
    return f"({microns(point[0])}, {microns(point[1])})"


def show_rect(rect):
    return f"({microns(rect[0])} {microns(rect[1])} {microns(rect[2])} {microns(rect[3])})"


class Statement:
    """The tokens of one DEF statement, read from left to right."""

    def __init__(self, text, where):
        self.tokens = text.split()
        self.where = where
        self.index = 0

    def fail(self, what):
        raise InputError(f"{self.where}: {what} in '{' '.join(self.tokens[:12])} ...'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("statement ends early")
        self.index += 1
        return token

    def number(self, scale):
        token = self.take()
        try:
            return fractions.Fraction(int(token), scale)
        except ValueError:
            self.fail(f"'{token}' is not a number")

    def point(self, scale):
        if self.take() != "(":
            self.fail("a point was expected")
        point = (self.number(scale), self.number(scale))
        if self.take() != ")":
            self.fail("a point was expected")
        return point

    def points(self, scale):
        found = []
        while self.peek() == "(":
            found.append(self.point(scale))
        return found

    def rect(self, scale):
        (x1, y1), (x2, y2) = self.point(scale), self.point(scale)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def skip_to_option(self):
        while self.peek() not in ("+", ";", None):
            self.index += 1


def shape_options(statement):
    """MASK, SPACING and DESIGNRULEWIDTH after a layer name, which do not move the shape."""
    options = []
    while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        options.append((statement.take(), statement.take()))
    return tuple(options)


def read_pin(text, where, scale):
    statement = Statement(text, where)
    if statement.take() != "-":
        statement.fail("a pin was expected")
    pin = {"name": statement.take(), "net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None

    def current():
        nonlocal port
        if port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        return port

    while statement.peek() != ";":
        if statement.take() != "+":
            statement.fail("'+' was expected")
        key = statement.take()
        if key == "NET":
            pin["net"] = statement.take()
        elif key == "DIRECTION":
            pin["direction"] = statement.take()
        elif key == "USE":
            pin["use"] = statement.take()
        elif key == "SPECIAL":
            pass
        elif key in ("SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR") or key.startswith("ANTENNA"):
            statement.skip_to_option()
        elif key == "PORT":
            port = None
            current()
        elif key == "LAYER":
            layer = statement.take()
            options = shape_options(statement)
            current()["shapes"].append(("LAYER", layer, options, statement.rect(scale)))
        elif key == "POLYGON":
            layer = statement.take()
            options = shape_options(statement)
            current()["shapes"].append(("POLYGON", layer, options, tuple(statement.points(scale))))
        elif key == "VIA":
            via = statement.take()
            options = shape_options(statement)
            current()["shapes"].append(("VIA", via, options, statement.point(scale)))
        elif key in ("PLACED", "FIXED", "COVER"):
            current()["place"] = (statement.point(scale), statement.take())
        else:
            statement.fail(f"unknown pin option {key}")
    if statement.index != len(statement.tokens) - 1:
        statement.fail("text after the end of the pin")
    return pin


def read_blockage(text, where, scale):
    """Every rectangle or polygon of one blockage statement, with its kind."""
    statement = Statement(text, where)
    if statement.take() != "-":
        statement.fail("a blockage was expected")
    kind = statement.take()
    if kind not in ("LAYER", "PLACEMENT"):
        statement.fail(f"unknown blockage {kind}")
    layer = statement.take() if kind == "LAYER" else None
    density = None
    soft = False
    shapes = []
    while statement.peek() != ";":
        token = statement.take()
        if token == "+":
            option = statement.take()
            if option == "PARTIAL":
                density = statement.take()
            elif option == "SOFT":
                soft = True
            elif option in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                statement.take()
            elif option not in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
                statement.fail(f"unknown blockage option {option}")
        elif token in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            statement.take()
        elif token == "RECT":
            shapes.append(("RECT", statement.rect(scale)))
        elif token == "POLYGON":
            shapes.append(("POLYGON", tuple(statement.points(scale))))
        else:
            statement.fail(f"unexpected '{token}'")
    if not shapes:
        statement.fail("blockage without a shape")
    return [{"kind": kind, "layer": layer, "density": density, "soft": soft, "shape": shape} for shape in shapes]


def read_def(path):
    """Units, die, rows, pins and blockages of a DEF. Reading stops at the end of BLOCKAGES."""
    design = {"path": path, "scale": None, "die": None, "rows": [], "pins": None, "blockages": None}
    section = None
    record = []
    start = 0
    declared = {}
    statements = {}
    with open(path, "rb") as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.decode("utf-8", "replace").strip()
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                continue
            if section in ("PINS", "BLOCKAGES"):
                if not record and line.startswith("END " + section):
                    statements[section] = statements.get(section, 0)
                    if statements[section] != declared[section]:
                        raise InputError(f"{path}:{number}: {section} declares {declared[section]} entries "
                                         f"and holds {statements[section]}")
                    if section == "BLOCKAGES":
                        return design
                    section = None
                    continue
                if not record:
                    start = number
                record.append(line)
                if not line.endswith(";"):
                    continue
                text = " ".join(record).replace("(", " ( ").replace(")", " ) ")
                record = []
                statements[section] = statements.get(section, 0) + 1
                where = f"{path}:{start}"
                if section == "PINS":
                    pin = read_pin(text, where, design["scale"])
                    if pin["name"] in design["pins"]:
                        raise InputError(f"{where}: pin {pin['name']} is given twice")
                    design["pins"][pin["name"]] = pin
                else:
                    design["blockages"].extend(read_blockage(text, where, design["scale"]))
                continue

            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise InputError(f"{path}:{number}: cannot read '{line}'")
                design["scale"] = int(words[3])
            elif keyword in ("DIEAREA", "ROW", "PINS", "BLOCKAGES") and design["scale"] is None:
                raise InputError(f"{path}:{number}: {keyword} comes before UNITS")
            elif keyword == "DIEAREA":
                corners = Statement(" ".join(words[1:]), f"{path}:{number}").points(design["scale"])
                if len(corners) != 2:
                    raise InputError(f"{path}:{number}: only a rectangular die is read")
                design["die"] = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                                 max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))
            elif keyword == "ROW":
                design["rows"].append(read_row(words, f"{path}:{number}", design["scale"]))
            elif keyword == "COMPONENTS":
                section = "COMPONENTS"
            elif keyword in ("PINS", "BLOCKAGES"):
                if design[keyword.lower()] is not None:
                    raise InputError(f"{path}:{number}: a second {keyword} section")
                if len(words) != 3 or not words[1].isdigit():
                    raise InputError(f"{path}:{number}: cannot read '{line}'")
                section = keyword
                declared[keyword] = int(words[1])
                design[keyword.lower()] = {} if keyword == "PINS" else []
            elif keyword in ("SPECIALNETS", "NETS") or line.startswith("END DESIGN"):
                break
    if section is not None:
        raise InputError(f"{path}: the {section} section has no end")
    return design


def read_row(words, where, scale):
    """Origin, site count and step of a ROW line."""
    statement = Statement(" ".join(words), where)
    statement.index = 3
    x, y = statement.number(scale), statement.number(scale)
    statement.take()
    across = up = 1
    step = (fractions.Fraction(0), fractions.Fraction(0))
    while statement.peek() not in (";", None):
        token = statement.take()
        if token == "DO":
            across = int(statement.take())
            if statement.take() != "BY":
                statement.fail("BY was expected")
            up = int(statement.take())
        elif token == "STEP":
            step = (statement.number(scale), statement.number(scale))
        elif token == "+":
            statement.skip_to_option()
        else:
            statement.fail(f"unexpected '{token}'")
    return {"x": x, "y": y, "across": across, "up": up, "step": step}


def core_of(rows):
    """
    Extent of the placement rows. A DEF holds no core box and no site size, so the rows stand for
    the core: the right edge is one step past the last site, and the top edge is one row pitch
    above the highest row, the pitch being the smallest rise between row origins.
    """
    heights = sorted({row["y"] for row in rows})
    rises = [upper - lower for lower, upper in zip(heights, heights[1:])]
    pitch = min(rises) if rises else fractions.Fraction(0)
    left = min(row["x"] for row in rows)
    bottom = min(row["y"] for row in rows)
    right = max(row["x"] + row["across"] * row["step"][0] for row in rows)
    top = max(row["y"] + (row["up"] - 1) * row["step"][1] for row in rows) + pitch
    return (left, bottom, right, top)


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def absolute_shapes(pin):
    """The layer and die coordinates of every shape of every port of a pin."""
    shapes = []
    for port in pin["ports"]:
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS.get(orientation)
        if turn is None:
            raise InputError(f"pin {pin['name']} has the orientation {orientation}")
        for kind, layer, options, geometry in port["shapes"]:
            corners = [geometry] if kind == "VIA" else list(geometry) if kind == "POLYGON" else \
                [(geometry[0], geometry[1]), (geometry[2], geometry[3])]
            moved = [(origin_x + dx, origin_y + dy) for dx, dy in (turn(x, y) for x, y in corners)]
            if kind == "LAYER":
                xs, ys = [point[0] for point in moved], [point[1] for point in moved]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            else:
                shapes.append((layer, (kind, tuple(moved))))
    return shapes


def show_shape(shape):
    layer, geometry = shape
    if geometry and geometry[0] in ("POLYGON", "VIA"):
        return f"{layer} {geometry[0].lower()} {' '.join(show_point(point) for point in geometry[1])}"
    return f"{layer} {show_rect(geometry)}"


def show_shapes(shapes):
    return ", ".join(show_rect(shape[3]) if shape[0] == "LAYER" else shape[0].lower() for shape in shapes)


def pin_differences(reference, layout):
    """What differs between two entries of one pin, in a few words each."""
    if len(reference["ports"]) != len(layout["ports"]):
        return [f"{len(reference['ports'])} ports became {len(layout['ports'])}"]
    found = []
    for before, after in zip(reference["ports"], layout["ports"]):
        layers = ([shape[1] for shape in before["shapes"]], [shape[1] for shape in after["shapes"]])
        if layers[0] != layers[1]:
            found.append(f"layer {' '.join(layers[0])} became {' '.join(layers[1])}")
        elif [shape[2:] for shape in before["shapes"]] != [shape[2:] for shape in after["shapes"]]:
            found.append(f"shape {show_shapes(before['shapes'])} became {show_shapes(after['shapes'])}")
        if before["place"][0] != after["place"][0]:
            found.append(f"point {show_point(before['place'][0])} became {show_point(after['place'][0])}")
        if before["place"][1] != after["place"][1]:
            found.append(f"orientation {before['place'][1]} became {after['place'][1]}")
    return found


class Report:
    def __init__(self):
        self.failed = []
        self.unchecked = []
        self.groups = 0

    def missing(self, group, text):
        print(f"FAIL {group}: {text}")
        self.groups += 1
        self.unchecked.append(group)

    def line(self, group, passed, text, items=()):
        items = list(items)
        if not passed and items:
            text += ": " + "; ".join(items[:SHOWN]) + (f"; and {len(items) - SHOWN} more" if len(items) > SHOWN else "")
        print(f"{'PASS' if passed else 'FAIL'} {group}: {text}")
        self.groups += 1
        if not passed:
            self.failed.append(group)


def supply_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def compare_sets(before, after):
    """Items of two multisets that only one of them holds."""
    only_before = list((collections.Counter(before) - collections.Counter(after)).elements())
    only_after = list((collections.Counter(after) - collections.Counter(before)).elements())
    return sorted(only_before, key=str), sorted(only_after, key=str)


def check_die(report, reference, layout):
    same = reference["die"] == layout["die"]
    report.line("die", same, f"{show_rect(layout['die'])} um" if same else
                f"reference {show_rect(reference['die'])}, layout {show_rect(layout['die'])}")


def check_core(report, reference, layout):
    before, after = core_of(reference["rows"]), core_of(layout["rows"])
    counts = f"{len(reference['rows'])} and {len(layout['rows'])} rows"
    report.line("core", before == after, f"rows span {show_rect(after)} um ({counts})" if before == after else
                f"rows span {show_rect(before)} in the reference and {show_rect(after)} in the layout ({counts})")


def check_signal_pins(report, reference, layout):
    before, after = signal_pins(reference), signal_pins(layout)
    items = [f"{name} only in the reference" for name in sorted(set(before) - set(after))]
    items += [f"{name} only in the layout" for name in sorted(set(after) - set(before))]
    differing = 0
    for name in sorted(set(before) & set(after)):
        found = pin_differences(before[name], after[name])
        if found:
            differing += 1
            items.append(f"{name} {', '.join(found)}")
    if not items:
        report.line("signal pins", True, f"{len(after)} of {len(before)} equal in layer, rectangle, point and orientation")
    else:
        report.line("signal pins", False, f"{differing} of {len(before)} differ, {len(set(before) - set(after))} missing, "
                    f"{len(set(after) - set(before))} added", items)


def check_supply_pins(report, reference, layout):
    before, after = supply_pins(reference), supply_pins(layout)
    if not before:
        raise InputError(f"{reference['path']}: no supply pins")
    items = [f"{name} only in the reference" for name in sorted(set(before) - set(after))]
    items += [f"{name} only in the layout" for name in sorted(set(after) - set(before))]
    counts = []
    for name in sorted(set(before) & set(after)):
        shapes_before, shapes_after = absolute_shapes(before[name]), absolute_shapes(after[name])
        counts.append(f"{name} {len(shapes_before)}")
        only_before, only_after = compare_sets(shapes_before, shapes_after)
        items += [f"{name} {show_shape(shape)} only in the reference" for shape in only_before]
        items += [f"{name} {show_shape(shape)} only in the layout" for shape in only_after]
    layers = sorted({shape[0] for pin in before.values() for shape in absolute_shapes(pin)})
    report.line("supply pins", not items, f"shapes on {' '.join(layers)} ({', '.join(counts)}) "
                + ("equal" if not items else f"differ in {len(items)} places"), items)


def hard_blockages(design):
    return [blockage["shape"] for blockage in design["blockages"]
            if blockage["kind"] == "PLACEMENT" and blockage["density"] is None and not blockage["soft"]]


def obstructions(design):
    return [(blockage["layer"], blockage["shape"]) for blockage in design["blockages"]
            if blockage["kind"] == "LAYER" and blockage["layer"] in KEEPOUT_LAYERS]


def show_blockage(shape):
    return show_rect(shape[1]) if shape[0] == "RECT" else "polygon " + " ".join(show_point(p) for p in shape[1])


def check_blockages(report, reference, layout):
    # Partial-density and soft placement blockages only steer global placement, so a grade may
    # draw them differently. Only hard ones and the obstructions on M1 to M4 are compared.
    ignored = len(layout["blockages"]) - len(hard_blockages(layout)) - len(obstructions(layout))
    before, after = hard_blockages(reference), hard_blockages(layout)
    only_before, only_after = compare_sets(before, after)
    items = [f"{show_blockage(shape)} only in the reference" for shape in only_before]
    items += [f"{show_blockage(shape)} only in the layout" for shape in only_after]
    report.line("placement blockages", not items, f"{len(after)} hard in the layout, {len(before)} in the reference"
                + (f", {show_blockage(after[0])}" if len(after) == 1 and not items else "")
                + f" ({ignored} other blockages of the layout not compared)", items)


def obstruction_source(design, path):
    """
    The DEF that shows a layout's obstructions on M1 to M4. ORFS's final report deletes them
    before it writes the final DEF, so a placed DEF of the same layout can stand in, if its hard
    placement blockages are the final DEF's.
    """
    if obstructions(design) or path is None:
        return design
    stand_in = load(path)
    if compare_sets(hard_blockages(design), hard_blockages(stand_in)) != ([], []):
        raise InputError(f"{stand_in['path']} cannot stand in for {design['path']}: their hard placement blockages differ")
    return stand_in


def check_obstructions(report, reference, layout):
    """Obstructions of the two layouts, each read from its own DEF or the placed DEF standing in."""
    before, after = obstructions(reference), obstructions(layout)
    empty = [design["path"] for design, found in ((reference, before), (layout, after)) if not found]
    if empty:
        report.missing("obstructions", f"{' and '.join(empty)} list none on M1 to M4 (a final DEF has them deleted), "
                       "so the keep-out's routing layers are not compared; give a placed DEF of the same layout to stand in")
        return
    only_before, only_after = compare_sets(before, after)
    items = [f"{layer} {show_blockage(shape)} only in the {side}" for layer, shape, side in
             sorted([entry + ("reference",) for entry in only_before] + [entry + ("layout",) for entry in only_after])]
    sources = f" (read from {reference['path']} and {layout['path']})"
    report.line("obstructions", not items, f"{len(after)} on M1 to M4 in the layout, {len(before)} in the reference{sources}", items)


def check_clocks(report, reference, layout, clocks):
    items = []
    for name in clocks:
        pin = reference["pins"][name]
        other = layout["pins"].get(name)
        if other is None:
            items.append(f"{name} is not in the layout")
            continue
        found = pin_differences(pin, other)
        for key in ("net", "direction", "use"):
            if pin[key] != other[key]:
                found.append(f"{key} {pin[key]} became {other[key]}")
        if found:
            items.append(f"{name} {', '.join(found)}")
    entries = []
    for name in clocks:
        pin = reference["pins"][name]
        port = pin["ports"][0]
        entries.append(f"{name} {port['shapes'][0][1] if port['shapes'] else '-'} at {show_point(port['place'][0])}")
    report.line("clock entries", not items, ", ".join(entries) + (" in both" if not items else ""), items)


def load(path):
    design = read_def(path)
    missing = [name for name, value in (("UNITS", design["scale"]), ("DIEAREA", design["die"]), ("ROW", design["rows"]),
                                        ("PINS", design["pins"]), ("BLOCKAGES", design["blockages"]))
               if value is None or (name in ("ROW", "PINS") and not value)]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)} before SPECIALNETS, NETS or the end")
    for name, pin in design["pins"].items():
        if not pin["ports"] or any(port["place"] is None or not port["shapes"] for port in pin["ports"]):
            raise InputError(f"{path}: pin {name} has no placed shape")
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="DEF of the layout to be replaced")
    parser.add_argument("--layout", required=True, help="DEF of the layout that must drop in for it")
    parser.add_argument("--reference-obstructions", help="placed DEF of the reference, for obstructions that its DEF lacks")
    parser.add_argument("--layout-obstructions", help="placed DEF of the layout, for obstructions that its DEF lacks")
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"], help="clock ports compared on a line of their own")
    arguments = parser.parse_args()

    try:
        reference = load(arguments.reference)
        layout = load(arguments.layout)
        missing = [name for name in arguments.clocks if name not in reference["pins"]]
        if missing:
            raise InputError(f"{arguments.reference}: no clock pin {' '.join(missing)}")
        report = Report()
        check_die(report, reference, layout)
        check_core(report, reference, layout)
        check_signal_pins(report, reference, layout)
        check_supply_pins(report, reference, layout)
        check_blockages(report, reference, layout)
        check_obstructions(report, obstruction_source(reference, arguments.reference_obstructions),
                           obstruction_source(layout, arguments.layout_obstructions))
        check_clocks(report, reference, layout, arguments.clocks)
    except (InputError, OSError, UnicodeError) as error:
        print(f"check_dropin: {error}", file=sys.stderr)
        return 2

    if report.failed:
        print(f"check_dropin: {arguments.layout} differs from {arguments.reference} in {len(report.failed)} of {report.groups} groups "
              f"({', '.join(report.failed)})")
        return 1
    if report.unchecked:
        print(f"check_dropin: {', '.join(report.unchecked)} not compared, so no verdict")
        return 2
    print(f"check_dropin: {arguments.layout} drops in for {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
