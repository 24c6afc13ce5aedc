#!/usr/bin/env python3
import argparse
import sys
import tomllib

TOLERANCE_UM = 0.01


def points(table, origin):
    sources = table.get("power", {}).get("sources") if "power" in table else table.get("sources")
    if not sources:
        raise SystemExit(f"{origin}: no power sources")
    return {net: sorted(tuple(point) for point in feed) for net, feed in sources.items()}


def power_section(floorplan):
    lines = ["[power]"]
    with open(floorplan, "rb") as handle:
        for net, feed in points(tomllib.load(handle), floorplan).items():
            lines.append(f"sources.{net} = [")
            lines += [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in feed]
            lines.append("]")
    return "\n".join(lines) + "\n"


def update(floorplan, config):
    # [power] is the last table of the configuration, so it is replaced through to the end.
    text = open(config).read()
    start = text.find("\n[power]\n")
    if start < 0:
        raise SystemExit(f"{config}: no [power] table")
    with open(config, "w") as handle:
        handle.write(text[: start + 1] + power_section(floorplan))
    print(f"{config}: power sources copied from {floorplan}")


def main():
    parser = argparse.ArgumentParser(description="compare the sign-off feed points with the floorplan's")
    parser.add_argument("floorplan", help="power_sources.toml written by the floorplan")
    parser.add_argument("config", help="sign-off configuration")
    parser.add_argument("--update", action="store_true", help="copy the floorplan's points into the configuration")
    args = parser.parse_args()

    if args.update:
        update(args.floorplan, args.config)

    with open(args.floorplan, "rb") as handle:
        built = points(tomllib.load(handle), args.floorplan)
    with open(args.config, "rb") as handle:
        committed = points(tomllib.load(handle), args.config)

    faults = []
    for net in sorted(set(built) | set(committed)):
        have = committed.get(net, [])
        want = built.get(net, [])
        if len(have) != len(want):
            faults.append(f"{net}: {len(have)} points in the configuration, {len(want)} in the floorplan")
            continue
        for old, new in zip(have, want):
            if old[0] != new[0] or abs(old[1] - new[1]) > TOLERANCE_UM or abs(old[2] - new[2]) > TOLERANCE_UM:
                faults.append(f"{net}: {list(old)} in the configuration, {list(new)} in the floorplan")
                break
    for fault in faults:
        print(fault)
    if faults:
        print(f"power sources differ: copy {args.floorplan} into [power] of {args.config}")
        return 1
    print(f"power sources: {sum(len(feed) for feed in built.values())} feed points agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
