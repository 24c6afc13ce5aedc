#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

# One input and one output of each interface. The scan ports have arcs in the shift models alone.
# The data and scan inputs are bits that sign-off's own setup reports carry at every corner.
PORTS = (
    ("compressed input", "s_axis_tdata[26]", "func"),
    ("compressed input", "s_axis_tready", "func"),
    ("coefficient output", "m_axis_tready", "func"),
    ("coefficient output", "m_axis_tvalid", "func"),
    ("flags", "irq", "func"),
    ("scan", "scan_in[10]", "shift"),
    ("scan", "scan_out[0]", "shift"),
)

DEFINITIONS = """\
Figures in ns, both counted from the clock edge at the block's clk pin.
clock-to-output (output port):
  model     worst of cell_rise and cell_fall of the late rising_edge arc from clk (the group without
            sdf_cond), at sign-off's slew on clk and at the SDC's set_load plus the model pin's own
            capacitance, which is the load a timer gives the arc
  sign-off  data arrival time at the port minus the arrival at the clk port, in the worst setup
            path to the port (clock source latency 0)
input setup (input port):
  model     worst of rise_constraint and fall_constraint of the setup_rising arc to clk, at sign-off's
            slews on clk and on the port
  sign-off  in the worst setup path from the port: delay from the port to the register pin, plus
            the library setup time, less the capture clock's delay from the clk port to the
            register; clock uncertainty and reconvergence credit are left out, since the model has
            neither
Slews are those of sign-off's path at the ports, with its driving cells. Difference = model - sign-off."""


