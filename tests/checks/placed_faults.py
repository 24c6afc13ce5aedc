#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
# Every single-input repeater of the library: buf, bufbuf, bufinv, clkbuf, clkinv, inv, the delay cells.
REPEATER = re.compile(r"__(\w*buf\w*|\w*inv\w*|dly\w*|clkdly\w*)_\d+$")
TIME_LIMIT = 300


def plain(name):
    return name.replace("\\", "")


def read_assignments(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\S+) (\{.*\}|\S+)", line.strip())
            if match:
                values[match.group(1)] = match.group(2)
    return values


def substitute(text, changes):
    for name, value in changes.items():
        text, count = re.subn(rf"^set {re.escape(name)} .*$", f"set {name} {value}", text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"no setting {name} to change")
    return text


# PLACED DESIGN

class Placed:
    """The lines of a placed DEF, with an index of the components, pins and nets that faults change."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.components = {}
        self.pins = {}
        self.nets = {}
        section = None
        entry = None
        for number, line in enumerate(self.lines):
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                self.die_line = number
                self.die = [int(value) for value in re.findall(r"-?\d+", stripped)]
            elif re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                place = PLACEMENT.search(stripped)
                self.components[words[1]] = {"master": words[2], "line": number,
                                             "place": place.groups() if place else None}
            elif section in ("PINS", "NETS"):
                if stripped.startswith("- "):
                    entry = {"name": stripped.split()[1], "first": number, "text": stripped}
                else:
                    entry["text"] += " " + stripped
                if stripped.endswith(";"):
                    entry["last"] = number
                    if section == "PINS":
                        self.pins[plain(entry["name"])] = entry
                    else:
                        head = entry["text"].split(" + ")[0]
                        entry["connections"] = CONNECTION.findall(head)
                        entry["trailer"] = entry["text"][len(head):]
                        self.nets[entry["name"]] = entry
        self.net_of = {}
        self.pin_nets = {}
        for name, net in self.nets.items():
            for inst, pin in net["connections"]:
                self.net_of[(inst, pin)] = name
                if inst == "PIN":
                    self.pin_nets[plain(pin)] = name

    def master(self, inst):
        return self.components.get(inst, {}).get("master", "")

    def output_net(self, inst):
        for pin in ("X", "Y", "Q"):
            if (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def reached(self, net):
        """Input pins fed from net through repeaters, with the net that holds each."""
        found = []
        front = [net]
        seen = set()
        while front:
            current = front.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets[current]["connections"]:
                if inst == "PIN" or pin in ("X", "Y", "Q"):
                    continue
                if pin == "A" and REPEATER.search(self.master(inst)):
                    front.append(self.output_net(inst))
                else:
                    found.append((inst, pin, current))
        return found

    def chains(self, count):
        """Each scan chain as its flops, the net that holds each flop's SCD, and the scan_out gate's pin."""
        chains = []
        for index in range(count):
            net = self.pin_nets.get(f"scan_in[{index}]")
            flops = []
            end = None
            while net is not None:
                loads = [load for load in self.reached(net) if load[1] == "SCD" or
                         load[0].startswith("scan_out_gate")]
                if len(loads) != 1:
                    break
                inst, pin, holder = loads[0]
                if pin != "SCD":
                    end = (inst, pin, holder)
                    break
                flops.append((inst, holder))
                net = self.net_of.get((inst, "Q"))
            chains.append({"flops": flops, "end": end})
        return chains


# EDITS

class Edit:
    def __init__(self, placed):
        self.placed = placed
        self.lines = {}
        self.connections = {}
        self.settings = {}
        self.floorplan = {}

    def component(self, inst, x=None, y=None, orient=None, status=None, master=None):
        entry = self.placed.components[inst]
        old_status, old_x, old_y, old_orient = entry["place"]
        line = self.lines.get(entry["line"], self.placed.lines[entry["line"]])
        placement = (f"+ {status or old_status} ( {old_x if x is None else x} {old_y if y is None else y} ) "
                     f"{orient or old_orient}")
        line = PLACEMENT.sub(placement, line, count=1)
        if master:
            line = line.replace(f" {entry['master']} ", f" {master} ", 1)
        self.lines[entry["line"]] = line

    def pin(self, name, x=None, y=None, layer=None):
        entry = self.placed.pins[name]
        for number in range(entry["first"], entry["last"] + 1):
            line = self.lines.get(number, self.placed.lines[number])
            if layer:
                line = re.sub(r"\+ LAYER \S+", f"+ LAYER {layer}", line)
            place = PLACEMENT.search(line)
            if place and (x is not None or y is not None):
                status, old_x, old_y, orient = place.groups()
                line = PLACEMENT.sub(f"+ {status} ( {old_x if x is None else x} {old_y if y is None else y} ) "
                                     f"{orient}", line)
            self.lines[number] = line

    def connections_of(self, net):
        return self.connections.setdefault(net, list(self.placed.nets[net]["connections"]))

    def move(self, inst, pin, source, target):
        self.connections_of(source).remove((inst, pin))
        if target is not None:
            self.connections_of(target).append((inst, pin))

    def rotate(self, chains, chain, first, last, into, after):
        """Move flops first to last of one chain behind flop number after of another."""
        flops = chains[chain]["flops"]
        following = (flops[last + 1][0], "SCD", flops[last + 1][1]) if last + 1 < len(flops) else chains[chain]["end"]
        targets = chains[into]["flops"]
        behind = (targets[after + 1][0], "SCD", targets[after + 1][1]) if after + 1 < len(targets) \
            else chains[into]["end"]
        start, start_net = flops[first]
        self.move(following[0], following[1], following[2], start_net)
        self.move(start, "SCD", start_net, behind[2])
        self.move(behind[0], behind[1], behind[2], following[2])

    def write(self, path):
        for name, connections in self.connections.items():
            net = self.placed.nets[name]
            pairs = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
            self.lines[net["first"]] = f"    - {name} {pairs}{net['trailer']}"
            for number in range(net["first"] + 1, net["last"] + 1):
                self.lines[number] = None
        with open(path, "w") as handle:
            for number, line in enumerate(self.placed.lines):
                line = self.lines.get(number, line)
                if line is not None:
                    handle.write(line + ("\n" if number + 1 < len(self.placed.lines) else ""))


# FAULTS
# Each fault returns its edit and a pattern that one FAIL line of the check must match.

def macros(placed, settings):
    found = {}
    for inst, entry in placed.components.items():
        if entry["master"] not in (settings["coef_master"], settings["list_master"]):
            continue
        lane = int(re.search(r"\[(\d+)\]", plain(inst)).group(1))
        kind = "list" if entry["master"] == settings["list_master"] else \
            "bank0" if "g_bank[0]" in plain(inst) else "bank1"
        found[(lane, kind)] = inst
    return found


def position(placed, inst):
    _status, x, y, orient = placed.components[inst]["place"]
    return int(x), int(y), orient


def sites(ctx, microns):
    """A distance in DEF units, rounded to whole sites."""
    return round(microns / float(ctx["settings"]["site_width"])) * ctx["site"]


def rows(ctx, microns):
    """A distance in DEF units, rounded to whole rows."""
    return round(microns / float(ctx["settings"]["row_height"])) * ctx["row"]


def fault_aspect(placed, ctx):
    edit = Edit(placed)
    x0, y0, x1, y1 = placed.die
    edit.lines[placed.die_line] = f"DIEAREA ( {x0} {y0} ) ( {x0 + (x1 - x0) * 11 // 10} {y1} ) ;"
    return edit, r"^FAIL outline "


def fault_die_area(placed, ctx):
    edit = Edit(placed)
    x0, y0, x1, y1 = placed.die
    edit.lines[placed.die_line] = f"DIEAREA ( {x0} {y0} ) ( {x0 + (x1 - x0) * 106 // 100} {y0 + (y1 - y0) * 106 // 100} ) ;"
    return edit, r"^FAIL die area "


def fault_cell_area(placed, ctx):
    edit = Edit(placed)
    edit.floorplan["cell_area"] = float(ctx["plan"]["cell_area"]) * 1.1
    return edit, r"^FAIL floorplan utilization "


def fault_utilization_setting(placed, ctx):
    edit = Edit(placed)
    edit.settings["target_utilization"] = 0.50
    return edit, r"^FAIL floorplan utilization "


def fault_missing_macro(placed, ctx):
    edit = Edit(placed)
    edit.lines[placed.components[ctx["macros"][(1, "list")]]["line"]] = None
    return edit, rf"^FAIL {len(ctx['macros']) - 1} macros for "


def fault_macro_not_fixed(placed, ctx):
    edit = Edit(placed)
    edit.component(ctx["macros"][(2, "bank0")], status="PLACED")
    return edit, r"^FAIL \S+g_bank\[0\]\S+ is fixed in place"


def fault_macro_off_grid(placed, ctx):
    edit = Edit(placed)
    inst = ctx["macros"][(3, "bank1")]
    x, _y, _orient = position(placed, inst)
    edit.component(inst, x=x + 1)
    return edit, r"^FAIL \S+ at \(.*\) on the manufacturing and placement grid"


def fault_bank_upright(placed, ctx):
    edit = Edit(placed)
    edit.component(ctx["macros"][(0, "bank0")], orient="N")
    return edit, r"^FAIL \S+ orientation N in \['E', 'FE', 'FW', 'W'\]"


def fault_list_turned(placed, ctx):
    edit = Edit(placed)
    edit.component(ctx["macros"][(4, "list")], orient="E")
    return edit, r"^FAIL \S+ orientation E in \['FS', 'N'\]"


def fault_rows_swapped(placed, ctx):
    edit = Edit(placed)
    north = ctx["macros"][(2, "bank0")]
    south = ctx["macros"][(2, "bank1")]
    edit.component(north, y=position(placed, south)[1])
    edit.component(south, y=position(placed, north)[1])
    return edit, r"^FAIL lane 2: bank 0 in the north row"


def fault_lanes_swapped(placed, ctx):
    edit = Edit(placed)
    for kind in ("bank0", "bank1"):
        first = ctx["macros"][(0, kind)]
        second = ctx["macros"][(1, kind)]
        edit.component(first, x=position(placed, second)[0], orient=position(placed, second)[2])
        edit.component(second, x=position(placed, first)[0], orient=position(placed, first)[2])
    return edit, r"^FAIL lanes stand west to east in lane order"


def fault_narrow_gap(placed, ctx):
    edit = Edit(placed)
    for kind in ("bank0", "bank1"):
        inst = ctx["macros"][(1, kind)]
        edit.component(inst, x=position(placed, inst)[0] - sites(ctx, 60.0))
    return edit, r"^FAIL gap of \S+ um between lanes 0 and 1"


def fault_mirrored_alike(placed, ctx):
    edit = Edit(placed)
    edit.component(ctx["macros"][(1, "bank0")], orient=position(placed, ctx["macros"][(0, "bank0")])[2])
    return edit, r"^FAIL lanes 0 and 1 are mirrored alike"


def fault_edge_channel(placed, ctx):
    edit = Edit(placed)
    inst = ctx["macros"][(3, "bank0")]
    height = ctx["sizes"][ctx["settings"]["coef_master"]][0]
    x, y, _orient = position(placed, inst)
    top = placed.die[3] - int((height + 10.0) * placed.units)
    edit.component(inst, y=y + (top - y) // ctx["row"] * ctx["row"])
    return edit, r"^FAIL \S*g_lane\[3\]\S+g_bank\[0\]\S+ is \S+ um from the die edge"


def fault_overlap(placed, ctx):
    edit = Edit(placed)
    bank = ctx["macros"][(1, "bank1")]
    x, y, _orient = position(placed, bank)
    edit.component(ctx["macros"][(1, "list")], x=x, y=y + rows(ctx, 100.0))
    return edit, r"^FAIL \S+ overlaps \S+"


def fault_halo(placed, ctx):
    edit = Edit(placed)
    bank = ctx["macros"][(2, "bank1")]
    x, y, _orient = position(placed, bank)
    width = ctx["sizes"][ctx["settings"]["coef_master"]][1]
    inside = x + sites(ctx, width + float(ctx["settings"]["halo_x"]) / 2.0)
    cell = next(inst for inst, entry in placed.components.items()
                if entry["place"] and entry["place"][0] == "PLACED" and "__nand2_1" in entry["master"])
    edit.component(cell, x=inside, y=y + rows(ctx, 100.0))
    return edit, r"^FAIL no cell within a macro halo \(1 found"


def fault_supply_layer(placed, ctx):
    edit = Edit(placed)
    edit.pin("VPWR", layer="met4")
    return edit, r"^FAIL supply pin VPWR on \['met4'\]"


def fault_input_east(placed, ctx):
    edit = Edit(placed)
    edit.pin("s_axis_tvalid", x=placed.die[2] - 400)
    return edit, r"^FAIL pin s_axis_tvalid on the east edge, wanted west"


def fault_flag_south(placed, ctx):
    edit = Edit(placed)
    edit.pin("irq", y=placed.die[1] + 243)
    return edit, r"^FAIL pin irq on the south edge, wanted north"


def fault_pin_layer(placed, ctx):
    edit = Edit(placed)
    edit.pin("m_axis_tlast", layer="met5")
    return edit, r"^FAIL pin m_axis_tlast on \['met5'\]"


def fault_clock_corner(placed, ctx):
    edit = Edit(placed)
    edit.pin("clk", x=placed.die[0] + 100 * placed.units)
    return edit, r"^FAIL clk at x "


def fault_stream_outside_band(placed, ctx):
    edit = Edit(placed)
    edit.pin("s_axis_tdata[0]", y=placed.die[1] + 100 * placed.units)
    return edit, r"^FAIL stream pins within the band's span \(1 outside\)"


def fault_chains_unbalanced(placed, ctx):
    edit = Edit(placed)
    chains = ctx["chains"]
    length = len(chains[0]["flops"])
    moved = length // 14
    edit.rotate(chains, 0, length // 3, length // 3 + moved - 1, 1, len(chains[1]["flops"]) // 2)
    return edit, r"^FAIL 16 chains of \d+ to \d+ flops"


def fault_chain_broken(placed, ctx):
    edit = Edit(placed)
    inst, holder = ctx["chains"][3]["flops"][len(ctx["chains"][3]["flops"]) // 2]
    edit.move(inst, "SCD", holder, None)
    return edit, r"^FAIL chains hold \d+ of \d+ scan flops"


def fault_scan_out_enable(placed, ctx):
    edit = Edit(placed)
    gate = ctx["chains"][5]["end"][0]
    edit.move(gate, "A", placed.net_of[(gate, "A")], placed.pin_nets["test_mode"])
    return edit, r"^FAIL chain 5: \d+ flops, scan_out = AND\(scan_en, last flop\)"


def fault_synchronizer_last(placed, ctx):
    edit = Edit(placed)
    chains = ctx["chains"]
    stage = re.compile(ctx["settings"]["sync_first_stage"].replace("\\\\", "\\"))
    chain, index = next((number, index) for number, chain in enumerate(chains)
                        for index, (inst, _net) in enumerate(chain["flops"]) if stage.search(plain(inst)))
    into = (chain + 1) % len(chains)
    edit.rotate(chains, chain, index, index, into, len(chains[into]["flops"]) - 1)
    return edit, rf"^FAIL chain {into} ends on \S*{stage.pattern}"


def fault_scan_enable_flat(placed, ctx):
    edit = Edit(placed)
    root = placed.pin_nets["scan_en"]
    loads = [(inst, pin, net) for inst, pin, net in placed.reached(root) if pin == "SCE"]
    for inst, pin, net in loads[:150]:
        edit.move(inst, pin, net, root)
    return edit, r"^FAIL scan_en drives \d+ nets of a buffer tree, widest \d+ pins"


def fault_signal_layers(placed, ctx):
    edit = Edit(placed)
    edit.settings["signal_layers"] = "met1-met5"
    return edit, r"^FAIL signal routing on met1-met5"


def fault_clock_layers(placed, ctx):
    edit = Edit(placed)
    edit.settings["clock_layers"] = "met3-met5"
    return edit, r"^FAIL clock routing on met3-met5"


def fault_chain_count(placed, ctx):
    edit = Edit(placed)
    edit.settings["scan_chains"] = 17
    return edit, r"^FAIL chain 16 starts at no scan flop"


def fault_unscanned_flop(placed, ctx):
    edit = Edit(placed)
    flops = ctx["chains"][4]["flops"]
    inst, holder = flops[len(flops) // 2]
    following, following_net = flops[len(flops) // 2 + 1]
    edit.move(following, "SCD", following_net, holder)
    edit.move(inst, "SCD", holder, None)
    edit.move(inst, "SCE", placed.net_of[(inst, "SCE")], None)
    edit.component(inst, master=re.sub(r"__s(e)?df", "__df", placed.master(inst)))
    return edit, r"^FAIL 1 flops without scan"


def fault_enable_tied(placed, ctx):
    edit = Edit(placed)
    tie = next(net for (inst, pin), net in placed.net_of.items()
               if pin == "LO" and placed.master(inst).endswith("__conb_1"))
    inst, _holder = ctx["chains"][8]["flops"][100]
    edit.move(inst, "SCE", placed.net_of[(inst, "SCE")], tie)
    return edit, r"^FAIL scan_en reaches the SCE pins of \d+ of \d+ scan flops"


FAULTS = [
    ("outline_aspect", fault_aspect),
    ("die_area", fault_die_area),
    ("floorplan_cell_area", fault_cell_area),
    ("utilization_setting", fault_utilization_setting),
    ("missing_macro", fault_missing_macro),
    ("macro_not_fixed", fault_macro_not_fixed),
    ("macro_off_grid", fault_macro_off_grid),
    ("bank_upright", fault_bank_upright),
    ("list_bank_turned", fault_list_turned),
    ("bank_rows_swapped", fault_rows_swapped),
    ("lanes_swapped", fault_lanes_swapped),
    ("narrow_gap", fault_narrow_gap),
    ("mirrored_alike", fault_mirrored_alike),
    ("edge_channel", fault_edge_channel),
    ("macro_overlap", fault_overlap),
    ("cell_in_halo", fault_halo),
    ("supply_pin_layer", fault_supply_layer),
    ("input_pin_east", fault_input_east),
    ("flag_pin_south", fault_flag_south),
    ("pin_on_met5", fault_pin_layer),
    ("clock_pin_corner", fault_clock_corner),
    ("stream_pin_outside_band", fault_stream_outside_band),
    ("chains_unbalanced", fault_chains_unbalanced),
    ("chain_broken", fault_chain_broken),
    ("scan_out_enable", fault_scan_out_enable),
    ("synchronizer_last", fault_synchronizer_last),
    ("scan_enable_flat", fault_scan_enable_flat),
    ("signal_layers_setting", fault_signal_layers),
    ("clock_layers_setting", fault_clock_layers),
    ("chain_count_setting", fault_chain_count),
    ("unscanned_flop", fault_unscanned_flop),
    ("scan_enable_tied_low", fault_enable_tied),
]

GAPS = []


# RUNS

def run_check(args, folder, def_file, settings, floorplan):
    command = [sys.executable, args.check, def_file, "--views", args.views, "--settings", settings,
               "--floorplan", floorplan]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT, cwd=folder)
    except subprocess.TimeoutExpired:
        return None, f"no answer in {TIME_LIMIT} s"
    return result.returncode, result.stdout + result.stderr


def run_fault(args, placed, ctx, name, fault):
    folder = os.path.join(args.work, name)
    os.makedirs(folder, exist_ok=True)
    try:
        edit, expected = fault(placed, ctx)
    except Exception as error:  # a fault that cannot be planted fails its test
        return f"FAIL {name}: not planted ({type(error).__name__}: {error})"
    def_file = os.path.join(folder, "3_place.def")
    settings = os.path.join(folder, "settings.tcl")
    floorplan = os.path.join(folder, "floorplan.tcl")
    edit.write(def_file)
    with open(settings, "w") as handle:
        handle.write(substitute(ctx["settings_text"], edit.settings))
    with open(floorplan, "w") as handle:
        handle.write(substitute(ctx["floorplan_text"], edit.floorplan))
    code, output = run_check(args, folder, def_file, settings, floorplan)
    os.remove(def_file)
    failures = [line for line in output.splitlines() if line.startswith("FAIL ")]
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(output)
    if code is None:
        return f"FAIL {name}: {output}"
    if code == 0:
        return f"FAIL {name}: the check passed the bad copy"
    if not any(re.search(expected, line) for line in failures):
        seen = failures[0] if failures else output.strip().splitlines()[-1:]
        return f"FAIL {name}: exit {code} without a FAIL line like /{expected}/ (first: {seen})"
    return f"PASS {name} ({len(failures)} FAIL lines)"


def main():
    parser = argparse.ArgumentParser(description="plant one fault in each copy of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--views", required=True, help="the run-time macro views")
    parser.add_argument("--floorplan", help="the floorplan record; by default beside the DEF")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--check", default=os.path.join(ROOT, "flow", "check_targets.py"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--gaps", action="store_true", help="run the faults that the check is known to miss")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print(f"FAIL placed DEF: '{args.def_file}' is not a file (give PLACED_DEF)")
        return 1
    floorplan = args.floorplan or os.path.join(os.path.dirname(args.def_file), "floorplan.tcl")
    for path in (floorplan, args.settings, args.check):
        if not os.path.isfile(path):
            print(f"FAIL inputs: '{path}' is not a file")
            return 1
    if not os.path.isdir(args.views):
        print(f"FAIL inputs: '{args.views}' is not a folder (give VIEWS)")
        return 1
    args.def_file = os.path.abspath(args.def_file)
    args.views = os.path.abspath(args.views)
    args.check = os.path.abspath(args.check)
    os.makedirs(args.work, exist_ok=True)

    settings = read_assignments(args.settings)
    settings = {name: value.strip("{}") for name, value in settings.items()}
    with open(args.settings) as handle:
        settings_text = handle.read()
    with open(floorplan) as handle:
        floorplan_text = handle.read()
    sizes = {}
    for master in (settings["coef_master"], settings["list_master"]):
        with open(os.path.join(args.views, master + ".lef")) as handle:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        sizes[master] = (float(size.group(1)), float(size.group(2)))

    failed = 0
    code, output = run_check(args, args.work, args.def_file, args.settings, floorplan)
    if code == 0:
        print("PASS original")
    else:
        failed += 1
        lines = [line for line in output.splitlines() if line.startswith("FAIL ")] or output.splitlines()[-3:]
        print(f"FAIL original: exit {code}, first {lines[:3]}")

    placed = Placed(args.def_file)
    ctx = {"settings": settings, "settings_text": settings_text, "floorplan_text": floorplan_text,
           "plan": read_assignments(floorplan), "sizes": sizes, "chains": placed.chains(int(settings["scan_chains"])),
           "site": round(float(settings["site_width"]) * placed.units),
           "row": round(float(settings["row_height"]) * placed.units)}
    ctx["macros"] = macros(placed, settings)
    faults = GAPS if args.gaps else FAULTS
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = pool.map(lambda item: run_fault(args, placed, ctx, item[0], item[1]), faults)
        for line in results:
            print(line, flush=True)
            failed += line.startswith("FAIL")
    print(f"{len(faults) + 1 - failed} of {len(faults) + 1} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
