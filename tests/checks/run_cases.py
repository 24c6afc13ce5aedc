#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "checks")
FIXTURES = os.path.join(ROOT, "tests", "fixtures", "checks")
WORK = os.path.join(ROOT, "build", "tests", "checks")
METAL = os.path.join(CASES, "metal")
METAL_WORK = os.path.join(WORK, "metal")
METAL_LAYERS = "met1,met2,met3,met4,via,via2,via3,mcon"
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


def def_compare(new, expect="metal.nets"):
    return [sys.executable, os.path.join(ROOT, "flow", "metal", "def_compare.py"), os.path.join(METAL, "base.def"),
            os.path.join(METAL, new), "--expect", os.path.join(METAL, expect)]


def changed_registers(report):
    return [sys.executable, os.path.join(ROOT, "eco", "changed_registers.py"), os.path.join(METAL, report),
            "--out", os.path.join(METAL_WORK, "registers.txt")]


def def_splice(routed, nets="metal.nets"):
    return [sys.executable, os.path.join(ROOT, "flow", "metal", "def_splice.py"), os.path.join(METAL, "base.def"),
            os.path.join(METAL, routed), os.path.join(METAL, nets), "--out", os.path.join(METAL_WORK, "spliced.def")]


def gds_xor(new):
    return [sys.executable, os.path.join(ROOT, "flow", "metal", "gds_xor.py"), os.path.join(METAL_WORK, "base.gds"),
            os.path.join(METAL_WORK, new), "--allowed", METAL_LAYERS,
            "--report", os.path.join(METAL_WORK, new.replace(".gds", ".tsv"))]


# The splice must write the metal revision's DEF exactly.
SPLICED = (r"^def splice: 2 nets replaced, 1 added, 0 dropped, 1 vias added",
           os.path.join(METAL_WORK, "spliced.def"), os.path.join(METAL, "metal.def"))


# TESTS
# Each test names its good run and its bad run. A good run must pass and print a line that matches
# its pattern, or exactly the content of its .pins file, and where a pattern comes with two files,
# the first that the run writes must equal the second. A bad run must fail and print a line that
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

    ("metal/registers_equal", (changed_registers("diff_changed.json"), r"^changed registers: u_parser\.flags_q\[0\], u_parser\.irq_q$"),
     (changed_registers("diff_equal.json"), r"^changed registers: the equivalence run ended EQUIVALENT")),
    ("metal/registers_port", (changed_registers("diff_changed.json"), r"^changed registers: "),
     (changed_registers("diff_port.json"), r"^changed registers: the difference at 'err_flags\[0\]' is not the data input")),
    ("metal/compare_rerouted", (def_compare("metal.def"), r"^PASS def compare of "),
     (def_compare("rerouted.def"), r"^FAIL nets: 8 in .*, 4 differ, 1 of them not listed")),
    ("metal/compare_moved", (def_compare("metal.def"), r"^PASS components: 7 in "),
     (def_compare("moved.def"), r"^  placement u_inv_in PLACED \( 6440 13600 \) N to PLACED \( 6900 13600 \) N$")),
    ("metal/compare_listed_equal", (def_compare("metal.def"), r"^PASS nets: 8 in .*, 3 differ, 0 of them not listed"),
     (def_compare("metal.def", "held.nets"), r"^FAIL nets: .*, 1 listed nets equal$")),
    ("metal/splice_moved", (def_splice("scratch.def"), SPLICED),
     (def_splice("scratch_moved.def"), r"^def splice: u_inv_out is .* \( 20240 13600 \) N in the base, "
                                       r".* \( 20700 13600 \) N in the routed DEF$")),
    ("metal/splice_unknown_net", (def_splice("scratch.def"), SPLICED),
     (def_splice("scratch.def", "neither.nets"), r"^def splice: net n9 is in neither DEF$")),
    ("metal/splice_held_net", (def_splice("scratch.def"), SPLICED),
     (def_splice("scratch.def", "held.nets"), r"^def splice: net n1 is held as special wiring")),
    ("metal/xor_li1", (gds_xor("met2.gds"), r"^PASS gds xor of 7 layers: 1 differ, 0 of them not allowed"),
     (gds_xor("li1.gds"), r"^FAIL li1\.drawing 67/20: 1 shapes, 0\.034 um2")),
    ("metal/xor_label", (gds_xor("met2.gds"), r"^DIFF met2\.drawing 69/20: 1 shapes, 0\.112 um2"),
     (gds_xor("label.gds"), r"^FAIL li1\.label 67/5: 0 shapes, 0\.000 um2, 1 labels")),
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
    produced = reference = None
    if isinstance(expected, tuple):
        expected, produced, reference = expected
        if os.path.exists(produced):
            os.remove(produced)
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
    if produced and not (os.path.exists(produced) and filecmp.cmp(produced, reference, shallow=False)):
        return f"good run wrote no {os.path.basename(produced)} equal to {os.path.basename(reference)}"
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

    # The GDS of the XOR tests are written here and not kept in the repository.
    os.makedirs(METAL_WORK, exist_ok=True)
    code, output = run([sys.executable, os.path.join(METAL, "make_gds.py"), METAL_WORK])
    if code != 0:
        print(f"metal GDS not written: {output.strip()}")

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
