#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_data import Def, read_floorplan, read_lef_sizes  # noqa: E402

FLOW = os.path.dirname(os.path.abspath(__file__))
ROTATED = {"W", "E", "FW", "FE"}
UPRIGHT = {"N", "FS"}
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
BUFFERS = re.compile(r"__(clkbuf|buf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTERS = re.compile(r"__(clkinv|clkinvlp|inv|bufinv)_\d+$")
PLAIN_FLOPS = re.compile(r"__(dfxtp|dfrtp|dfrtn|dfstp|dfxbp|dfrbp|dfsbp|dfbbp|dfbbn)_\d+$")
WEST = re.compile(r"^s_axis_")
EAST = re.compile(r"^m_axis_")
NORTH = re.compile(r"^(irq|err_flags)")
SOUTH = re.compile(r"^(scan_in|scan_out|scan_en|test_mode|clk|rst_n)")


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def on_grid(value, grid, origin=0.0):
    steps = (value - origin) / grid
    return abs(steps - round(steps)) < 1e-6


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def footprint(location, orient, size):
    width, height = size[0], size[1]
    if orient in ROTATED:
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def check_outline(report, layout, plan, settings):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = float(settings["aspect_ratio"])
    report.check(abs(width / height - aspect) < 0.01,
                 f"outline {width:.2f} x {height:.2f} um, aspect {width / height:.3f} against {aspect}")
    area = width * height
    report.check(area <= float(settings["max_die_area"]),
                 f"die area {area / 1e6:.3f} mm2, at most {float(settings['max_die_area']) / 1e6:.1f}")
    target = float(settings["target_utilization"])
    utilization = plan["cell_area"] / plan["free"]
    report.check(target - 0.03 <= utilization <= target,
                 f"floorplan utilization {100 * utilization:.1f}% against {100 * target:.0f}% "
                 "(cells after scan swap over the core outside macros and halos)")


def check_macros(report, layout, plan, settings, sizes):
    coef, listing = settings["coef_master"], settings["list_master"]
    halo_x, halo_y = float(settings["halo_x"]), float(settings["halo_y"])
    core_x0 = min(row[1] for row in layout.rows)
    core_y0 = min(row[2] for row in layout.rows)
    macros = {name: entry for name, entry in layout.components.items() if entry[0] in (coef, listing)}
    lanes = int(plan["lane_count"])
    report.check(len(macros) == 3 * lanes, f"{len(macros)} macros for {lanes} lanes")

    banks = {}
    for name, (master, status, location, orient) in macros.items():
        lane = int(re.search(settings["lane_pattern"].replace("\\\\?", ""), name).group(1))
        kind = "list" if master == listing else ("bank0" if re.search(r"g_bank\[0\]", name) else "bank1")
        banks[(lane, kind)] = (name, master, status, location, orient)
        report.check(status in ("FIXED", "FIRM") and location is not None, f"{name} is fixed in place")
        if location is None:
            continue
        grid_ok = on_grid(location[0], 0.005) and on_grid(location[1], 0.005)
        place_ok = on_grid(location[0], float(settings["site_width"]), core_x0) and \
            on_grid(location[1], float(settings["row_height"]), core_y0)
        report.check(grid_ok and place_ok, f"{name} at {location} on the manufacturing and placement grid")
        wanted = ROTATED if master == coef else UPRIGHT
        report.check(orient in wanted, f"{name} orientation {orient} in {sorted(wanted)}")

    middle = (plan["band_y0"] + plan["band_y1"]) / 2.0
    channel = float(settings["core_margin"]) - 4.0
    columns = []
    for lane in range(lanes):
        north = banks.get((lane, "bank0"))
        south = banks.get((lane, "bank1"))
        if not north or not south or north[3] is None or south[3] is None:
            report.check(False, f"lane {lane} has both coefficient banks placed")
            continue
        report.check(north[3][1] > middle > south[3][1] and abs(north[3][0] - south[3][0]) < 0.01,
                     f"lane {lane}: bank 0 in the north row, bank 1 below it in the south row")
        columns.append((north[3][0], lane, north[4], south[4]))
    columns.sort()
    report.check([lane for _x, lane, _n, _s in columns] == sorted(lane for _x, lane, _n, _s in columns),
                 "lanes stand west to east in lane order")
    width = sizes[coef][1]
    for (x0, lane0, north0, south0), (x1, lane1, north1, south1) in zip(columns, columns[1:]):
        gap = x1 - x0 - width
        report.check(gap >= float(settings["bank_gap_min"]), f"gap of {gap:.1f} um between lanes {lane0} and {lane1}")
        report.check(north0 != north1 and south0 != south1, f"lanes {lane0} and {lane1} are mirrored alike")

    die = layout.die
    rects = {}
    for key, (name, master, _status, location, orient) in banks.items():
        if location is None:
            continue
        rect = footprint(location, orient, sizes[master])
        rects[name] = rect
        margin = min(rect[0] - die[0], rect[1] - die[1], die[2] - rect[2], die[3] - rect[3])
        report.check(margin >= channel, f"{name} is {margin:.1f} um from the die edge")
    names = sorted(rects)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(rects[first], rects[second]):
                report.check(False, f"{first} overlaps {second}")

    # KEEP-OUTS
    halos = [(r[0] - halo_x, r[1] - halo_y, r[2] + halo_x, r[3] + halo_y) for r in rects.values()]
    intruders = []
    for name, (master, _status, location, orient) in layout.components.items():
        if location is None or master not in sizes or name in rects:
            continue
        box = footprint(location, orient, sizes[master])
        if any(overlaps(box, halo) for halo in halos):
            intruders.append(name)
    report.check(not intruders, f"no cell within a macro halo ({len(intruders)} found, "
                                f"first {intruders[:3]})")


def check_pins(report, layout, settings):
    die = layout.die
    middle = (die[0] + die[2]) / 2.0
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(pin["layers"] and set(pin["layers"]) == {"met5"},
                         f"supply pin {name} on {sorted(set(pin['layers']))}")
            continue
        location = pin["location"]
        if location is None:
            report.check(False, f"pin {name} is placed")
            continue
        x, y = location
        edge = "west" if abs(x - die[0]) < 2 else "east" if abs(x - die[2]) < 2 else \
            "south" if abs(y - die[1]) < 2 else "north" if abs(y - die[3]) < 2 else "inside"
        wanted = "west" if WEST.match(name) else "east" if EAST.match(name) else \
            "north" if NORTH.match(name) else "south" if SOUTH.match(name) else "any"
        if wanted != "any" and edge != wanted:
            report.check(False, f"pin {name} on the {edge} edge, wanted {wanted}")
        if not set(pin["layers"]) <= SIGNAL_LAYERS:
            report.check(False, f"pin {name} on {pin['layers']}")
        if name == "clk":
            report.check(abs(x - middle) <= (die[2] - die[0]) / 6.0, f"clk at x {x:.1f}, the middle is {middle:.1f}")
    report.check(True, f"{len(layout.pins)} pins checked for side and layer")


def check_band_pins(report, layout, plan):
    outside = [name for name, pin in layout.pins.items()
               if pin["location"] and (WEST.match(name) or EAST.match(name))
               and not plan["band_y0"] <= pin["location"][1] <= plan["band_y1"]]
    report.check(not outside, f"stream pins within the band's span ({len(outside)} outside)")


def trace_forward(layout, loads, outputs, net, stop):
    """Pins that stop() accepts, reached from net through buffers and inverters."""
    found = []
    front = [net]
    seen = set()
    while front:
        current = front.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, []):
            master = layout.components.get(inst, ("",))[0]
            if stop(inst, pin, master):
                found.append((inst, pin, current))
            elif (BUFFERS.search(master) or INVERTERS.search(master)) and pin == "A":
                output = outputs.get((inst, "X")) or outputs.get((inst, "Y"))
                if output:
                    front.append(output)
    return found


