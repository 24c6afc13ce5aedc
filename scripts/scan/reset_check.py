#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
BENCH = os.path.join(ROOT, "tests/scan/reset_check_tb.sv")


def main():
    parser = argparse.ArgumentParser(
        description="four-state simulation that fails on an unknown control output after reset")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", nargs="*", metavar="FILE",
                        help="RTL files, by default those of design.json")
    design.add_argument("--netlist", help="gate netlist of the top")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, to which the file list is added")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--models", nargs="+",
                        default=[os.path.join(KIT_VERILOG, "primitives.v"),
                                 os.path.join(KIT_VERILOG, "sky130_fd_sc_hd.v")]
                        + sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.v"))),
                        help="cell and macro models")
    args = parser.parse_args()

    if args.netlist:
        sources = [args.netlist]
        what = args.netlist
    elif args.rtl:
        sources = args.rtl
        what = "the RTL"
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            sources = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
        what = "the RTL"
    files = args.models + sources + [BENCH]
    for path in files:
        if not os.path.isfile(path):
            print(f"reset: FAIL, no file {path}")
            return 1

    folder = os.path.abspath(args.work)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.writelines(os.path.abspath(path) + "\n" for path in files)
    log = os.path.join(folder, "simulation.log")
    command = shlex.split(args.simulator) + ["-f", file_list]
    print(f"reset: simulating {what}, log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError:
        print(f"reset: FAIL, the simulator {command[0]} is not installed")
        return 1
    except subprocess.TimeoutExpired:
        print(f"reset: FAIL, the simulation ran past {args.timeout} s")
        return 1

    lines = open(log).read().splitlines()
    for line in lines:
        if line.startswith(("unknown ", "RESET CHECK", "scan_out ")) or "beats with" in line \
                or "at the end" in line or "rror" in line:
            print("  " + line.strip())
    passed = any(line.startswith("RESET CHECK PASS") for line in lines)
    if result.returncode != 0 or not passed:
        print(f"reset: FAIL, the simulation ended with exit code {result.returncode}"
              + ("" if passed else " and no pass line"))
        return 1
    print(f"reset: PASS, no control output of {what} is unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
