#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def pending_rows(path):
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    rows.append(words[0])
    except FileNotFoundError:
        pass
    return rows


def listed(rows, key):
    # A row names its check at least (design:check); the design's name alone covers nothing.
    return [row for row in rows if ":" in row
            and (fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(key, row + ":*"))]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def drc_count(path):
    with open(path) as handle:
        return sum(1 for line in handle if re.match(r"\s*violation type:", line))


def main():
    parser = argparse.ArgumentParser(description="hold the routed design to its limits, less what is pending")
    parser.add_argument("figures", help="figures.txt of the route check")
    parser.add_argument("drc", help="the router's violation report")
    parser.add_argument("--name", default="zerotree_decoder")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_figures(args.figures)
    for key in ("setup_slack_ns", "hold_slack_ns", "wiring_faults"):
        if key not in figures:
            raise SystemExit(f"{args.figures}: no figure {key}")
    rows = pending_rows(args.pending)

    # The timer reads a slack of about 1e39 ns where no path is constrained.
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if abs(figures[key]) > 1000.0:
            raise SystemExit(f"{args.figures}: {key} is {figures[key]:.3g}, so no path was timed")

    checks = [
        ("setup slack", figures["setup_slack_ns"] >= 0.0, f"{figures['setup_slack_ns']:.3f} ns",
         f"{args.name}:slack:setup/func/ss_100C_1v60"),
        ("hold slack", figures["hold_slack_ns"] >= 0.0, f"{figures['hold_slack_ns']:.3f} ns",
         f"{args.name}:slack:hold/func/ff_n40C_1v95"),
        ("wiring", figures["wiring_faults"] == 0, f"{int(figures['wiring_faults'])} faults",
         f"{args.name}:routing:opens"),
        ("router violations", drc_count(args.drc) == 0, f"{drc_count(args.drc)} markers",
         f"{args.name}:routing:rules/router"),
    ]

    failed = 0
    for what, good, figure, key in checks:
        if good:
            print(f"PASS {what}: {figure}")
        elif listed(rows, key):
            print(f"OPEN {what}: {figure}, pending as {listed(rows, key)[0]}")
        else:
            print(f"FAIL {what}: {figure}, and signoff/pending has no row for {key}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