def check_scan(report, layout, settings):
    loads = {}
    outputs = {}
    for net, connections in layout.nets.items():
        loads[net] = connections
        for inst, pin in connections:
            if pin in ("X", "Y", "Q", "GCLK"):
                outputs[(inst, pin)] = net
    pin_nets = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                pin_nets[pin.replace("\\", "")] = net

    flops = {name for name, entry in layout.components.items() if re.match(r"sky130_fd_sc_hd__s(e)?df", entry[0])}
    chains = int(settings["scan_chains"])
    lengths = []
    covered = set()
    sync = re.compile(settings["sync_first_stage"].replace("\\\\", "\\"))
    for chain in range(chains):
        net = pin_nets.get(f"scan_in[{chain}]")
        order = []
        while net is not None:
            following = trace_forward(layout, loads, outputs, net, lambda i, p, m: p == "SCD" or i.startswith("scan_out_gate"))
            flops_next = [inst for inst, pin, _n in following if pin == "SCD"]
            if len(flops_next) != 1:
                break
            flop = flops_next[0]
            if flop in covered:
                report.check(False, f"chain {chain} meets {flop} twice")
                break
            order.append(flop)
            covered.add(flop)
            net = outputs.get((flop, "Q"))
        lengths.append(len(order))
        if not order:
            report.check(False, f"chain {chain} starts at no scan flop")
            continue
        ends = trace_forward(layout, loads, outputs, outputs.get((order[-1], "Q")),
                             lambda i, p, m: i.startswith("scan_out_gate"))
        gate_ok = len(ends) == 1 and re.search(r"__and2_\d", layout.components[ends[0][0]][0])
        scan_out_ok = False
        enable_ok = False
        if gate_ok:
            gate = ends[0][0]
            out_net = outputs.get((gate, "X"))
            port_nets = [out_net] + [net for _i, _p, net in trace_forward(
                layout, loads, outputs, out_net, lambda i, p, m: i == "PIN")]
            scan_out_ok = any(("PIN", f"scan_out[{chain}]") in loads.get(n, []) for n in port_nets)
            enables = trace_forward(layout, loads, outputs, pin_nets.get("scan_en"),
                                    lambda i, p, m: i == gate and p == "A")
            enable_ok = len(enables) == 1
        report.check(gate_ok and scan_out_ok and enable_ok,
                     f"chain {chain}: {len(order)} flops, scan_out = AND(scan_en, last flop)")
        report.check(not sync.search(order[-1]), f"chain {chain} ends on {order[-1]}, no synchronizer first stage")
    report.check(covered == flops, f"chains hold {len(covered)} of {len(flops)} scan flops")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1.0
        report.check(len(lengths) == chains and spread <= float(settings["scan_balance"]),
                     f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart")

    # scan_en must reach its loads through a tree of buffers, never as one net.
    tree_nets = [pin_nets.get("scan_en")]
    widest = 0
    index = 0
    while index < len(tree_nets):
        net = tree_nets[index]
        index += 1
        connections = loads.get(net, [])
        widest = max(widest, len(connections))
        for inst, pin in connections:
            master = layout.components.get(inst, ("",))[0]
            if pin == "A" and (BUFFERS.search(master) or INVERTERS.search(master)):
                output = outputs.get((inst, "X")) or outputs.get((inst, "Y"))
                if output and output not in tree_nets:
                    tree_nets.append(output)
    report.check(len(tree_nets) > 1 and widest <= 100,
                 f"scan_en drives {len(tree_nets)} nets of a buffer tree, widest {widest} pins")

    # Every scan flop takes its scan enable from that tree, and no plain flop is left.
    tree = set(tree_nets)
    enabled = {inst for net in tree for inst, pin in loads.get(net, []) if pin == "SCE" and inst in flops}
    report.check(enabled == flops, f"scan_en reaches the SCE pins of {len(enabled)} of {len(flops)} scan flops")
    plain = sorted(name for name, entry in layout.components.items() if PLAIN_FLOPS.search(entry[0]))
    report.check(not plain, f"{len(plain)} flops without scan" + (f", {plain[0]} among them" if plain else ""))


def check_settings(report, settings):
    signal = settings["signal_layers"].split("-")
    clock = settings["clock_layers"].split("-")
    report.check(signal == ["met1", "met4"], f"signal routing on {settings['signal_layers']}")
    report.check(clock[0] in SIGNAL_LAYERS and clock[1] in SIGNAL_LAYERS, f"clock routing on {settings['clock_layers']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--views", default=os.environ.get("FLOW_VIEWS", ""))
    parser.add_argument("--settings", default=os.path.join(FLOW, "settings.tcl"))
    parser.add_argument("--floorplan", help="the floorplan record; by default beside the DEF")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    plan = read_floorplan(args.floorplan or os.path.join(os.path.dirname(args.def_file), "floorplan.tcl"))
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
    lefs = [os.path.join(pdk, "lef", "sky130_fd_sc_hd.lef")]
    lefs += [os.path.join(args.views, settings[name] + ".lef") for name in ("coef_master", "list_master")]
    sizes = read_lef_sizes(lefs)
    layout = Def(args.def_file)

    report = Report()
    check_outline(report, layout, plan, settings)
    check_macros(report, layout, plan, settings, sizes)
    check_pins(report, layout, settings)
    check_band_pins(report, layout, plan)
    check_scan(report, layout, settings)
    check_settings(report, settings)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
