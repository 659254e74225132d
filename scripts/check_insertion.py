#!/usr/bin/env python3
"""Compare the clk insertion delay at the port registers of a layout with a reference layout's."""

import argparse
import math
import sys
from pathlib import Path

COLUMNS = ["corner", "registers", "mean", "min", "max", "distance", "farthest"]


class TableError(Exception):
    pass


def read_table(path, corner):
    """The row of one table of flow/clock_insertion.tcl, as a dict."""
    if not path.is_file():
        raise TableError(f"{path} is missing")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        raise TableError(f"{path} is empty")
    if lines[0].split() != COLUMNS:
        raise TableError(f"{path}: unexpected header '{lines[0]}'")
    if len(lines) != 2:
        raise TableError(f"{path}: expected one row, found {len(lines) - 1}")
    fields = lines[1].split()
    if len(fields) != len(COLUMNS):
        raise TableError(f"{path}: cannot parse '{lines[1]}'")
    row = dict(zip(COLUMNS, fields))
    if row["corner"] != corner:
        raise TableError(f"{path} is for corner {row['corner']}, not {corner}")
    try:
        row["registers"] = int(row["registers"])
        for key in ("mean", "min", "max", "distance"):
            row[key] = float(row[key])
    except ValueError:
        raise TableError(f"{path}: cannot parse '{lines[1]}'")
    if row["registers"] < 1 or not all(math.isfinite(row[key]) for key in ("mean", "min", "max", "distance")):
        raise TableError(f"{path}: no usable arrival in '{lines[1]}'")

    # The row must agree with the arrival of each register, written beside it.
    listing = path.with_name(path.name + ".registers")
    if not listing.is_file():
        raise TableError(f"{listing} is missing")
    arrivals = {}
    for line in listing.read_text().splitlines():
        fields = line.split()
        try:
            arrivals[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise TableError(f"{listing}: cannot parse '{line}'")
    if len(arrivals) != row["registers"] or not all(math.isfinite(time) for time in arrivals.values()):
        raise TableError(f"{listing} lists {len(arrivals)} registers, the table {row['registers']}")
    mean = sum(arrivals.values()) / len(arrivals)
    distance = max(abs(time - mean) for time in arrivals.values())
    if abs(mean - row["mean"]) > 0.01 or abs(distance - row["distance"]) > 0.01:
        raise TableError(f"{path} disagrees with {listing} (mean {mean:.2f}, distance {distance:.2f} ps)")
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=2, metavar=("NAME", "DIR"), required=True,
                        help="name of the layout and the folder of its tables")
    parser.add_argument("--reference", nargs=2, metavar=("NAME", "DIR"), required=True,
                        help="name of the reference layout and the folder of its tables")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--limit", type=float, default=30.0,
                        help="largest difference of the means, and of each register from its mean (ps)")
    args = parser.parse_args()

    layout, layout_dir = args.layout
    reference, reference_dir = args.reference
    tables = {}
    errors = []
    for name, folder in ((layout, layout_dir), (reference, reference_dir)):
        for corner in args.corners:
            try:
                tables[name, corner] = read_table(Path(folder) / f"{corner}.txt", corner)
            except TableError as error:
                errors.append(str(error))
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print("check_insertion: FAIL, tables missing or unreadable")
        return 2

    failures = 0
    for corner in args.corners:
        own = tables[layout, corner]
        other = tables[reference, corner]
        difference = own["mean"] - other["mean"]
        verdict = "PASS" if abs(difference) <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {corner} mean: {layout} {own['mean']:.2f} ps, {reference} {other['mean']:.2f} ps, "
              f"difference {difference:+.2f} ps (limit {args.limit:g})")

        verdict = "PASS" if own["distance"] <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {corner} balance: {own['registers']} port registers of {layout} from {own['min']:.2f} "
              f"to {own['max']:.2f} ps, {own['farthest']} {own['distance']:.2f} ps from the mean "
              f"(limit {args.limit:g}; {reference} has {other['registers']}, at most {other['distance']:.2f} ps off)")

    print(f"check_insertion: {'FAIL' if failures else 'PASS'}, {layout} against {reference}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
