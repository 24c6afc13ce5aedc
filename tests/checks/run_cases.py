#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "checks")
FIXTURES = os.path.join(ROOT, "tests", "fixtures", "checks")
TIME_LIMIT = 60


# COMMANDS

def flow_gate(figures, drc="drc_clean.rpt", pending="pending_none"):
    folder = os.path.join(CASES, "flow_gate")
    return [sys.executable, os.path.join(ROOT, "scripts", "flow_gate.py"), os.path.join(folder, figures),
            os.path.join(folder, drc), "--pending", os.path.join(folder, pending)]


def power_sources(floorplan="floorplan.toml", config="config.toml"):
    folder = os.path.join(CASES, "power_sources")
    return [sys.executable, os.path.join(ROOT, "scripts", "check_power_sources.py"),
            os.path.join(folder, floorplan), os.path.join(folder, config)]


def clock_report(arrivals):
    return [sys.executable, os.path.join(ROOT, "flow", "clock_report.py"),
            os.path.join(CASES, "clock_report", arrivals), "--out", os.devnull]


def antenna(report):
    path = report if os.path.isabs(report) else os.path.join(CASES, "antenna", report)
    return [shutil.which("tclsh") or "tclsh", os.path.join(ROOT, "tests", "checks", "antenna_pins.tcl"),
            os.path.join(ROOT, "flow", "antenna_diodes.tcl"), path]


def pins(name):
    return os.path.join(CASES, "antenna", name)


# TESTS
# Each test names its good run and its bad run. A good run must pass and print a line that matches
# its pattern, or exactly the content of its .pins file. A bad run must fail and print a line that
# matches its pattern, so that it fails for the planted fault and not for another reason.

TESTS = [
    ("flow_gate/setup_slack", (flow_gate("figures_met.txt"), r"^PASS setup slack: 0\.100 ns"),
     (flow_gate("figures_setup.txt"), r"^FAIL setup slack: -0\.412 ns")),
    ("flow_gate/hold_slack", (flow_gate("figures_met.txt"), r"^PASS hold slack: 0\.061 ns"),
     (flow_gate("figures_hold.txt"), r"^FAIL hold slack: -0\.023 ns")),
    ("flow_gate/wiring", (flow_gate("figures_met.txt"), r"^PASS wiring: 0 faults"),
     (flow_gate("figures_wiring.txt"), r"^FAIL wiring: 2 faults")),
    ("flow_gate/router_markers", (flow_gate("figures_met.txt"), r"^PASS router violations: 0 markers"),
     (flow_gate("figures_met.txt", drc="drc_markers.rpt"), r"^FAIL router violations: 2 markers")),
    ("flow_gate/missing_figure", (flow_gate("figures_met.txt"), r"^PASS"),
     (flow_gate("figures_no_hold.txt"), r"no figure hold_slack_ns")),
    ("flow_gate/missing_report", (flow_gate("figures_met.txt"), r"^PASS"),
     (flow_gate("figures_met.txt", drc="absent.rpt"), r"No such file or directory")),
    ("flow_gate/pending_rows",
     (flow_gate("figures_setup.txt", pending="pending_setup"), r"^OPEN setup slack: -0\.412 ns, pending as "
                                                                r"zerotree_decoder:slack$"),
     (flow_gate("figures_setup.txt", pending="pending_near"), r"^FAIL setup slack")),
    ("flow_gate/pending_bare_name",
     (flow_gate("figures_setup.txt", pending="pending_setup"), r"^OPEN setup slack"),
     (flow_gate("figures_setup.txt", pending="pending_bare_name"), r"^FAIL setup slack")),
    ("flow_gate/unconstrained", (flow_gate("figures_met.txt"), r"^PASS"),
     (flow_gate("figures_unconstrained.txt"), r"setup_slack_ns is 1e\+39, so no path was timed")),

    ("power_sources/moved_point", (power_sources(), r"^power sources: 8 feed points agree"),
     (power_sources(config="config_moved.toml"), r"^VPWR: \['met5', 3074\.6, 1983\.04\] in the configuration")),
    ("power_sources/layer", (power_sources(), r"agree"),
     (power_sources(config="config_layer.toml"), r"^VGND: \['met4', .*\] in the configuration")),
    ("power_sources/missing_point", (power_sources(), r"agree"),
     (power_sources(config="config_short.toml"), r"^VPWR: 3 points in the configuration, 4 in the floorplan")),
    ("power_sources/missing_net", (power_sources(), r"agree"),
     (power_sources(config="config_no_vgnd.toml"), r"^VGND: 0 points in the configuration, 4 in the floorplan")),
    ("power_sources/extra_net", (power_sources(), r"agree"),
     (power_sources(config="config_extra_net.toml"), r"^VDDA: 2 points in the configuration, 0 in the floorplan")),
    ("power_sources/no_power_table", (power_sources(), r"agree"),
     (power_sources(config="config_no_power.toml"), r"config_no_power\.toml: no power sources")),
    ("power_sources/empty_floorplan", (power_sources(), r"agree"),
     (power_sources(floorplan="floorplan_empty.toml"), r"floorplan_empty\.toml: no power sources")),

    ("clock_report/unread_arrival", (clock_report("arrivals.tsv"), r"^Port registers against the register mean "
                                                                   r"of 6\.400 ns: -0\.200 to -0\.200 ns\.$"),
     (clock_report("unread.tsv"), r"unread\.tsv:3: cannot read ")),
    ("clock_report/old_header", (clock_report("arrivals.tsv"), r"^port registers +1 "),
     (clock_report("old_header.tsv"), r"old_header\.tsv: unexpected header")),
    ("clock_report/no_port_register", (clock_report("arrivals.tsv"), r"^port registers +1 "),
     (clock_report("no_port.tsv"), r"no_port\.tsv: no register or no port register arrivals")),

    ("antenna/signoff_report", (antenna(os.path.join(FIXTURES, "antenna.rpt")), pins("signoff_report.pins")), None),
    ("antenna/no_violation", (antenna("empty.rpt"), pins("empty.pins")), None),
    ("antenna/net_needed", (antenna("two_nets.rpt"), pins("two_nets.pins")),
     (antenna("no_net.rpt"), r"^error: violation outside a net and pin in ")),
    ("antenna/pin_needed", (antenna("two_nets.rpt"), pins("two_nets.pins")),
     (antenna("no_pin.rpt"), r"^error: violation outside a net and pin in ")),
    ("antenna/missing_report", (antenna("empty.rpt"), pins("empty.pins")),
     (antenna("absent.rpt"), r"^error: no antenna report ")),
]

