#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="rewrite a stage stamp only when its inputs change")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="settings that the stage depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        if not os.path.isfile(path):
            raise SystemExit(f"stamp {args.stamp}: input {path} is missing")
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    # The date of the stamp moves only with the content of the inputs.
    if os.path.isfile(args.stamp) and open(args.stamp).read() == line:
        return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)
    print(f"{args.stamp}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
