#!/usr/bin/env python3
import argparse
import hashlib
import sys
import time

from def_reader import (DefError, component_parts, connection_digest, digest, item_name, net_parts, read_names,
                        statements)

KEYED = {"VIAS", "COMPONENTS", "PINS", "NETS"}
EXAMPLES = 10


class Summary:

    def __init__(self, path):
        self.path = path
        self.parts = {}
        self.counts = {}
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}

    def add_bytes(self, key, lines):
        self.parts.setdefault(key, hashlib.blake2b(digest_size=16)).update("".join(lines).encode("latin-1"))

    def add_item(self, table, name, value, number):
        if name is None:
            raise DefError(f"{self.path}:{number}: entry without a name")
        if name in table:
            raise DefError(f"{self.path}:{number}: {name} appears twice")
        table[name] = value


def summarize(path):
    summary = Summary(path)
    for section, kind, lines, number in statements(path):
        if section is None:
            words = lines[0].split()
            summary.add_bytes(words[0] if words else "blank lines", lines)
        elif section not in KEYED:
            summary.add_bytes(section, lines)
        elif kind == "begin":
            words = lines[0].split()
            if not words[1].isdigit():
                raise DefError(f"{path}:{number}: no count after {section}")
            summary.counts[section] = (int(words[1]), number)
        elif kind == "text":
            summary.add_bytes(f"{section} comments", lines)
        elif kind == "item" and section == "VIAS":
            summary.add_item(summary.vias, item_name(lines), digest(" ".join(" ".join(lines).split())), number)
        elif kind == "item" and section == "COMPONENTS":
            name, master, placement, rest = component_parts(lines)
            summary.add_item(summary.components, name, (master, placement, digest(rest)), number)
        elif kind == "item" and section == "PINS":
            summary.add_item(summary.pins, item_name(lines), digest(" ".join(" ".join(lines).split())), number)
        # Connections are taken as a set, since their order has no meaning. The wiring is taken token
        # by token as written, so the same wires in another order count as a difference.
        elif kind == "item":
            name, connections, wiring = net_parts(lines)
            summary.add_item(summary.nets, name, (connection_digest(connections), digest(" ".join(wiring))), number)

    tables = {"VIAS": summary.vias, "COMPONENTS": summary.components, "PINS": summary.pins, "NETS": summary.nets}
    for section, (count, number) in summary.counts.items():
        if count != len(tables[section]):
            raise DefError(f"{path}:{number}: {section} gives {count} entries but holds {len(tables[section])}")
    return summary


# SECTIONS COMPARED AS TEXT

def compare_parts(base, new):
    faults = []
    for key in sorted(set(base.parts) | set(new.parts)):
        if key not in new.parts:
            faults.append(f"{key}: only in {base.path}")
        elif key not in base.parts:
            faults.append(f"{key}: only in {new.path}")
        elif base.parts[key].digest() != new.parts[key].digest():
            faults.append(f"{key}: differs")
    return faults


# COMPONENTS AND PINS

def compare_components(base, new):
    changes = {"added": [], "removed": [], "master": [], "placement": [], "attributes": []}
    for name, (master, placement, rest) in new.components.items():
        old = base.components.get(name)
        if old is None:
            changes["added"].append(f"{name} {master} {placement}")
            continue
        if old[0] != master:
            changes["master"].append(f"{name} {old[0]} to {master}")
        if old[1] != placement:
            changes["placement"].append(f"{name} {old[1]} to {placement}")
        if old[2] != rest:
            changes["attributes"].append(name)
    changes["removed"] = [f"{name} {old[0]} {old[1]}" for name, old in base.components.items()
                          if name not in new.components]
    return changes


def compare_named(base, new):
    names = set(base) | set(new)
    return sorted(name for name in names if base.get(name) != new.get(name))


# NETS

def net_changes(base, new):
    changes = {}
    for name, (connections, wiring) in new.nets.items():
        old = base.nets.get(name)
        if old is None:
            changes[name] = "added"
        elif old[0] != connections and old[1] != wiring:
            changes[name] = "connections and wiring"
        elif old[0] != connections:
            changes[name] = "connections"
        elif old[1] != wiring:
            changes[name] = "wiring"
    for name in base.nets:
        if name not in new.nets:
            changes[name] = "removed"
    return changes


def write_list(handle, changes, expected):
    handle.write("net\tchange\texpected\n")
    for name in sorted(set(changes) | expected):
        handle.write(f"{name}\t{changes.get(name, 'equal')}\t{'yes' if name in expected else 'no'}\n")


def main():
    parser = argparse.ArgumentParser(description="compare two DEFs net by net")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--expect", required=True, help="nets expected to differ, one a line")
    parser.add_argument("--report", help="file for the list of differing nets")
    args = parser.parse_args()

    started = time.time()
    try:
        expected = set(read_names(args.expect))
        base = summarize(args.base)
        new = summarize(args.new)
    except (DefError, OSError) as error:
        raise SystemExit(f"def compare: {error}")
    results = []

    def result(passed, text, details=()):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        for line in list(details)[:EXAMPLES]:
            print(f"  {line}")

    faults = compare_parts(base, new)
    result(not faults, f"other sections: {len(base.parts)} parts, {len(faults)} differ", faults)

    vias = compare_named(base.vias, new.vias)
    changed_vias = [name for name in vias if name in base.vias]
    result(not changed_vias, f"vias: {len(new.vias)} in {new.path}, {len(vias) - len(changed_vias)} added, "
           f"{len(changed_vias)} changed or removed", changed_vias)

    changes = compare_components(base, new)
    counts = ", ".join(f"{len(items)} {kind}" for kind, items in changes.items())
    result(not any(changes.values()), f"components: {len(new.components)} in {new.path}, {counts}",
           [f"{kind} {item}" for kind, items in changes.items() for item in items[:2]])

    pins = compare_named(base.pins, new.pins)
    result(not pins, f"pins: {len(new.pins)} in {new.path}, {len(pins)} differ", pins)

    nets = net_changes(base, new)
    unexpected = sorted(name for name in nets if name not in expected)
    unchanged = sorted(expected - set(nets))
    result(not unexpected and not unchanged,
           f"nets: {len(new.nets)} in {new.path}, {len(nets)} differ, {len(unexpected)} of them not listed, "
           f"{len(unchanged)} listed nets equal",
           [f"{name} {nets[name]}, not listed" for name in unexpected[:EXAMPLES]]
           + [f"{name} equal, listed" for name in unchanged[:EXAMPLES]])

    if args.report:
        with open(args.report, "w") as handle:
            write_list(handle, nets, expected)
        print(f"list of {len(nets)} differing nets in {args.report}")
    else:
        write_list(sys.stdout, nets, expected)

    passed = all(results)
    print(f"{'PASS' if passed else 'FAIL'} def compare of {args.new} against {args.base} "
          f"({time.time() - started:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