# Bad inputs that a check is known to pass. Each must fail for its test to pass.
GAPS = []


# RUNS

def run(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT, cwd=ROOT)
    except FileNotFoundError as error:
        return None, str(error)
    except subprocess.TimeoutExpired:
        return None, f"no answer in {TIME_LIMIT} s"
    return result.returncode, result.stdout + result.stderr


def matches(pattern, output):
    return any(re.search(pattern, line) for line in output.splitlines())


def judge_good(command, expected):
    code, output = run(command)
    if code is None:
        return f"good run did not run ({output})"
    if code != 0:
        return f"good run failed with exit {code}: {output.strip().splitlines()[-1:]}"
    if expected.endswith(".pins"):
        with open(expected) as handle:
            if output != handle.read():
                return f"good run printed {output.splitlines()}, not {os.path.basename(expected)}"
    elif not matches(expected, output):
        return f"good run printed no line like /{expected}/"
    return None


def judge_bad(command, expected):
    code, output = run(command)
    if code is None:
        return f"bad run did not run ({output})"
    if code == 0:
        return "bad run passed"
    if not matches(expected, output):
        return f"bad run failed with exit {code} but printed no line like /{expected}/"
    return None


def main():
    parser = argparse.ArgumentParser(description="run each check on its good and its bad inputs")
    parser.add_argument("--gaps", action="store_true", help="run the bad inputs that a check is known to pass")
    args = parser.parse_args()

    failed = 0
    if args.gaps:
        for name, command in GAPS:
            code, output = run(command)
            if code is None:
                fault = f"did not run ({output})"
            elif code == 0:
                fault = "the check passed a bad input"
            else:
                fault = None
            failed += fault is not None
            print(f"FAIL {name}: {fault}" if fault else f"PASS {name}")
        total = len(GAPS)
    else:
        for name, good, bad in TESTS:
            faults = [fault for fault in (judge_good(*good) if good else None, judge_bad(*bad) if bad else None)
                      if fault]
            failed += bool(faults)
            print(f"FAIL {name}: {'; '.join(faults)}" if faults else f"PASS {name}")
        total = len(TESTS)
    print(f"{total - failed} of {total} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
