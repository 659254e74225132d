#!/usr/bin/env python3
"""Copy a DEF with one signal pin, one supply shape or the keep-out moved, as a bad input for the layout checks."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+")
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")


def shift(text, dx, dy):
    """Every ( x y ) point of a line moved by dx, dy database units."""
    def move(match):
        return f"( {int(match.group(1)) + dx} {int(match.group(2)) + dy} )"
    return re.sub(r"\( (-?\d+) (-?\d+) \)", move, text)


def tracks(lines):
    """Track step of each layer and direction, from the first TRACKS line of each."""
    steps = {}
    for line in lines:
        match = re.match(r"\s*TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", line)
        if match:
            steps.setdefault((match.group(3), match.group(1)), int(match.group(2)))
    return steps


def edge_of(x, y, die):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def move_pin(lines, name, report):
    """The placed point of a signal pin, one track of its layer along its edge."""
    die = next(tuple(int(v) for v in NUMBER.findall(line)) for line in lines if line.startswith("DIEAREA"))
    steps = tracks(lines)
    start = next((k for k, line in enumerate(lines) if re.match(rf"\s*- {re.escape(name)} \+ NET ", line)), None)
    if start is None:
        return False
    layer = None
    for k in range(start, len(lines)):
        match = re.search(r"\+ LAYER (\S+)", lines[k])
        if match and layer is None:
            layer = match.group(1)
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines[k])
        if match:
            x, y = int(match.group(2)), int(match.group(3))
            edge = edge_of(x, y, die)
            axis = "X" if edge in ("north", "south") else "Y"
            step = steps.get((layer, axis))
            if step is None:
                return False
            lines[k] = shift(lines[k], step if axis == "X" else 0, step if axis == "Y" else 0)
            report.append(f"{name} on the {edge} edge moved {step} units in {axis.lower()} (one {layer} track)")
            return True
        if lines[k].rstrip().endswith(";"):
            return False
    return False


def move_supply(lines, name, layer, report):
    """The first shape of a supply pin on a layer, one track of that layer across its length."""
    steps = tracks(lines)
    start = next((k for k, line in enumerate(lines) if re.match(rf"\s*- {re.escape(name)} \+ NET ", line)), None)
    if start is None:
        return False
    for k in range(start, len(lines)):
        match = re.match(rf"(\s*\+ LAYER {re.escape(layer)} )(.*)$", lines[k])
        if match:
            x1, y1, x2, y2 = (int(v) for v in NUMBER.findall(match.group(2))[:4])
            axis = "X" if abs(y2 - y1) > abs(x2 - x1) else "Y"
            step = steps.get((layer, axis))
            if step is None:
                return False
            lines[k] = shift(lines[k], step if axis == "X" else 0, step if axis == "Y" else 0)
            report.append(f"{name} shape {x1} {y1} {x2} {y2} on {layer} moved {step} units in {axis.lower()}")
            return True
        if lines[k].rstrip().endswith(";"):
            return False
    return False


def move_keepout(lines, dx, dy, report):
    """Each hard placement blockage and the M1 to M4 obstructions on the same rectangle."""
    start = next((k for k, line in enumerate(lines) if re.match(r"BLOCKAGES \d+ ;", line)), None)
    if start is None:
        return False
    end = next(k for k in range(start, len(lines)) if lines[k].startswith("END BLOCKAGES"))
    hard = [k for k in range(start + 1, end) if re.match(r"\s*- PLACEMENT RECT ", lines[k])]
    rects = {tuple(NUMBER.findall(lines[k])) for k in hard}
    layered = [k for k in range(start + 1, end)
               if re.match(rf"\s*- LAYER ({'|'.join(KEEPOUT_LAYERS)}) RECT ", lines[k]) and tuple(NUMBER.findall(lines[k])[1:]) in rects]
    for k in hard + layered:
        lines[k] = shift(lines[k], dx, dy)
    report.append(f"keep-out moved by {dx} {dy} units ({len(hard)} hard placement blockage, {len(layered)} obstructions)")
    return bool(hard)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", help="signal pin to move by one track")
    parser.add_argument("--supply", help="supply pin whose first shape on --layer moves by one track")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--keepout", nargs=2, type=float, metavar=("DX", "DY"), help="keep-out move in um")
    arguments = parser.parse_args()

    # Only the head of the DEF is edited, so the rest is copied as it stands.
    head = []
    with open(arguments.def_file) as stream, open(arguments.out, "w") as out:
        scale = None
        for line in stream:
            head.append(line)
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            if line.startswith(("END BLOCKAGES", "SPECIALNETS", "NETS")):
                break
        report = []
        if arguments.pin:
            moved = move_pin(head, arguments.pin, report)
        elif arguments.supply:
            moved = move_supply(head, arguments.supply, arguments.layer, report)
        elif arguments.keepout:
            dx, dy = (round(value * scale) for value in arguments.keepout)
            moved = move_keepout(head, dx, dy, report)
        else:
            parser.error("give --pin, --supply or --keepout")
        out.writelines(head)
        for line in stream:
            out.write(line)

    if not moved:
        print(f"move_shapes: nothing to move in {arguments.def_file}", file=sys.stderr)
        return 1
    print(f"move_shapes: {'; '.join(report)}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
