import re


def read_floorplan(path):
    """Values that the floorplan stage recorded: numbers, a list of numbers, or rows of words."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\S+) (.*)$", line.strip())
            if not match:
                continue
            name, text = match.groups()
            if text.startswith("{{"):
                values[name] = [row.split() for row in re.findall(r"\{([^{}]*)\}", text)]
            elif text.startswith("{"):
                values[name] = [float(word) for word in text.strip("{}").split()]
            else:
                try:
                    values[name] = float(text)
                except ValueError:
                    values[name] = text
    return values


def channels(plan):
    """Named rectangles of the macro channels: gaps, mouths between list banks, strip and band channel."""
    lanes = int(plan["lane_count"])
    coef_w = plan["coef_w"]
    bank_x = plan["bank_x"]
    core = (plan["core_x0"], plan["core_y0"], plan["core_x1"], plan["core_y1"])
    list_x = [float(row[4]) for row in plan["macro_rows"]]
    list_top = plan["list_y"] + plan["list_h"]
    gap_spans = []
    west = core[0]
    for x in bank_x:
        gap_spans.append((west, x))
        west = x + coef_w
    gap_spans.append((west, core[2]))

    regions = []
    for index, (x0, x1) in enumerate(gap_spans):
        regions.append((f"north gap {index}", (x0, plan["band_y1"], x1, core[3])))
        regions.append((f"south gap {index}", (x0, core[1], x1, plan["band_y0"])))
    for index in range(1, lanes):
        regions.append((f"mouth {index}", (list_x[index - 1] + plan["list_w"], plan["list_y"],
                                           list_x[index], list_top)))
    regions.append(("strip", (core[0], plan["band_y0"], core[2], plan["list_y"])))
    regions.append(("band channel", (core[0], list_top, core[2], plan["band_y1"])))
    return regions


def macro_rects(plan):
    """Outlines of the banks as the floorplan placed them."""
    rects = []
    north_y = plan["core_y0"] + plan["d"]
    for row, x in zip(plan["macro_rows"], plan["bank_x"]):
        rects.append((x, plan["core_y0"], x + plan["coef_w"], plan["core_y0"] + plan["coef_h"]))
        rects.append((x, north_y, x + plan["coef_w"], north_y + plan["coef_h"]))
        list_x = float(row[4])
        rects.append((list_x, plan["list_y"], list_x + plan["list_w"], plan["list_y"] + plan["list_h"]))
    return rects


def lane_regions(plan):
    """A lane's region is its band slice and the gaps beside its banks, split at the gap middles."""
    lanes = int(plan["lane_count"])
    coef_w = plan["coef_w"]
    bank_x = plan["bank_x"]
    gap = plan["gap"]
    bounds = [bank_x[0] - gap / 2.0]
    for index in range(1, lanes):
        bounds.append((bank_x[index - 1] + coef_w + bank_x[index]) / 2.0)
    bounds.append(bank_x[-1] + coef_w + gap / 2.0)
    core = (plan["core_x0"], plan["core_y0"], plan["core_x1"], plan["core_y1"])
    regions = [("west end", (core[0], core[1], bounds[0], core[3]))]
    for lane in range(lanes):
        regions.append((f"lane {lane}", (bounds[lane], core[1], bounds[lane + 1], core[3])))
    regions.append(("east end", (bounds[-1], core[1], core[2], core[3])))
    return regions


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


class Def:
    """The parts of a DEF that the checks read: die, rows, components, pins, nets and special nets."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [(name, int(x) / self.units, int(y) / self.units, orient, int(count))
                     for name, x, y, orient, count in re.findall(
                         r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1", text, re.M)]
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                location = (int(x) / self.units, int(y) / self.units)
            else:
                status, location, orient = "UNPLACED", None, None
            self.components[name.replace("\\", "")] = (master, status, location, orient)
        self.pins = {}
        section = self._section(text, "PINS")
        for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
            name, net, rest = match.groups()
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            use = re.search(r"\+ USE (\S+)", rest)
            self.pins[name.replace("\\", "")] = {
                "net": net,
                "layers": [layer[0] for layer in layers],
                "location": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        section = self._section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
            name, rest = match.groups()
            connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            self.nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        self.special = {}
        section = self._section(text, "SPECIALNETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
            name, rest = match.groups()
            self.special[name] = rest

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""
