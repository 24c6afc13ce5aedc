#!/usr/bin/env python3
import argparse
import os
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
CELLS = "sky130_fd_sc_hd"
GATE_AREA = "0.06"


def lef_with_gate_area(text):
    # The kit LEFs carry no antenna figures, so the antenna check and repair never see the
    # nets into the macros. Give every input pin a gate area.
    out = []
    for line in text.splitlines():
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;")
    return "\n".join(out) + "\n"


def cells_without_diode_gate(text):
    # The kit gives its antenna diodes a gate area besides their diffusion area. The router adds
    # it to the gate area of every net that a diode joins, while sign-off's check counts the
    # diode as diffusion alone, so the router passed nets up to eight times over the met4 side
    # ratio. The diodes lose the gate area in the router's copy.
    out = []
    in_diode = False
    dropped = 0
    for line in text.splitlines():
        if line.startswith("MACRO "):
            in_diode = line.split()[1].startswith(CELLS + "__diode_")
        if in_diode and re.match(r"\s*ANTENNAGATEAREA\b", line):
            dropped += 1
            continue
        out.append(line)
    return "\n".join(out) + "\n", dropped


def liberty_without_pin_slew(text):
    # Address and mask pins ask for 0.04 ns, which no kit cell can drive. The SDC sets the
    # transition limit that the flow works to instead.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(args.pdk, "libs.ref", "sky130_sram_macros")
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.pdk, "libs.ref", CELLS, "lef", CELLS + ".lef")) as handle:
        cells, dropped = cells_without_diode_gate(handle.read())
    if dropped == 0:
        sys.exit(f"no gate area found on the diodes of {CELLS}.lef")
    with open(os.path.join(args.out, CELLS + ".lef"), "w") as handle:
        handle.write(cells)

    for name in MACROS:
        with open(os.path.join(kit, "lef", name + ".lef")) as handle:
            lef = lef_with_gate_area(handle.read())
        if "ANTENNAGATEAREA" not in lef:
            sys.exit(f"no input pin found in {name}.lef")
        with open(os.path.join(args.out, name + ".lef"), "w") as handle:
            handle.write(lef)

        with open(os.path.join(kit, "lib", name + "_TT_1p8V_25C.lib")) as handle:
            original = handle.read()
        liberty = liberty_without_pin_slew(original)
        if liberty == original:
            sys.exit(f"no 0.04 ns pin limit found in {name}")
        with open(os.path.join(args.out, name + "_TT_1p8V_25C.lib"), "w") as handle:
            handle.write(liberty)


if __name__ == "__main__":
    main()
