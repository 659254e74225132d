#!/usr/bin/env python3
"""Fail when the log of the step that read the constraints shows a name that matched nothing."""

import re
import sys

UNMATCHED = re.compile(r"(not found|does nothing|matches nothing|no (ports|pins|cells|nets|clocks) match|empty (list|collection))", re.I)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sdc_log_check.py LOG")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"sdc_log_check: {error}")
    if not any("read_sdc" in line for line in lines):
        sys.exit(f"sdc_log_check: {sys.argv[1]} shows no read_sdc")
    faults = [line for line in lines if re.search(r"warning|error", line, re.I) and UNMATCHED.search(line)]
    for line in faults:
        print(line)
    if faults:
        sys.exit(f"sdc_log_check: {len(faults)} constraints match nothing")
    print("sdc_log_check: every constraint matched")


if __name__ == "__main__":
    main()
