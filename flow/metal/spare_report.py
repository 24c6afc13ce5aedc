"""Spare cells of a layout, island by island: cells by kind, used and free, and their area."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--lef", required=True, help="cell LEF, for the sizes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = {}
macro = None
for line in open(args.lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["SIZE"] and macro:
        sizes[macro] = float(words[1]) * float(words[3])

# COMPONENTS AND NETS
spare = re.compile(r"spare_(.+)_(\d+)_([a-z0-9]+)$")
cells = {}
section = None
net = None
pins = collections.defaultdict(dict)
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 2:
        section = words[0]
        continue
    if words[0] == "END":
        section = None
        continue
    if section == "COMPONENTS" and words[0] == "-":
        match = spare.match(words[1])
        if match:
            cells[words[1]] = (match.group(1), match.group(3), words[2])
    elif section == "NETS":
        if words[0] == "-":
            net = words[1]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+ ROUTED")[0] if "+ ROUTED" in line else line):
            if instance in cells:
                pins[instance][pin] = net

if not cells:
    sys.exit(f"spare report: {args.def_file} holds no spare cells")

# USE
# A gate is used once its output drives a net, a diode once its pin is on a net, and a flop once
# its D pin leaves its tie net.
islands = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0]))
area = collections.defaultdict(float)
for name, (island, kind, master) in cells.items():
    if master not in sizes:
        sys.exit(f"spare report: no size for {master}")
    area[island] += sizes[master]
    if kind == "tie":
        continue
    connected = pins.get(name, {})
    if kind == "sdfrtp":
        used = not connected.get("D", "spare_").startswith("spare_")
    elif kind == "diode":
        used = "DIODE" in connected
    else:
        used = any(pin in connected for pin in ("X", "Y"))
    islands[island][kind][0 if used else 1] += 1

kinds = sorted({kind for island in islands.values() for kind in island})
with open(args.out, "w") as report:
    report.write("island\t" + "\t".join(f"{kind}_used\t{kind}_free" for kind in kinds) + "\tused\tfree\tarea_um2\n")
    totals = collections.defaultdict(lambda: [0, 0])
    for island in sorted(islands):
        counts = islands[island]
        used = sum(value[0] for value in counts.values())
        free = sum(value[1] for value in counts.values())
        for kind in kinds:
            totals[kind][0] += counts[kind][0]
            totals[kind][1] += counts[kind][1]
        report.write(island + "\t" + "\t".join(f"{counts[kind][0]}\t{counts[kind][1]}" for kind in kinds)
                     + f"\t{used}\t{free}\t{area[island]:.1f}\n")
    used = sum(value[0] for value in totals.values())
    free = sum(value[1] for value in totals.values())
    report.write("total\t" + "\t".join(f"{totals[kind][0]}\t{totals[kind][1]}" for kind in kinds)
                 + f"\t{used}\t{free}\t{sum(area.values()):.1f}\n")
print(f"spare report: {len(islands)} islands, {used} spares used, {free} free, "
      f"{sum(area.values()):.0f} um2 with their tie cells")