class Unreadable(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    """The library as nested groups: {"kind", "args", "attributes", "groups"}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = TOKEN.findall(text)

    root = {"kind": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attributes"][token] = " ".join(unquote(word) for word in tokens[position + 2:end])
            position = end
        elif following == "(":
            end = position + 2
            args = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            if end >= len(tokens):
                raise Unreadable(f"{path}: unclosed '(' after {token}")
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = {"kind": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1]["attributes"][token] = args
            position = end
        else:
            raise Unreadable(f"{path}: unexpected '{token}' in {stack[-1]['kind']}")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: no single library group")
    return libraries[0]


def groups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError:
        raise Unreadable(f"{where}: cannot read numbers '{text}'")


def unit_scale(library, path):
    time = re.fullmatch(r"(\d+(?:\.\d*)?)\s*(ns|ps)", library["attributes"].get("time_unit", ""))
    load = library["attributes"].get("capacitive_load_unit")
    if not time or not isinstance(load, list) or len(load) != 2 or load[1].lower() not in ("pf", "ff"):
        raise Unreadable(f"{path}: cannot read the time or load unit")
    nanoseconds = float(time.group(1)) * (1.0 if time.group(2) == "ns" else 1e-3)
    picofarads = float(load[0]) * (1.0 if load[1].lower() == "pf" else 1e-3)
    return nanoseconds, picofarads


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] + weight * (values[index + 1] - values[index])


def table_value(library, table, point, where):
    """A table at point ({variable: value}), linear between and beyond its indices."""
    rows = [numbers(row, where) for row in table["attributes"].get("values", [])]
    if not rows:
        raise Unreadable(f"{where}: {table['kind']} has no values")
    name = table["args"][0] if table["args"] else "scalar"
    if name == "scalar":
        return rows[0][0]
    templates = [group for group in groups(library, "lu_table_template") if group["args"] == [name]]
    if len(templates) != 1:
        raise Unreadable(f"{where}: no template {name}")
    template = templates[0]["attributes"]
    variables = [template[key] for key in ("variable_1", "variable_2") if key in template]
    axes = []
    for number in range(1, len(variables) + 1):
        index = table["attributes"].get(f"index_{number}", template.get(f"index_{number}"))
        if not isinstance(index, list) or len(index) != 1:
            raise Unreadable(f"{where}: {table['kind']} has no index_{number}")
        axes.append(numbers(index[0], where))
    for variable in variables:
        if variable not in point:
            raise Unreadable(f"{where}: {table['kind']} depends on {variable}")

    if len(variables) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        if len(values) != len(axes[0]):
            raise Unreadable(f"{where}: {table['kind']} does not match its index")
        return interpolate(axes[0], values, point[variables[0]])
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise Unreadable(f"{where}: {table['kind']} does not match its indices")
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def find_pin(cell, port):
    for child in cell["groups"]:
        if child["kind"] == "pin" and child["args"] == [port]:
            return child
        if child["kind"] == "bus":
            found = find_pin(child, port)
            if found:
                return found
    return None


def model_figure(library, path, top, clock, port, clock_slew, pin_slew, load_pf):
    """The model's clock-to-output (load_pf given) or input setup (pin_slew given), in ns."""
    nanoseconds, picofarads = unit_scale(library, path)
    cells = [group for group in groups(library, "cell") if group["args"] == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {top}")
    pin = find_pin(cells[0], port)
    if pin is None:
        raise Unreadable(f"{path}: no pin {port}")
    where = f"{path}: pin {port}"
    arcs = [arc for arc in groups(pin, "timing") if arc["attributes"].get("related_pin") == clock]

    if load_pf is not None:
        # The groups with an sdf_cond hold the early times.
        late = [arc for arc in arcs
                if arc["attributes"].get("timing_type") == "rising_edge" and "sdf_cond" not in arc["attributes"]]
        if not late:
            raise Unreadable(f"{where}: no late rising_edge arc from {clock}")
        figures = []
        for arc in late:
            for kind, capacitance in (("cell_rise", "rise_capacitance"), ("cell_fall", "fall_capacitance")):
                own = pin["attributes"].get(capacitance, pin["attributes"].get("capacitance"))
                if own is None:
                    raise Unreadable(f"{where}: no capacitance")
                load = load_pf / picofarads + float(own)
                for table in groups(arc, kind):
                    figures.append(table_value(library, table, {
                        "input_net_transition": clock_slew / nanoseconds,
                        "related_pin_transition": clock_slew / nanoseconds,
                        "total_output_net_capacitance": load}, where))
        if not figures:
            raise Unreadable(f"{where}: no cell_rise or cell_fall from {clock}")
        return max(figures) * nanoseconds

    setups = [arc for arc in arcs if arc["attributes"].get("timing_type") == "setup_rising"]
    figures = []
    for arc in setups:
        for kind in ("rise_constraint", "fall_constraint"):
            for table in groups(arc, kind):
                figures.append(table_value(library, table, {
                    "related_pin_transition": clock_slew / nanoseconds,
                    "constrained_pin_transition": pin_slew / nanoseconds}, where))
    if not figures:
        raise Unreadable(f"{where}: no setup_rising arc to {clock}")
    return max(figures) * nanoseconds


# SIGN-OFF PATHS
HEADER = re.compile(r"^\s*(?:Fanout\s+)?(?:Cap\s+)?(?:Slew\s+)?Delay\s+Time\s+Description\s*$")


def read_paths(path):
    """Every path of a full report: name, ends and lines (slew, delay, time, edge, description)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    paths = []
    current = None
    columns = None
    for number, line in enumerate(text.splitlines(), 1):
        start = re.match(r"Startpoint: (\S+)", line)
        if start:
            current = {"start": start.group(1), "end": None, "type": None, "lines": [], "where": f"{path}:{number}"}
            paths.append(current)
            columns = None
            continue
        if current is None:
            continue
        end = re.match(r"Endpoint: (\S+)", line)
        if end:
            current["end"] = end.group(1)
            continue
        kind = re.match(r"Path Type: (\S+)", line)
        if kind:
            current["type"] = kind.group(1)
            continue
        if HEADER.match(line):
            columns = {match.group(0): match.end() for match in re.finditer(r"\S+", line) if match.group(0) != "Description"}
            continue
        if columns is None or not line.strip() or line.lstrip().startswith("-----"):
            continue
        fields = {}
        left = 0
        for name, right in columns.items():
            fields[name] = line[left:right].strip()
            left = right
        description = line[left:].strip()
        edge = None
        if description[:2] in ("^ ", "v "):
            edge, description = description[0], description[2:]
        values = {}
        for name in ("Slew", "Delay", "Time"):
            if fields.get(name):
                try:
                    values[name] = float(fields[name])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: cannot read {name} '{fields[name]}'")
        current["lines"].append({"slew": values.get("Slew"), "delay": values.get("Delay"), "time": values.get("Time"),
                                 "edge": edge, "description": description, "where": f"{path}:{number}"})
    return paths


def sections(path):
    """Launch lines up to the data arrival, capture lines up to the data required time, and the slack."""
    lines = path["lines"]
    arrival = next((at for at, line in enumerate(lines) if line["description"] == "data arrival time"), None)
    required = next((at for at, line in enumerate(lines) if line["description"] == "data required time"), None)
    slack = next((line["time"] for line in lines if line["description"].startswith("slack (")), None)
    if arrival is None or required is None or required < arrival or slack is None:
        raise Unreadable(f"{path['where']}: path without arrival, required time or slack")
    return lines[:arrival], lines[arrival + 1:required], slack


def find_line(lines, description, where):
    found = [line for line in lines if line["description"] == description]
    if not found or found[0]["time"] is None:
        raise Unreadable(f"{where}: no line '{description}'")
    return found[0]


def signoff_output(path, port, clock):
    launch, _, _ = sections(path)
    clock_in = find_line(launch, f"{clock} (in)", path["where"])
    out = find_line(launch, f"{port} (out)", path["where"])
    if clock_in["slew"] is None:
        raise Unreadable(f"{path['where']}: no slew on {clock} (in)")
    return out["time"] - clock_in["time"], clock_in["slew"]


def signoff_input(path, port, clock):
    launch, capture, _ = sections(path)
    pin_in = find_line(launch, f"{port} (in)", path["where"])
    pins = [line for line in launch if line["edge"]]
    clock_in = find_line(capture, f"{clock} (in)", path["where"])
    captured = [line for line in capture if line["edge"]]
    checks = [line for line in capture if re.fullmatch(r"(library|clock gating) setup time", line["description"])]
    if not pins or not captured or len(checks) != 1 or None in (pin_in["slew"], clock_in["slew"], checks[0]["delay"]):
        raise Unreadable(f"{path['where']}: cannot read the setup check from {port}")
    through = pins[-1]["time"] - pin_in["time"]
    latency = captured[-1]["time"] - clock_in["time"]
    return through - checks[0]["delay"] - latency, clock_in["slew"], pin_in["slew"]


def read_slacks(path, ports):
    """Sign-off's worst setup slack of each port, from its facts file."""
    worst = {}
    try:
        with open(path) as facts:
            for line in facts:
                if not line.startswith("slack\tmax\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 7:
                    raise Unreadable(f"{path}: short slack line")
                for name in (fields[5], fields[6]):
                    if name in ports:
                        value = float(fields[4])
                        worst[name] = min(worst.get(name, value), value)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except ValueError:
        raise Unreadable(f"{path}: cannot read a slack")
    return worst


# STATIC TIMING
def session_settings(script):
    """Libraries, layout and parasitics of sign-off's own timing session."""
    try:
        text = open(script).read()
    except OSError as error:
        raise Unreadable(f"{script}: {error.strerror}")
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    layout = re.search(r'^set ::so::odb "([^"]*)"$', text, re.M)
    parasitics = re.search(r'^set ::so::spef "([^"]*)"$', text, re.M)
    if not (libraries and layout and parasitics):
        raise Unreadable(f"{script}: cannot find the libraries, layout or parasitics")
    return re.findall(r'"([^"]+)"', libraries.group(1)), layout.group(1), parasitics.group(1)


def write_session(folder, mode, corner, top, libraries, netlist, constraints, parasitics, requests):
    report = os.path.join(folder, f"{mode}_{corner}.rpt")
    divider = "/"
    with open(parasitics) as spef:
        for _, line in zip(range(50), spef):
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
    lines = [f"read_liberty {{{library}}}" for library in libraries]
    lines += [
        f"read_verilog {{{netlist}}}",
        f"link_design {top}",
        "",
        "# sign-off wrote its constraints in ns and fF",
        "set_cmd_units -time ns -capacitance fF -resistance kohm",
        f"read_sdc {{{constraints}}}",
        "set_operating_conditions -analysis_type on_chip_variation",
        f"sta::set_path_divider {{{divider}}}",
        f"read_spef {{{parasitics}}}",
        "sta::set_path_divider /",
        "",
        f"file delete {{{report}}}",
    ]
    for port, side in requests:
        lines.append(f"report_checks -path_delay max -{side} [get_ports {{{port}}}] -format full_clock_expanded "
                     f"-fields {{slew cap}} -digits 4 >> {{{report}}}")
    script = os.path.join(folder, f"{mode}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return script, report


def run_session(script, report):
    log = script[:-len(".tcl")] + ".log"
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        raise Unreadable(f"the timer failed with status {status}, see {log}")
    with open(log) as handle:
        errors = [line.strip() for line in handle if line.startswith("Error")]
    if errors:
        raise Unreadable(f"{log}: {errors[0]}")
    return report


def read_load(constraints, port):
    """The set_load on a port in sign-off's constraints, in pF (written in fF)."""
    try:
        text = open(constraints).read()
    except OSError as error:
        raise Unreadable(f"{constraints}: {error.strerror}")
    pattern = re.compile(r"^set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports \{?" + re.escape(port) + r"\}?\]\s*$", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise Unreadable(f"{constraints}: no single set_load on {port}")
    return float(found[0]) * 1e-3


# COMPARISON
def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off timing models with sign-off's timing.")
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("signoff", help="sign-off's output folder")
    parser.add_argument("--top", default="zerotree_decoder")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--work", default="build/compare_views", help="folder for the timer's scripts and reports")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    modes = sorted({mode for _, _, mode in PORTS})
    failures = []
    models = {}
    for mode in modes:
        for corner in options.corners:
            path = os.path.join(options.views, f"{options.top}_{mode}_{corner}.lib")
            try:
                models[mode, corner] = (read_liberty(path), path)
            except Unreadable as error:
                failures.append(str(error))

    # Output or input is read from the model, which the timer's requests follow.
    directions = {}
    for _, port, mode in PORTS:
        for (model_mode, corner), (library, path) in models.items():
            if model_mode != mode:
                continue
            cells = [group for group in groups(library, "cell") if group["args"] == [options.top]]
            pin = find_pin(cells[0], port) if len(cells) == 1 else None
            if pin is None:
                failures.append(f"{path}: no pin {port}")
            else:
                directions[port] = pin["attributes"].get("direction")
    for _, port, _ in PORTS:
        if port in directions and directions[port] not in ("input", "output"):
            failures.append(f"port {port} is {directions[port]}")

    # SIGN-OFF'S OWN REPORTS
    paths = {}
    pending = {}
    sessions = {}
    for mode in modes:
        for corner in options.corners:
            folder = os.path.join(options.signoff, "timing", mode, corner)
            wanted = [port for _, port, port_mode in PORTS if port_mode == mode and port in directions]
            try:
                slacks = read_slacks(os.path.join(folder, "sta.tsv"), set(wanted))
                reported = read_paths(os.path.join(folder, "setup.rpt"))
                sessions[mode, corner] = session_settings(os.path.join(folder, "sta.tcl"))
            except Unreadable as error:
                failures.append(str(error))
                continue
            for port in wanted:
                if port not in slacks:
                    failures.append(f"{folder}: sign-off has no setup slack for {port}")
                    continue
                side = "start" if directions[port] == "input" else "end"
                found = [path for path in reported if path["type"] == "max" and path[side] == port]
                # A reported path counts only when it is the port's worst in the facts file.
                try:
                    worst = [path for path in found if abs(sections(path)[2] - slacks[port]) < 1e-3]
                except Unreadable as error:
                    failures.append(str(error))
                    continue
                if worst:
                    paths[mode, corner, port] = (worst[0], "report", slacks[port])
                else:
                    pending.setdefault((mode, corner), []).append((port, slacks[port]))

    # TIMER SESSIONS FOR THE OTHER PORTS
    os.makedirs(options.work, exist_ok=True)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        for (mode, corner), ports in pending.items():
            if (mode, corner) not in sessions:
                continue
            libraries, layout, parasitics = sessions[mode, corner]
            netlist = os.path.join(os.path.dirname(layout), "final.v")
            constraints = os.path.join(options.signoff, "timing", mode, corner, "effective.sdc")
            missing = [file for file in [netlist, constraints, parasitics, *libraries] if not os.path.exists(file)]
            if missing:
                failures.append(f"missing {missing[0]}")
                continue
            requests = [(port, "from" if directions[port] == "input" else "to") for port, _ in ports]
            script, report = write_session(options.work, mode, corner, options.top, libraries, netlist,
                                           constraints, parasitics, requests)
            jobs[pool.submit(run_session, script, report)] = (mode, corner, ports)
        for job in concurrent.futures.as_completed(jobs):
            mode, corner, ports = jobs[job]
            try:
                reported = read_paths(job.result())
            except Unreadable as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            for port, slack in ports:
                side = "start" if directions[port] == "input" else "end"
                found = [path for path in reported if path["type"] == "max" and path[side] == port]
                if not found:
                    failures.append(f"{mode} {corner}: the timer reported no path for {port}")
                    continue
                # The session must give sign-off's own slack, or it did not time the same design.
                try:
                    timed = sections(found[0])[2]
                except Unreadable as error:
                    failures.append(str(error))
                    continue
                if abs(timed - slack) >= 1e-3:
                    failures.append(f"{mode} {corner}: {port} timed at {timed:.4f} ns slack, sign-off has {slack:.4f}")
                    continue
                paths[mode, corner, port] = (found[0], "timer", slack)

    # TABLE
    rows = []
    for interface, port, mode in PORTS:
        for corner in options.corners:
            if (mode, corner, port) not in paths or (mode, corner) not in models:
                failures.append(f"{mode} {corner}: no figures for {port}")
                continue
            path, source, _ = paths[mode, corner, port]
            library, library_path = models[mode, corner]
            constraints = os.path.join(options.signoff, "timing", mode, corner, "effective.sdc")
            try:
                if directions[port] == "output":
                    signoff, clock_slew = signoff_output(path, port, options.clock)
                    load = read_load(constraints, port)
                    model = model_figure(library, library_path, options.top, options.clock, port, clock_slew, None, load)
                    figure, condition = "clock-to-output", f"clk {clock_slew:.3f} ns, load {load * 1e3:.1f} fF"
                else:
                    signoff, clock_slew, pin_slew = signoff_input(path, port, options.clock)
                    model = model_figure(library, library_path, options.top, options.clock, port, clock_slew, pin_slew, None)
                    figure, condition = "input setup", f"clk {clock_slew:.3f} ns, pin {pin_slew:.3f} ns"
            except Unreadable as error:
                failures.append(str(error))
                continue
            rows.append((interface, port, mode, corner, figure, model, signoff, model - signoff, condition, source))

    print(DEFINITIONS)
    print()
    heading = ("interface", "port", "mode", "corner", "figure", "model", "sign-off", "difference", "slews and load", "sign-off path")
    table = [heading] + [(interface, port, mode, corner, figure, f"{model:.3f}", f"{signoff:.3f}", f"{difference:+.3f}", condition, source)
                         for interface, port, mode, corner, figure, model, signoff, difference, condition, source in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(heading))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    if failures:
        print()
        for failure in dict.fromkeys(failures):
            print(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
