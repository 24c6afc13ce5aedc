#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

from verilog_netlist import Netlist, NetlistError, module_ports

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
BENCH = os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")
BENCH_CYCLES = 65536                   # rows that the bench can hold

# KIT CELLS ON A CHAIN LINK
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
OUTPUT_GATE = re.compile(r"sky130_fd_sc_hd__and2_\d+$")
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}

GATED_CYCLES = 4
PATTERN_ALTERNATING = 32
PATTERN_PAIRS = 32


class Source:
    def __init__(self, kind, name, pin=None, inverted=False, buffers=0):
        self.kind = kind                   # port, cell, constant or undriven
        self.name = name
        self.pin = pin
        self.inverted = inverted
        self.buffers = buffers

    def __str__(self):
        if self.kind == "cell":
            return f"{self.name}/{self.pin}"
        if self.kind == "port":
            return self.name[0] if self.name[1] is None else f"{self.name[0]}[{self.name[1]}]"
        return f"{self.kind} {self.name}"


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.conflicts = set()
        for name, (cell, pins) in netlist.instances.items():
            directions = library.get(cell)
            if directions is None:
                raise NetlistError(f"instance {name}: no model of cell {cell}")
            for pin, bits in pins.items():
                # The functional models have no supply pins.
                if pin in SUPPLY_PINS:
                    continue
                if pin not in directions:
                    raise NetlistError(f"instance {name}: cell {cell} has no pin {pin}")
                if directions[pin] != "output":
                    continue
                for bit in bits:
                    net = netlist.net(bit)
                    if net in self.drivers:
                        self.conflicts.add(net)
                    self.drivers[net] = (name, pin)

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pin_bit(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits:
            return None
        return bits[0]

    def is_flop(self, instance):
        pins = self.library[self.cell(instance)]
        return ("CLK" in pins or "CLK_N" in pins) and ("Q" in pins or "Q_N" in pins)

    def is_scan_flop(self, instance):
        pins = self.library[self.cell(instance)]
        return self.is_flop(instance) and "SCD" in pins and "SCE" in pins

    def source(self, bit):
        # Follow a net back through buffers and inverters to the port or cell that drives it.
        if bit is None:
            return Source("undriven", "open pin")
        net = self.netlist.net(bit)
        inverted = False
        buffers = 0
        while True:
            if net[0].startswith("1'b"):
                return Source("constant", net[0], inverted=inverted, buffers=buffers)
            if self.netlist.ports.get(net[0]) == "input":
                return Source("port", net, inverted=inverted, buffers=buffers)
            if net in self.conflicts:
                return Source("undriven", f"net {net[0]} with several drivers")
            driver = self.drivers.get(net)
            if driver is None:
                return Source("undriven", f"net {net[0]}")
            instance, pin = driver
            cell = self.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                buffers += 1
                if buffers > 1000:
                    return Source("undriven", f"buffer loop at {instance}")
                inverted ^= bool(INVERTER.match(cell))
                net = self.netlist.net(self.pin_bit(instance, "A"))
                continue
            return Source("cell", instance, pin, inverted, buffers)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []                    # scan_in first
        self.inverted = False
        self.buffers = 0


def is_port(source, name, index=None):
    return source.kind == "port" and source.name == (name, index)


def trace_chains(design, count, problems):
    chains = []
    owner = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)

        # OUTPUT GATE
        output = design.source(("scan_out", index))
        if output.kind != "cell" or not OUTPUT_GATE.match(design.cell(output.name)):
            problems.append(f"chain {index}: scan_out[{index}] comes from {output}, not from an AND gate")
            continue
        inputs = [design.source(design.pin_bit(output.name, pin)) for pin in ("A", "B")]
        enables = [source for source in inputs if is_port(source, "scan_en") and not source.inverted]
        others = [source for source in inputs if source not in enables]
        if len(enables) != 1 or len(others) != 1:
            problems.append(f"chain {index}: gate {output.name} does not take scan_en on one input "
                            f"({inputs[0]}, {inputs[1]})")
            continue
        chain.inverted = output.inverted
        link = others[0]

        # FLOPS, FROM SCAN_OUT BACK TO SCAN_IN
        while True:
            chain.inverted ^= link.inverted
            chain.buffers += link.buffers
            if is_port(link, "scan_in", index):
                break
            if link.kind != "cell" or not design.is_scan_flop(link.name) or link.pin not in ("Q", "Q_N"):
                at = chain.flops[-1] + "/SCD" if chain.flops else f"scan_out[{index}]"
                problems.append(f"chain {index}: broken at {at}, which is driven by {link}")
                chain.flops = []
                break
            flop = link.name
            if flop in owner:
                problems.append(f"chain {index}: reaches {flop} a second time, which chain {owner[flop]} "
                                f"holds already")
                chain.flops = []
                break
            owner[flop] = index
            chain.flops.append(flop)
            chain.inverted ^= link.pin == "Q_N"
            link = design.source(design.pin_bit(flop, "SCD"))
        chain.flops.reverse()
    return chains, owner


