#!/usr/bin/env python3
"""ImageMagick drawing commands that mark the signal pins and the shrunk east edge on a layout picture."""

import argparse
import csv


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="pin table as scripts/dump_pins.py writes it")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--size", nargs=2, type=int, required=True, metavar=("WIDTH", "HEIGHT"), help="picture in pixels")
    parser.add_argument("--edge", type=float, help="x of the shrunk east edge in um, drawn as a dashed line")
    parser.add_argument("--out", required=True, help="MVG file for convert -draw @FILE")
    arguments = parser.parse_args()

    width, height = arguments.die
    scale_x = arguments.size[0] / width
    scale_y = arguments.size[1] / height
    tick = 14

    lines = ["stroke '#ff9a1f'", "stroke-width 3"]
    rows = csv.DictReader((line for line in open(arguments.pins) if not line.startswith("#")), delimiter="\t")
    count = 0
    for row in rows:
        x = float(row["x_um"]) * scale_x
        y = (height - float(row["y_um"])) * scale_y
        edge = row["edge"]
        if edge == "north":
            lines.append(f"line {x:.1f},0 {x:.1f},{tick}")
        elif edge == "south":
            lines.append(f"line {x:.1f},{arguments.size[1] - tick} {x:.1f},{arguments.size[1]}")
        elif edge == "west":
            lines.append(f"line 0,{y:.1f} {tick},{y:.1f}")
        elif edge == "east":
            lines.append(f"line {arguments.size[0] - tick},{y:.1f} {arguments.size[0]},{y:.1f}")
        else:
            raise SystemExit(f"picture_marks: pin {row['pin']} has no edge")
        count += 1
    if count == 0:
        raise SystemExit(f"picture_marks: no pins in {arguments.pins}")

    if arguments.edge is not None:
        x = arguments.edge * scale_x
        lines += ["stroke '#38d0ff'", "stroke-width 4", "stroke-dasharray 24 14",
                  f"line {x:.1f},0 {x:.1f},{arguments.size[1]}"]

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"picture_marks: {count} pins marked in {arguments.out}")


if __name__ == "__main__":
    main()
