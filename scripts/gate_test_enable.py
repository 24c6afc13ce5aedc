#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

GATE = re.compile(r"^(\s*)(sky130_fd_sc_hd__sdlclkp_\d+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ZERO = {"1'b0", "1'h0", "1'd0"}
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")
TOKEN = re.compile(r"(?<![\w$\\.])[A-Za-z_][\w$]*(?![\w$\[])")
WIRE = re.compile(r"\bwire\s+([A-Za-z_][\w$]*)\s*;")


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, match.group(1), dict(PIN.findall(match.group(3)))


def constant_zero_nets(text):
    zero = set(ZERO)
    drivers = {}
    for _, cell, pins in instances(text):
        if cell == "sky130_fd_sc_hd__conb_1" and "LO" in pins:
            zero.add(pins["LO"])
        elif re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", cell):
            drivers[pins.get("X")] = pins.get("A")
    grown = True
    while grown:
        grown = False
        for output, source in drivers.items():
            if source in zero and output not in zero:
                zero.add(output)
                grown = True
    return zero


def remove_dead_ties(text):
    # Tie cells and buffers left without a load by the rewiring are dropped. A net that is named
    # only by its wire declaration and its driver has no load.
    removed = 0
    while True:
        uses = Counter(TOKEN.findall(text))
        declared = set(WIRE.findall(text))
        dead = []
        for match, cell, pins in instances(text):
            if cell == "sky130_fd_sc_hd__conb_1":
                outputs = [pins[p] for p in ("LO", "HI") if p in pins]
            elif re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", cell):
                outputs = [pins["X"]]
            else:
                continue
            if all(SIMPLE.match(net) and net in declared and uses[net] == 2 for net in outputs):
                dead.append(match.span())
        if not dead:
            return text, removed
        pieces = []
        last = 0
        for begin, end in dead:
            pieces.append(text[last:begin])
            last = end
        pieces.append(text[last:])
        text = "".join(pieces)
        removed += len(dead)


def main():
    parser = argparse.ArgumentParser(description="tie the test enable of every sdlclkp gate to the scan enable")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if not re.search(r"\binput\s+(wire\s+)?" + re.escape(args.scan_enable) + r"\s*[;,]", text):
        raise SystemExit(f"{args.netlist}: no input {args.scan_enable}")
    zero = constant_zero_nets(text)

    rewired = 0
    kept = 0
    pieces = []
    last = 0
    for match in GATE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        enable = pins.get("SCE")
        if enable == args.scan_enable:
            kept += 1
            continue
        if enable not in zero:
            raise SystemExit(f"{match.group(3)}: SCE on {enable}, neither {args.scan_enable} nor a constant 0")
        body = PIN.sub(lambda pin: f".SCE({args.scan_enable})" if pin.group(1) == "SCE" else pin.group(0), match.group(0))
        pieces.append(text[last: match.start()])
        pieces.append(body)
        last = match.end()
        rewired += 1
    pieces.append(text[last:])
    text = "".join(pieces)

    text, removed = remove_dead_ties(text)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"clock gates: {rewired} test enables tied to {args.scan_enable}, {kept} already there, "
          f"{removed} tie cells and buffers removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
