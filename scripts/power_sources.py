#!/usr/bin/env python3
"""Writes the drop check's feed points into a sign-off configuration from the core and the M9 mesh."""

import argparse
import math
import re
import sys

# The core's horizontal straps above the block cross each M9 pin at most this far apart (um).
FEED_PITCH = 21.6


def core_area(config):
    for line in open(config):
        match = re.match(r"\s*export\s+CORE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", line)
        if match:
            return [float(value) for value in match.groups()]
    sys.exit(f"{config}: no CORE_AREA")


def top_straps(pdn):
    for line in open(pdn):
        if re.match(r"\s*add_pdn_stripe\b.*-layer M9\b", line):
            words = line.split()
            values = {key: float(words[words.index(key) + 1]) for key in ("-width", "-spacing", "-pitch", "-offset")}
            return values
    sys.exit(f"{pdn}: no M9 stripe")


def points(core, straps):
    left, bottom, right, top = core
    height = top - bottom
    count = math.ceil(height / FEED_PITCH)
    rows = [round(bottom + (row + 0.5) * height / count, 2) for row in range(count)]

    # pdngen lays the first net of the grid at the offset and the second one width plus
    # spacing further on, both at the pitch
    nets = {}
    for net, shift in (("VSS", 0.0), ("VDD", straps["-width"] + straps["-spacing"])):
        columns = []
        x = left + straps["-offset"] + shift
        while x + straps["-width"] <= right:
            columns.append(round(x, 2))
            x += straps["-pitch"]
        nets[net] = [(column, row) for row in rows for column in columns]
    return nets, rows


def block(nets):
    lines = []
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in nets[net]]
        rows = sorted({y for _, y in nets[net]})
        chunks = []
        for row in rows:
            in_row = [entry for entry, (_, y) in zip(entries, nets[net]) if y == row]
            chunks += [in_row[start:start + 12] for start in range(0, len(in_row), 12)]
        lines.append(f"sources.{net} = [")
        for number, chunk in enumerate(chunks):
            tail = "," if number + 1 < len(chunks) else ""
            lines.append("    " + ", ".join(chunk) + tail)
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--core", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="core area in um, in place of the CORE_AREA of --config")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--toml", default="signoff/rosebud.toml")
    parser.add_argument("--write", action="store_true", help="replace the block in the TOML file")
    args = parser.parse_args()

    core = args.core if args.core else core_area(args.config)
    nets, rows = points(core, top_straps(args.pdn))
    text = block(nets)
    if not args.write:
        sys.stdout.write(text)
        return

    toml = open(args.toml).read()
    pattern = re.compile(r"sources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]\n", re.S)
    if len(pattern.findall(toml)) != 1:
        sys.exit(f"{args.toml}: expected one sources.VDD and sources.VSS block")
    open(args.toml, "w").write(pattern.sub(lambda _: text, toml))
    print(f"{len(nets['VDD'])} points on VDD, {len(nets['VSS'])} on VSS, rows at {rows}")


if __name__ == "__main__":
    main()
