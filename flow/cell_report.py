#!/usr/bin/env python3
"""Cell counts of a flat netlist or DEF by unit, by threshold flavour and by kind."""

import argparse
import collections
import re
import sys

SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def instances_from_verilog(path):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    text = open(path).read()
    for cell, name in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        yield cell, name.lstrip("\\")


def instances_from_def(path):
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside and line.lstrip().startswith("- "):
            fields = line.split()
            yield fields[2], fields[1].replace("\\", "")


def unit_of(name):
    """The path down to the first instance of a unit (u_*), or 'top' for cells of the top module."""
    parts = re.split(r"[./](?![^\[]*\])", name)
    for depth, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[: depth + 1])
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--verilog")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    instances = list(instances_from_verilog(arguments.verilog) if arguments.verilog else instances_from_def(arguments.def_file))
    units = collections.Counter()
    unit_types = collections.Counter()
    flavors = collections.Counter()
    kinds = collections.Counter()
    for cell, name in instances:
        if SKIPPED.match(cell):
            continue
        unit = unit_of(name)
        units[unit] += 1
        unit_types[re.sub(r"\[\d+\]", "[*]", unit)] += 1
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        flavors[{"SL": "SLVT", "L": "LVT", "R": "RVT"}[flavor.group(1)] if flavor else "macro"] += 1
        if re.match(r"^(DFF|SDF)", cell):
            kinds["flops"] += 1
        elif cell.startswith("ICG"):
            kinds["clock gates"] += 1
        elif re.match(r"^(BUF|HB)", cell):
            kinds["buffers"] += 1
        elif cell.startswith("fakeregfile"):
            kinds["macros"] += 1

    cells = sum(count for flavor, count in flavors.items() if flavor != "macro")
    lines = [f"cells (without macros, taps and fill): {cells}"]
    for kind in ("flops", "clock gates", "buffers", "macros"):
        lines.append(f"{kind}: {kinds[kind]}")
    for flavor in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavors[flavor] / cells if cells else 0.0
        lines.append(f"{flavor}: {flavors[flavor]} ({share:.1f}%)")
    lines.append("")
    lines.append("cells by unit kind")
    for unit, count in sorted(unit_types.items(), key=lambda item: -item[1]):
        lines.append(f"  {unit:48s} {count:7d}")
    lines.append("")
    lines.append("cells by unit")
    for unit, count in sorted(units.items()):
        lines.append(f"  {unit:48s} {count:7d}")
    report = "\n".join(lines) + "\n"
    if arguments.out:
        open(arguments.out, "w").write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main()
