#!/usr/bin/env python3
"""Utilization and SLVT share of a placed or routed DEF, against the block's targets."""

import argparse
import re
import sys


class InputError(Exception):
    pass


def read_lefs(paths):
    """Sites and macros of the LEF files, with their sizes in microns and classes."""
    sites, masters = {}, {}
    for path in paths:
        kind = name = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("SITE", "MACRO") and kind is None and len(words) == 2:
                kind, name = words
                (sites if kind == "SITE" else masters)[name] = {"class": "", "size": None}
            elif kind and words[0] == "END" and words[1:] == [name]:
                kind = name = None
            elif kind and words[0] == "CLASS":
                record = (sites if kind == "SITE" else masters)[name]
                if not record["class"]:
                    record["class"] = " ".join(word for word in words[1:] if word != ";")
            elif kind and words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                (sites if kind == "SITE" else masters)[name]["size"] = (float(match.group(1)), float(match.group(2)))
    return sites, masters


def read_def(path):
    """Units, rows and components of a DEF. Every record in those sections must be understood."""
    design = {"scale": None, "rows": [], "components": []}
    section = None
    record = ""
    row = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
    component = re.compile(r"- (\S+) (\S+)(.*);")
    status = re.compile(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \S+")
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["scale"] = float(stripped.split()[3])
            elif stripped.startswith("ROW "):
                match = row.fullmatch(stripped)
                if not match:
                    raise InputError(f"{path}:{number}: cannot read '{stripped}'")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
            elif re.match(r"COMPONENTS \d+ ;", stripped):
                section = "COMPONENTS"
            continue
        if stripped == "END COMPONENTS":
            section = None
            continue
        record += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, record = record.strip(), ""
        match = component.fullmatch(text)
        if not match:
            raise InputError(f"{path}:{number}: cannot read component '{text}'")
        if not status.search(match.group(3)):
            raise InputError(f"{path}:{number}: component {match.group(1)} is not placed")
        design["components"].append((match.group(1), match.group(2)))
    if design["scale"] is None or not design["rows"] or not design["components"]:
        raise InputError(f"{path}: no units, rows or components")
    if section or record:
        raise InputError(f"{path}: the COMPONENTS section does not end")
    return design


def core_box(design, sites):
    """The core as the rows' bounding box, in microns, as the placer sees it."""
    boxes = []
    scale = design["scale"]
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites or sites[site]["size"] is None:
            raise InputError(f"site {site} has no size in the LEF files")
        width, height = sites[site]["size"]
        x, y = x / scale, y / scale
        boxes.append((x, y, x + (count_x - 1) * step_x / scale + width, y + (count_y - 1) * step_y / scale + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--utilization", type=float, default=44.0, help="target in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="allowed distance in points")
    parser.add_argument("--slvt-limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        sites, masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        core = core_box(design, sites)
    except (InputError, OSError) as error:
        print(f"check_targets: {error}", file=sys.stderr)
        return 2

    # Fill and decap cells are CORE SPACER, taps CORE WELLTAP and the SRAM macros BLOCK.
    occupied = 0.0
    standard = slvt = 0
    for name, master in design["components"]:
        record = masters.get(master)
        if record is None or record["size"] is None:
            print(f"check_targets: {master} of {name} has no size in the LEF files", file=sys.stderr)
            return 2
        kind = record["class"]
        if kind == "CORE SPACER":
            continue
        if not (kind.startswith("CORE") or kind == "BLOCK"):
            print(f"check_targets: {name} is a {master} of class '{kind}'", file=sys.stderr)
            return 2
        occupied += record["size"][0] * record["size"][1]
        if kind == "BLOCK" or kind == "CORE WELLTAP":
            continue
        standard += 1
        slvt += master.endswith("_SL")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * occupied / core_area
    slvt_share = 100.0 * slvt / standard if standard else 100.0

    print(f"FIGURE core_area_um2 {core_area:.2f}")
    print(f"FIGURE occupied_area_um2 {occupied:.2f}")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    print(f"FIGURE standard_cells {standard}")
    print(f"FIGURE slvt_cells {slvt}")
    print(f"FIGURE slvt_pct {slvt_share:.2f}")

    misses = 0
    low = arguments.utilization - arguments.utilization_tolerance
    high = arguments.utilization + arguments.utilization_tolerance
    if low <= utilization <= high:
        print(f"PASS utilization {utilization:.2f}% within {low:g} to {high:g}%")
    else:
        print(f"FAIL utilization {utilization:.2f}% outside {low:g} to {high:g}%")
        misses += 1
    if standard and slvt_share <= arguments.slvt_limit:
        print(f"PASS slvt {slvt_share:.2f}% of {standard} standard cells, at most {arguments.slvt_limit:g}%")
    else:
        print(f"FAIL slvt {slvt_share:.2f}% of {standard} standard cells, more than {arguments.slvt_limit:g}%")
        misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