def check_design(design, chains, owner, problems):
    scan_flops = [name for name in design.netlist.instances if design.is_scan_flop(name)]
    plain = sorted(name for name in design.netlist.instances
                   if design.is_flop(name) and not design.is_scan_flop(name))
    if plain:
        problems.append(f"{len(plain)} flops have no scan mux, for example {plain[0]}")
    unchained = sorted(name for name in scan_flops if name not in owner)
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    bad_enable = 0
    for chain in chains:
        for flop in chain.flops:
            enable = design.source(design.pin_bit(flop, "SCE"))
            if not is_port(enable, "scan_en") or enable.inverted:
                bad_enable += 1
                if bad_enable <= 5:
                    problems.append(f"chain {chain.index}: {flop}/SCE comes from {enable}, not from scan_en")
    if bad_enable > 5:
        problems.append(f"{bad_enable} scan flops in all take their SCE from elsewhere than scan_en")
    return len(scan_flops)


def vectors(chains, seed):
    count = len(chains)
    lengths = [len(chain.flops) for chain in chains]
    generator = random.Random(seed)
    full = (1 << count) - 1
    rows = []

    # GATED, FROM UNKNOWN STATE
    for _ in range(GATED_CYCLES):
        rows.append((0, generator.getrandbits(count), full, 0))

    # SHIFT
    # Every bit leaves a chain within the phase, and the bit that sits in the last flop when
    # scan_en falls is a one, so that the gate is seen to hold scan_out low.
    shift = 2 * max(lengths) + 16
    patterns = []
    for chain, length in zip(chains, lengths):
        bits = [(cycle + chain.index) % 2 for cycle in range(PATTERN_ALTERNATING)]
        bits += [(cycle // 2 + chain.index) % 2 for cycle in range(PATTERN_PAIRS)]
        bits += [generator.getrandbits(1) for _ in range(shift - len(bits))]
        bits[shift - length] = 1
        patterns.append(bits)
    for cycle in range(shift):
        scan_in = 0
        mask = 0
        value = 0
        for chain, length, bits in zip(chains, lengths, patterns):
            scan_in |= bits[cycle] << chain.index
            if cycle >= length:
                mask |= 1 << chain.index
                value |= (bits[cycle - length] ^ chain.inverted) << chain.index
        rows.append((1, scan_in, mask, value))

    # GATED AGAIN, WITH ONES IN THE LAST FLOPS
    for _ in range(GATED_CYCLES):
        rows.append((0, generator.getrandbits(count), full, 0))
    return rows


def write_vectors(rows, folder, count):
    stimulus = os.path.join(folder, "stimulus.hex")
    expected = os.path.join(folder, "expected.hex")
    with open(stimulus, "w") as handle:
        for scan_en, scan_in, _, _ in rows:
            handle.write(f"{(scan_en << count) | scan_in:05x}\n")
    with open(expected, "w") as handle:
        for _, _, mask, value in rows:
            handle.write(f"{(mask << count) | value:08x}\n")
    return stimulus, expected


def simulate(args, rows, count):
    folder = os.path.abspath(args.work)
    stimulus, expected = write_vectors(rows, folder, count)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        for path in args.models + [os.path.abspath(args.netlist), BENCH]:
            handle.write(path + "\n")
    command = shlex.split(args.simulator) + ["-f", files, f"+cycles={len(rows)}",
                                             f"+stimulus={stimulus}", f"+expected={expected}"]
    log = os.path.join(folder, "simulation.log")
    print(f"scan: shifting {len(rows)} cycles, log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except FileNotFoundError:
        print(f"scan: FAIL, the simulator {command[0]} is not installed")
        return False
    except subprocess.TimeoutExpired:
        print(f"scan: FAIL, the simulation ran past {args.timeout} s")
        return False
    lines = open(log).read().splitlines()
    for line in lines:
        if "mismatch" in line or "SCAN SHIFT" in line or "rror" in line:
            print("  " + line.strip())
    passed = any(line.startswith("SCAN SHIFT PASS") for line in lines)
    if result.returncode != 0 or not passed:
        print(f"scan: FAIL, the simulation ended with exit code {result.returncode}"
              + ("" if passed else " and no pass line"))
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and shift patterns through them")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", help="simulator command, to which the file list and plusargs are added")
    parser.add_argument("--top", default="zerotree_decoder")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.05, help="largest spread of lengths, over the shortest")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("--trace-only", action="store_true", help="check the structure and leave out the simulation")
    parser.add_argument("--models", nargs="+",
                        default=[os.path.join(KIT_VERILOG, "primitives.v"),
                                 os.path.join(KIT_VERILOG, "sky130_fd_sc_hd.v")]
                        + sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.v"))),
                        help="cell and macro models for the simulation")
    parser.add_argument("--pins", nargs="+",
                        default=[os.path.join(KIT_VERILOG, "sky130_fd_sc_hd__blackbox.v")]
                        + sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.v"))),
                        help="files that declare the pins of every cell and macro")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"scan: FAIL, no netlist {args.netlist}")
        return 1
    if not args.trace_only and not args.simulator:
        print("scan: FAIL, no simulator command given")
        return 1
    for path in args.pins + (args.models if not args.trace_only else []):
        if not os.path.isfile(path):
            print(f"scan: FAIL, no model file {path}")
            return 1
    os.makedirs(args.work, exist_ok=True)

    # TRACE
    try:
        netlist = Netlist(args.netlist, args.top)
        design = Design(netlist, module_ports(args.pins))
    except NetlistError as error:
        print(f"scan: FAIL, {args.netlist}: {error}")
        return 1
    for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
        if netlist.ports.get(port) != direction:
            print(f"scan: FAIL, {args.top} has no {direction} {port}")
            return 1
    problems = []
    chains, owner = trace_chains(design, args.chains, problems)
    scan_flops = check_design(design, chains, owner, problems)

    # LENGTHS AND BALANCE
    print(f"{'chain':>5}  {'length':>6}  {'buffers':>7}  {'inverted':>8}  first and last flop")
    for chain in chains:
        ends = f"{chain.flops[0]}  {chain.flops[-1]}" if chain.flops else "-"
        print(f"{chain.index:>5}  {len(chain.flops):>6}  {chain.buffers:>7}  {'yes' if chain.inverted else 'no':>8}  {ends}")
    lengths = [len(chain.flops) for chain in chains]
    if min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        print(f"scan: {sum(lengths)} of {scan_flops} scan flops in {args.chains} chains of {min(lengths)} to "
              f"{max(lengths)}, spread {100 * spread:.2f}%")
        if spread > args.balance:
            problems.append(f"chain lengths spread by {100 * spread:.2f}%, more than {100 * args.balance:.0f}%")
    with open(os.path.join(args.work, "chains.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain.index} {len(chain.flops)}\n")
            handle.writelines(f"  {flop}\n" for flop in chain.flops)
    if problems:
        for problem in problems:
            print(f"scan: {problem}")
        print("scan: FAIL, the chains do not trace")
        return 1
    if args.trace_only:
        print("scan: PASS, chains traced, simulation left out")
        return 0

    # SHIFT
    rows = vectors(chains, args.seed)
    if len(rows) > BENCH_CYCLES:
        print(f"scan: FAIL, {len(rows)} shift cycles do not fit the bench's {BENCH_CYCLES}")
        return 1
    if not simulate(args, rows, args.chains):
        return 1
    print(f"scan: PASS, {args.chains} chains shift with their traced lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
