#!/usr/bin/env python3
"""Write the ECO revision's design.json for sign-off, which runs from the project's root.

The patched copy names its sources relative to its own folder, so every RTL and bench file gets
the copy's folder in front. The bench data stays at tests/cases, since the bench opens its cases
from the root.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    for key, files in (("files", design["files"]), ("bench files", design["bench"]["files"])):
        for path in files:
            if not os.path.isfile(os.path.join(args.prefix, path)):
                sys.exit(f"design paths: {key} entry {path} is not in {args.prefix}")
    design["files"] = [os.path.join(args.prefix, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(args.prefix, path) for path in design["bench"]["files"]]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
