#!/usr/bin/env python3
import argparse
import os
import sys
import time

from def_reader import (DefError, component_parts, connection_digest, count_line, item_name, net_parts, read_names,
                        statements, tokens)

EXAMPLES = 10


class Routed:

    def __init__(self):
        self.header = {}
        self.placements = {}
        self.nets = {}
        self.order = []
        self.other_connections = {}
        self.held = set()
        self.vias = {}


class Base:

    def __init__(self):
        self.faults = []
        self.listed_nets = set()
        self.count = 0
        self.cells = set()
        self.pins = set()
        self.vias = None
        self.rules = set()


def header_key(lines):
    words = lines[0].split()
    return words[0] if words and words[0] in ("DESIGN", "UNITS") else None


# SCRATCH SESSION DEF

def read_routed(path, listed):
    routed = Routed()
    for section, kind, lines, number in statements(path):
        if section is None and kind == "top" and header_key(lines):
            routed.header[header_key(lines)] = tokens(lines)
        if kind != "item":
            continue
        if section == "COMPONENTS":
            name, master, placement, _ = component_parts(lines)
            routed.placements[name] = (master, placement)
        elif section == "VIAS":
            routed.vias[item_name(lines)] = lines
        elif section == "SPECIALNETS" and item_name(lines) in listed:
            routed.held.add(item_name(lines))
        elif section == "NETS":
            name = item_name(lines)
            if name in listed:
                routed.nets[name] = lines
                routed.order.append(name)
            else:
                routed.other_connections[name] = connection_digest(net_parts(lines)[1])
    return routed


# BASE DEF, FIRST PASS

def check_base(path, routed, listed):
    base = Base()
    faults = base.faults
    placements = routed.placements
    special = set()
    port_nets = set()
    others = set(routed.other_connections)

    for section, kind, lines, number in statements(path):
        if section == "VIAS" and kind == "begin":
            base.vias = {}
        if section is None and kind == "top" and header_key(lines):
            if routed.header.get(header_key(lines)) != tokens(lines):
                faults.append(f"{header_key(lines)} differs: {' '.join(tokens(lines))} in the base")
        if kind != "item":
            continue
        if section == "COMPONENTS":
            name, master, placement, _ = component_parts(lines)
            base.cells.add(name)
            other = placements.pop(name, None)
            if other is None:
                faults.append(f"{name} ({master}) is missing from the routed DEF")
            elif other != (master, placement):
                faults.append(f"{name} is {master} {placement} in the base, {other[0]} {other[1]} in the routed DEF")
        elif section == "VIAS":
            base.vias[item_name(lines)] = lines
        elif section == "NONDEFAULTRULES":
            base.rules.add(item_name(lines))
        elif section == "PINS":
            words = tokens(lines)
            base.pins.add(words[1])
            port_nets.update(words[index + 1] for index, word in enumerate(words[:-1]) if word == "NET")
        elif section == "SPECIALNETS":
            special.add(item_name(lines))
            others.discard(item_name(lines))
        elif section == "NETS":
            base.count += 1
            name = item_name(lines)
            if name in listed:
                base.listed_nets.add(name)
            elif name in routed.other_connections:
                others.discard(name)
                if routed.other_connections[name] != connection_digest(net_parts(lines)[1]):
                    faults.append(f"net {name} is connected otherwise in the routed DEF but is not listed")

    for name, (master, placement) in placements.items():
        faults.append(f"{name} ({master} {placement}) is only in the routed DEF")
    for name in sorted(listed):
        if name in special:
            faults.append(f"net {name} is a special net of the base")
        elif name in routed.held:
            faults.append(f"net {name} is held as special wiring in the routed DEF, so it was not routed")
        elif name not in base.listed_nets and name not in routed.nets:
            faults.append(f"net {name} is in neither DEF")
        elif name not in routed.nets and name in port_nets:
            faults.append(f"net {name} would be dropped but a pin of the base names it")
    for name in sorted(others):
        faults.append(f"net {name} is only in the routed DEF but is not listed")
    return base


# CELLS, PINS, VIAS AND RULES OF THE NEW WIRING

def wiring_needs(routed, base):
    faults = []
    added = {}
    for name in routed.order:
        for connection in net_parts(routed.nets[name])[1]:
            owner, _, pin = connection.partition(" ")
            if owner == "PIN":
                known = pin.partition(" ")[0] in base.pins
            else:
                known = owner == "*" or owner in base.cells
            if not known:
                faults.append(f"net {name} connects to {connection}, which is not in the base")
        words = tokens(routed.nets[name])
        for index, word in enumerate(words):
            if index > 0 and words[index - 1] == "NONDEFAULTRULE" and word not in base.rules:
                faults.append(f"net {name} uses rule {word}, which the base does not define")
            if word not in routed.vias:
                continue
            if base.vias is None:
                faults.append(f"via {word} of net {name} needs a VIAS section in the base")
            elif word in base.vias:
                if tokens(base.vias[word]) != tokens(routed.vias[word]):
                    faults.append(f"via {word} of net {name} is defined otherwise in the base")
            else:
                added[word] = routed.vias[word]
    return faults, added


# SPLICE

def write_spliced(path, out, routed, base, added_vias):
    in_nets = base.listed_nets
    dropped = in_nets - set(routed.nets)
    new = [name for name in routed.order if name not in in_nets]
    partial = f"{out}.part"
    with open(partial, "w", encoding="latin-1", newline="") as handle:
        for section, kind, lines, number in statements(path):
            if section == "VIAS" and kind == "begin" and added_vias:
                count_vias = int(lines[0].split()[1]) + len(added_vias)
                handle.write(count_line(lines[0], count_vias))
            elif section == "VIAS" and kind == "end":
                for via in added_vias.values():
                    handle.writelines(via)
                handle.write(lines[0])
            elif section == "NETS" and kind == "begin":
                handle.write(count_line(lines[0], base.count - len(dropped) + len(new)))
            elif section == "NETS" and kind == "item" and item_name(lines) in in_nets:
                name = item_name(lines)
                if name not in dropped:
                    handle.writelines(routed.nets[name])
            elif section == "NETS" and kind == "end":
                for name in new:
                    handle.writelines(routed.nets[name])
                handle.write(lines[0])
            else:
                handle.writelines(lines)
    os.replace(partial, out)
    return len(in_nets) - len(dropped), len(new), len(dropped)


def main():
    parser = argparse.ArgumentParser(description="splice the wiring of listed nets into a copy of the base DEF")
    parser.add_argument("base")
    parser.add_argument("routed", help="DEF of the session that routed the listed nets")
    parser.add_argument("nets", help="nets to take from the routed DEF, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    try:
        listed = set(read_names(args.nets))
        routed = read_routed(args.routed, listed)
        base = check_base(args.base, routed, listed)
        wiring_faults, added_vias = wiring_needs(routed, base)
    except (DefError, OSError) as error:
        raise SystemExit(f"def splice: {error}")
    faults = base.faults + wiring_faults
    if not listed:
        faults.append(f"{args.nets} lists no net")
    if faults:
        for fault in faults[:EXAMPLES]:
            print(f"def splice: {fault}", file=sys.stderr)
        if len(faults) > EXAMPLES:
            print(f"def splice: {len(faults) - EXAMPLES} more faults", file=sys.stderr)
        raise SystemExit(f"def splice: {len(faults)} faults, no DEF written")

    replaced, new, dropped = write_spliced(args.base, args.out, routed, base, added_vias)
    print(f"def splice: {replaced} nets replaced, {new} added, {dropped} dropped, {len(added_vias)} vias added, "
          f"written to {args.out} ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
