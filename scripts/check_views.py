#!/usr/bin/env python3
import argparse
import mmap
import os
import re
import struct
import sys

EDGE_UM = 0.005


class Unreadable(Exception):
    pass


def bit_names(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"(input|output|inout|wire|supply0|supply1)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)
INSTANCE = re.compile(rf"{IDENTIFIER}\s+(?:#\s*\(.*\)\s*)?{IDENTIFIER}\s*\(.*\)", re.S)


def read_netlist(path, top):
    """Ports of module top as {bit: direction}, with each port's width."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    modules = {}
    module = None
    position = 0
    for statement in text.split(";"):
        start = position + len(statement) - len(statement.lstrip())
        position += len(statement) + 1
        body = statement.strip()
        while body.startswith("endmodule"):
            if module is None:
                raise Unreadable(f"{path}:{line_of(text, start)}: endmodule outside a module")
            module = None
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        head = re.match(rf"module\s+({IDENTIFIER})\s*(?:\((.*)\))?\s*$", body, re.S)
        if head:
            if module is not None:
                raise Unreadable(f"{path}:{line_of(text, start)}: module inside module {module['name']}")
            names = [name.strip() for name in (head.group(2) or "").split(",") if name.strip()]
            module = {"name": head.group(1), "header": names, "ports": {}}
            modules[module["name"]] = module
            continue
        if module is None:
            raise Unreadable(f"{path}:{line_of(text, start)}: cannot read '{body[:60]}' outside a module")
        declaration = DECLARATION.fullmatch(body)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind in ("input", "output", "inout"):
                width = (int(high), int(low)) if high is not None else None
                for name in names.split(","):
                    module["ports"][name.strip()] = (kind, width)
            continue
        if body.startswith("assign ") or INSTANCE.fullmatch(body):
            continue
        raise Unreadable(f"{path}:{line_of(text, start)}: cannot read '{body[:60]}'")
    if module is not None:
        raise Unreadable(f"{path}: module {module['name']} has no endmodule")
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")

    module = modules[top]
    undeclared = [name for name in module["header"] if name not in module["ports"]]
    if undeclared:
        raise Unreadable(f"{path}: ports without a direction: {', '.join(undeclared)}")
    stray = [name for name in module["ports"] if name not in module["header"]]
    if stray:
        raise Unreadable(f"{path}: declared ports missing from the module header: {', '.join(stray)}")
    bits = {}
    widths = {}
    for name, (kind, width) in module["ports"].items():
        widths[name] = width
        for bit in bit_names(name, width):
            bits[bit] = kind
    return bits, widths


# LEF
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAMODEL"}
SHAPE_STATEMENTS = {"LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"}
BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS", "END"}
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}


def lef_statements(path):
    """(line, words) of each statement. Block lines (MACRO, PIN, PORT, OBS, END and the like) stand
    alone, and other statements run to their semicolon."""
    words = []
    start = None
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if not words and line[0] in BLOCKS:
            yield number, [word for word in line if word != ";"]
            continue
        for word in line:
            if start is None:
                start = number
            if word != ";":
                words.append(word.rstrip(";"))
            if word.endswith(";"):
                yield start, words
                words, start = [], None
    if words:
        raise Unreadable(f"{path}:{start}: statement '{' '.join(words[:6])}' has no end")


def read_lef(path, top):
    macros = {}
    context = ["library"]
    macro = pin = layer = None
    for number, words in lef_statements(path):
        keyword = words[0]
        where = context[-1]
        if keyword == "END":
            if len(context) == 1:
                if words[1:] != ["LIBRARY"]:
                    raise Unreadable(f"{path}:{number}: unexpected '{' '.join(words)}'")
                context.pop()
                continue
            context.pop()
            continue
        if where == "library":
            if keyword == "MACRO":
                macro = {"size": None, "pins": {}, "obstructions": set()}
                macros[words[1]] = macro
                context.append("macro")
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                context.append("skip")
            elif keyword not in LIBRARY_STATEMENTS:
                raise Unreadable(f"{path}:{number}: cannot read '{' '.join(words[:6])}'")
        elif where == "skip":
            continue
        elif where == "macro":
            if keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                context.append("pin")
            elif keyword == "OBS":
                context.append("obs")
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword not in MACRO_STATEMENTS:
                raise Unreadable(f"{path}:{number}: cannot read '{' '.join(words[:6])}'")
        elif where == "pin":
            if keyword == "PORT":
                context.append("port")
            elif keyword == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword not in PIN_STATEMENTS and not keyword.startswith("ANTENNA"):
                raise Unreadable(f"{path}:{number}: cannot read '{' '.join(words[:6])}'")
        elif where in ("port", "obs"):
            if keyword not in SHAPE_STATEMENTS:
                raise Unreadable(f"{path}:{number}: cannot read '{' '.join(words[:6])}'")
            if keyword == "LAYER":
                layer = words[1]
                if where == "obs":
                    macro["obstructions"].add(layer)
            elif keyword == "RECT" and where == "port":
                pin["shapes"].append((layer, tuple(float(word) for word in words[-4:])))
    if context:
        raise Unreadable(f"{path}: no END LIBRARY")
    if top not in macros:
        raise Unreadable(f"{path}: no MACRO {top}")
    if macros[top]["size"] is None:
        raise Unreadable(f"{path}: MACRO {top} has no SIZE")
    return macros[top]


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line_of(text, position)}: cannot read '{text[position:position + 30]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, position))
        position = match.end()
    return text, tokens


def read_liberty_groups(path):
    """Nested groups as (kind, name, attributes, children)."""
    text, pairs = liberty_tokens(path)
    tokens = [token for token, _ in pairs]
    positions = [position for _, position in pairs]
    index = 0

    def fail(message):
        position = positions[min(index, len(positions) - 1)] if positions else 0
        raise Unreadable(f"{path}:{line_of(text, position)}: {message}")

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal index
        attributes = {}
        children = []
        while True:
            if index >= len(tokens):
                fail("group has no end")
            token = tokens[index]
            if token == "}":
                index += 1
                return attributes, children
            name = token
            index += 1
            if index >= len(tokens):
                fail(f"'{name}' has no value")
            token = tokens[index]
            if token == ":":
                values = []
                index += 1
                while index < len(tokens) and tokens[index] not in (";", "}"):
                    values.append(value(tokens[index]))
                    index += 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                attributes[name] = " ".join(values)
            elif token == "(":
                arguments = []
                index += 1
                while index < len(tokens) and tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(value(tokens[index]))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    group_attributes, group_children = group_body()
                    children.append((name, arguments[0] if arguments else "", group_attributes, group_children))
                elif index < len(tokens) and tokens[index] == ";":
                    index += 1
                    attributes.setdefault(name, arguments)
                else:
                    attributes.setdefault(name, arguments)
            else:
                fail(f"cannot read '{name} {token}'")

    if not tokens or tokens[0] != "library":
        raise Unreadable(f"{path}: no library group")
    index = 1
    if tokens[index] != "(":
        fail("cannot read the library group")
    while tokens[index] != "{":
        index += 1
    index += 1
    attributes, children = group_body()
    if index != len(tokens):
        fail("text after the library group")
    return attributes, children


def read_liberty(path, top):
    """Pins of cell top as {bit: direction}, with bus widths, the arcs of each bit as (timing type,
    related bit) and the attributes that mark a bit constant (same_signal) or held (held_value)."""
    _, groups = read_liberty_groups(path)
    types = {name: attributes for kind, name, attributes, _ in groups if kind == "type"}
    cells = {name: children for kind, name, _, children in groups if kind == "cell"}
    if top not in cells:
        raise Unreadable(f"{path}: no cell {top}")

    bits = {}
    widths = {}
    arcs = {}
    marks = {}

    def timings(children):
        return [(attributes.get("timing_type", "combinational"), attributes.get("related_pin", "").split())
                for kind, _, attributes, _ in children if kind == "timing"]

    def take_pin(name, attributes, children, bus_direction=None, bus_arcs=()):
        direction = attributes.get("direction", bus_direction)
        if direction is None:
            raise Unreadable(f"{path}: pin {name} has no direction")
        bits[name] = direction
        arcs[name] = list(bus_arcs) + timings(children)
        marks[name] = {key: attributes[key] for key in ("same_signal", "held_value") if key in attributes}

    for kind, name, attributes, children in cells[top]:
        if kind == "pin":
            take_pin(name, attributes, children)
            widths[name] = None
        elif kind == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise Unreadable(f"{path}: bus {name} has no type")
            high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            if int(bus_type["bit_width"]) != abs(high - low) + 1:
                raise Unreadable(f"{path}: type of bus {name} gives {bus_type['bit_width']} bits from {high} to {low}")
            widths[name] = (high, low)
            bus_arcs = timings(children)
            members = [child for child in children if child[0] == "pin"]
            for _, bit, bit_attributes, bit_children in members:
                take_pin(bit, bit_attributes, bit_children, attributes.get("direction"), bus_arcs)
            if not members:
                for bit in bit_names(name, (high, low)):
                    take_pin(bit, attributes, [], bus_arcs=bus_arcs)
    if not bits:
        raise Unreadable(f"{path}: cell {top} has no pins")

    # A related pin that names a bus stands for each of its bits.
    def expand(names):
        return [bit for name in names for bit in (bit_names(name, widths[name]) if widths.get(name) else [name])]

    arcs = {bit: [(kind, related) for kind, names in pin_arcs for related in expand(names) or [None]]
            for bit, pin_arcs in arcs.items()}
    return bits, widths, arcs, marks


# CONSTRAINTS
CASE_VALUES = {"0": "0", "zero": "0", "1": "1", "one": "1"}


def read_sdc_ports(path):
    """Clock ports, and the ports held by case analysis with their values."""
    text = open(path).read().replace("\\\n", " ")
    clocks = set()
    held = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = {port for names in re.findall(r"get_ports\s+\{([^{}]*)\}", line) for port in names.split()}
        ports |= set(re.findall(r"get_ports\s+([^\s{}\[\]]+)\]", line))
        if words[0] == "create_clock":
            clocks |= ports
        elif words[0] == "set_case_analysis" and len(words) > 1 and words[1] in CASE_VALUES:
            held.update({port: CASE_VALUES[words[1]] for port in ports})
    if not clocks:
        raise Unreadable(f"{path}: no create_clock on a port")
    return clocks, held


# LAYOUT AND PARASITICS
def check_gds(path, top):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if len(data) < 8 or data[2:4] != b"\x00\x02":
            raise Unreadable(f"{path}: no GDS header")
        names = set()
        position = 0
        ended = False
        while position + 4 <= len(data):
            length, kind = struct.unpack_from(">HH", data, position)
            if length == 0 and ended:
                break
            if length < 4 or position + length > len(data):
                raise Unreadable(f"{path}: broken record at byte {position}")
            if kind == 0x0606:
                names.add(data[position + 4:position + length].rstrip(b"\x00").decode())
            ended = kind == 0x0400
            position += length
        if not ended:
            raise Unreadable(f"{path}: no end of library")
    if top not in names:
        raise Unreadable(f"{path}: no structure {top}")
    return len(names)


def check_spef(path, top):
    design = None
    with open(path) as handle:
        if not handle.readline().startswith("*SPEF"):
            raise Unreadable(f"{path}: no *SPEF header")
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            if line.startswith("*D_NET"):
                break
        else:
            raise Unreadable(f"{path}: no *D_NET")
    if design != top:
        raise Unreadable(f"{path}: *DESIGN is {design}, not {top}")


# COMPARISON
def compare_ports(name, netlist, widths, view, view_widths, faults):
    for port, width in widths.items():
        bits = bit_names(port, width)
        present = [bit for bit in bits if bit in view]
        if not present:
            faults.append(f"{name}: no pin {port}")
            continue
        if len(present) != len(bits) or (port in view_widths and view_widths[port] != width):
            faults.append(f"{name}: {port} has {len(present)} of the netlist's {len(bits)} bits")
        for bit in present:
            if view[bit] != netlist[bit]:
                faults.append(f"{name}: {bit} is {view[bit]}, the netlist has {netlist[bit]}")
    for bit in sorted(set(view) - set(netlist)):
        faults.append(f"{name}: pin {bit} is not a port of the netlist")


def edge_reach(shape, size):
    x0, y0, x1, y1 = shape
    width, height = size
    return min(x0, y0) <= EDGE_UM or x1 >= width - EDGE_UM or y1 >= height - EDGE_UM


def main():
    parser = argparse.ArgumentParser(description="hold each hand-off view's ports and arcs to its netlist")
    parser.add_argument("folder", help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=[], metavar="MODE:PORT",
                        help="outputs that a mode holds constant")
    parser.add_argument("--scan", nargs=3, metavar=("MODE", "IN", "OUT"),
                        help="shift mode and its scan input and output ports")
    parser.add_argument("--supply-layer", help="layer of the supply pins")
    args = parser.parse_args()

    held_outputs = {mode: set() for mode in args.modes}
    for entry in args.held:
        mode, _, port = entry.partition(":")
        if mode not in held_outputs or not port:
            raise SystemExit(f"--held {entry}: give MODE:PORT with a mode among {args.modes}")
        held_outputs[mode].add(port)
    if args.scan and args.scan[0] not in args.modes:
        raise SystemExit(f"scan mode {args.scan[0]} is not among the modes {args.modes}")
    top = args.top
    folder = args.folder
    models = {(mode, corner): f"{top}_{mode}_{corner}.lib" for mode in args.modes for corner in args.corners}
    files = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_power.v"]
    files += [f"{top}_{corner}.spef" for corner in args.corners]
    files += list(models.values())
    files += [f"{top}_{mode}.sdc" for mode in args.modes]
    missing = [name for name in files if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        print(f"FAIL views {folder}: no {', '.join(missing)}")
        return 1
    path = {name: os.path.join(folder, name) for name in files}

    faults = []
    try:
        netlist, widths = read_netlist(path[f"{top}.v"], top)
        powered, powered_widths = read_netlist(path[f"{top}_power.v"], top)
        lef = read_lef(path[f"{top}.lef"], top)
        constraints = {mode: read_sdc_ports(path[f"{top}_{mode}.sdc"]) for mode in args.modes}
        structures = check_gds(path[f"{top}.gds"], top)
        for corner in args.corners:
            check_spef(path[f"{top}_{corner}.spef"], top)
        liberty = {key: read_liberty(path[name], top) for key, name in models.items()}
    except (Unreadable, ValueError, KeyError, IndexError, UnicodeDecodeError) as error:
        print(f"FAIL views {folder}: {error}")
        return 1

    # SUPPLIES
    supplies = {pin: info for pin, info in lef["pins"].items() if info["use"] in ("POWER", "GROUND")}
    if not supplies:
        faults.append(f"{top}.lef: no supply pin")
    extra = {bit: kind for bit, kind in powered.items() if bit not in netlist}
    if set(extra) != set(supplies):
        faults.append(f"{top}_power.v: supplies {sorted(extra)}, the LEF has {sorted(supplies)}")
    compare_ports(f"{top}_power.v", netlist, widths,
                  {bit: kind for bit, kind in powered.items() if bit in netlist},
                  {port: width for port, width in powered_widths.items() if port in widths}, faults)
    for pin, info in sorted(supplies.items()):
        layers = {layer for layer, _ in info["shapes"]}
        if not layers:
            faults.append(f"{top}.lef: supply pin {pin} has no shape")
        elif args.supply_layer and args.supply_layer not in layers:
            faults.append(f"{top}.lef: supply pin {pin} has no shape on {args.supply_layer}")

    # ABSTRACT
    signals = {pin: info["direction"] for pin, info in lef["pins"].items() if pin not in supplies}
    lef_widths = {}
    compare_ports(f"{top}.lef", netlist, widths, signals, lef_widths, faults)
    for pin in sorted(signals):
        shapes = lef["pins"][pin]["shapes"]
        if not shapes:
            faults.append(f"{top}.lef: pin {pin} has no shape")
        elif not any(edge_reach(shape, lef["size"]) for _, shape in shapes):
            faults.append(f"{top}.lef: pin {pin} does not reach the edge")
        elif args.supply_layer and any(layer == args.supply_layer for layer, _ in shapes):
            faults.append(f"{top}.lef: signal pin {pin} is on {args.supply_layer}")
    if not lef["obstructions"]:
        faults.append(f"{top}.lef: no obstructions")

    # TIMING MODELS
    # Data ports are every port but the clocks, the inputs that the mode holds by case analysis and
    # the outputs named as held. Each needs an arc in every model of the mode. A held input must
    # have no arc, and its held_value must give the constraints' value.
    def bits_of(ports):
        return {bit for port in ports for bit in (bit_names(port, widths[port]) if port in widths else [port])}

    timed_bits = {}
    for mode in args.modes:
        clocks, held = constraints[mode]
        unknown = sorted((clocks | set(held)) - set(netlist))
        if unknown:
            faults.append(f"{top}_{mode}.sdc: ports {unknown} are not in the netlist")
        outputs = bits_of(held_outputs[mode])
        unknown = sorted(outputs - set(netlist))
        if unknown:
            faults.append(f"held ports {unknown} of {mode} are not in the netlist")
        data = sorted(set(netlist) - clocks - set(held) - outputs)
        timed_bits[mode] = len(data)
        for corner in args.corners:
            name = models[mode, corner]
            bits, lib_widths, arcs, marks = liberty[mode, corner]
            compare_ports(name, netlist, widths, bits, lib_widths, faults)
            timed = {bit for bit, pin_arcs in arcs.items() if pin_arcs}
            timed |= {related for pin_arcs in arcs.values() for _, related in pin_arcs}
            for bit in data:
                if bit in bits and bit not in timed:
                    faults.append(f"{name}: no timing arc for data port {bit}")
            for bit in sorted(outputs & set(bits) - timed):
                if not re.fullmatch(r"[01]", marks[bit].get("same_signal", "")):
                    faults.append(f"{name}: held port {bit} is neither constant nor timed")
            for bit, value in sorted(held.items()):
                if bit not in bits:
                    continue
                if arcs[bit]:
                    faults.append(f"{name}: held input {bit} has timing arcs")
                if "held_value" not in marks[bit]:
                    faults.append(f"{name}: held input {bit} has no held_value")
                elif marks[bit]["held_value"] != value:
                    faults.append(f"{name}: held input {bit} has held_value {marks[bit]['held_value']}, "
                                  f"the constraints hold it at {value}")

    # SCAN ARCS
    # In the shift models every scan input needs a setup and a hold arc to a clock, and every scan
    # output an arc from a clock edge.
    scan_bits = 0
    if args.scan:
        mode, scan_in, scan_out = args.scan
        clocks = constraints[mode][0]
        for port in (scan_in, scan_out):
            if port not in widths:
                faults.append(f"scan port {port} is not in the netlist")
        inputs = bit_names(scan_in, widths[scan_in]) if scan_in in widths else []
        outputs = bit_names(scan_out, widths[scan_out]) if scan_out in widths else []
        scan_bits = len(inputs) + len(outputs)
        clock_names = ", ".join(sorted(clocks))
        needs = [(bit, f"scan input {bit} has no {kind} arc to {clock_names}", types) for bit in inputs
                 for kind, types in (("setup", ("setup_rising", "setup_falling")),
                                     ("hold", ("hold_rising", "hold_falling")))]
        needs += [(bit, f"scan output {bit} has no clock-to-output arc from {clock_names}",
                   ("rising_edge", "falling_edge")) for bit in outputs]
        for corner in args.corners:
            name = models[mode, corner]
            bits, _, arcs, _ = liberty[mode, corner]
            for bit, fault, types in needs:
                if bit in bits and not any(arc in types and related in clocks for arc, related in arcs[bit]):
                    faults.append(f"{name}: {fault}")

    for fault in faults:
        print(f"FAIL {fault}")
    ports = len(widths)
    if faults:
        print(f"FAIL views {folder}: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        return 1
    counts = ", ".join(f"{timed_bits[mode]} data bits timed in {mode}" for mode in args.modes)
    scan = f", {scan_bits} scan bits with their arcs in {args.scan[0]}" if args.scan else ""
    print(f"PASS views {folder}: {ports} ports ({len(netlist)} bits) agree in netlists, LEF and "
          f"{len(liberty)} Liberty models, {counts}{scan}, {len(supplies)} supplies, "
          f"{structures} GDS structures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
