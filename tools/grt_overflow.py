#!/usr/bin/env python3
"""Overflow left by the global-route stage, read from the stage's log.

The stage routes once in full and then again incrementally after each repair. A route that
ends with gcell edges over their adjusted capacity says so in GRT-9010 ("N gcell edges exceed
the adjusted capacity by M tracks"). Its congestion report alone cannot tell: an incremental
route that stores no congestion markers (GRT-1279) leaves the markers of an earlier route in
the report that it names, so a report can hold overflow that a later route removed.

Each global_route command other than -start_incremental is one route, and the messages up to
the next global_route command are its own. A route's overflow is that of its GRT-9010; without
one it is 0 when the route is a full one that finished (GRT-0014) or an incremental one that
rerouted round the congestion (GRT-0752), and otherwise the overflow of the route before it
stands, since the routes did not change. The last route's overflow is printed as the gate
report's lines "overflow" and "overflow_edges".

Exit status 0 with the figures, 2 when the log holds no finished full route or a line of
GRT-9010 that does not parse.
Usage: grt_overflow.py STAGE_LOG
"""

import re
import sys

EXCESS = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def routes(lines):
    """The routes of the log, each as (incremental, messages)."""
    found = []
    for line in lines:
        if re.match(r"global_route(\s|$)", line):
            if "-start_incremental" in line:
                continue
            found.append(("-end_incremental" in line, []))
        elif found:
            found[-1][1].append(line)
    return found


def overflow(lines):
    tracks = edges = None
    for incremental, messages in routes(lines):
        excess = [m for m in messages if "GRT-9010" in m]
        if excess:
            match = EXCESS.search(excess[-1])
            if not match:
                raise ValueError(f"unparsed GRT-9010 line: {excess[-1].strip()}")
            edges, tracks = int(match.group(1)), int(match.group(2))
        elif not incremental:
            if not any("GRT-0014" in m for m in messages):
                raise ValueError("a full global route did not finish (no GRT-0014)")
            edges, tracks = 0, 0
        elif any("GRT-0752" in m for m in messages):
            edges, tracks = 0, 0
        elif tracks is None:
            raise ValueError("an incremental route comes before any full route")
    if tracks is None:
        raise ValueError("no global route in the log")
    return tracks, edges


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as stream:
            tracks, edges = overflow(stream.read().splitlines())
    except (OSError, ValueError) as error:
        print(f"grt_overflow: {error}", file=sys.stderr)
        return 2
    print(f"overflow {tracks}")
    print(f"overflow_edges {edges}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
