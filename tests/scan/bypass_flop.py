#!/usr/bin/env python3
"""Copy a stitched netlist with one scan flop taken out of its chain, as a bad input for the shift test."""

import argparse
import re
import sys


def verilog_name(def_name):
    """The netlist's escaped identifier for a name as the DEF and the chain list write it."""
    plain = def_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


def scan_input(text, instance):
    """Span and net of the SI connection of one instance."""
    start = text.find(" " + instance + " (")
    if start < 0:
        start = text.find(" " + instance + "(")
    if start < 0:
        return None
    end = text.find(";", start)
    match = re.search(r"\.SI\((.*?)\)\s*[,)]", text[start:end], re.DOTALL)
    if not match:
        return None
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain list: chain, position, instance")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=10)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    members = {}
    for line in open(arguments.chains):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            print(f"bypass_flop: cannot read '{line.rstrip()}' in {arguments.chains}", file=sys.stderr)
            return 1
        members[(int(fields[0]), int(fields[1]))] = fields[2]

    skipped = members.get((arguments.chain, arguments.position))
    following = members.get((arguments.chain, arguments.position + 1))
    if skipped is None or following is None:
        print(f"bypass_flop: chain {arguments.chain} has no flops at {arguments.position} and after", file=sys.stderr)
        return 1

    # The next flop takes the skipped flop's own scan input, so the chain is one flop shorter.
    text = open(arguments.netlist).read()
    skipped_input = scan_input(text, verilog_name(skipped))
    following_input = scan_input(text, verilog_name(following))
    if skipped_input is None or following_input is None:
        print("bypass_flop: SI of the two flops not found in the netlist", file=sys.stderr)
        return 1
    start, end, _ = following_input
    text = text[:start] + skipped_input[2] + text[end:]
    open(arguments.out, "w").write(text)
    print(f"bypass_flop: {following.replace(chr(92), '')} now takes the scan input of "
          f"{skipped.replace(chr(92), '')} (chain {arguments.chain})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
