#!/usr/bin/env python3
"""Key a flow stage on the content of its inputs.

The key file is rewritten only when the hash of the named files and settings changes, so make
reruns a stage when an input's content changes and not when a file is merely touched.
"""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("key", help="key file to write")
    parser.add_argument("--text", action="append", default=[], help="a setting that the stage depends on")
    parser.add_argument("inputs", nargs="*", help="input files")
    arguments = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for text in arguments.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for name in arguments.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage_key: input {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)

    key = pathlib.Path(arguments.key)
    line = digest.hexdigest() + "\n"
    if not key.is_file() or key.read_text() != line:
        key.parent.mkdir(parents=True, exist_ok=True)
        key.write_text(line)


if __name__ == "__main__":
    main()
