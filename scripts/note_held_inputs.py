#!/usr/bin/env python3
import argparse
import re
import sys

from check_views import Unreadable, read_sdc_ports


def bus_ranges(bits):
    """Bit names joined into buses where they run without a gap, as in scan_in[15:0]."""
    buses = {}
    singles = []
    for bit in bits:
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(bit)
    names = list(singles)
    for bus, indices in buses.items():
        indices.sort()
        if indices == list(range(indices[0], indices[-1] + 1)) and len(indices) > 1:
            names.append(f"{bus}[{indices[-1]}:{indices[0]}]")
        else:
            names += [f"{bus}[{index}]" for index in indices]
    return names


def spoken_list(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def main():
    parser = argparse.ArgumentParser(description="mark the inputs that a mode holds by case analysis in its timing models")
    parser.add_argument("sdc", help="the mode's resolved constraints")
    parser.add_argument("libs", nargs="+", help="timing models of the mode, changed in place")
    parser.add_argument("--mode", required=True)
    args = parser.parse_args()

    try:
        _, held = read_sdc_ports(args.sdc)
        period = re.search(r"^create_clock .*-period\s+([\d.]+)", open(args.sdc).read(), re.M)
    except (Unreadable, OSError) as error:
        raise SystemExit(f"note_held_inputs: {error}")
    if not held:
        raise SystemExit(f"note_held_inputs: {args.sdc} holds no port")

    by_value = {}
    for port, value in sorted(held.items()):
        by_value.setdefault(value, []).append(port)
    summary = " and ".join(f"{spoken_list(bus_ranges(ports))} held at {value}" for value, ports in sorted(by_value.items()))
    clock = f" at a {float(period.group(1)):.3f} ns clock" if period else ""
    comment = f"{args.mode} mode{clock}, with {summary} by case analysis"

    for lib in args.libs:
        text = open(lib).read()
        if "held_value" in text:
            raise SystemExit(f"note_held_inputs: {lib} is already marked")

        # DEFINITION AND LIBRARY COMMENT
        head = re.search(r"^(\s*)delay_model\s*:[^\n]*\n", text, re.M)
        if not head:
            raise SystemExit(f"note_held_inputs: {lib} has no delay_model line")
        text = text[:head.end()] + f"{head.group(1)}define (held_value, pin, string);\n" + text[head.end():]
        text, count = re.subn(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', lambda match: f'{match.group(1)}comment : "{comment}";',
                              text, count=1, flags=re.M)
        if not count:
            head = re.search(r"^library\s*\([^)]*\)\s*\{\n", text, re.M)
            text = text[:head.end()] + f'  comment : "{comment}";\n' + text[head.end():]

        # HELD PINS
        for port, value in sorted(held.items()):
            pin = re.search(rf'^(\s*)pin\s*\(\s*"?{re.escape(port)}"?\s*\)\s*\{{\n', text, re.M)
            if not pin:
                raise SystemExit(f"note_held_inputs: {lib} has no pin {port}")
            indent = pin.group(1) + "  "
            note = (f"{indent}/* Held at {value} by the {args.mode} constraints, so this pin has no arc. */\n"
                    f'{indent}held_value : "{value}";\n')
            text = text[:pin.end()] + note + text[pin.end():]
        with open(lib, "w") as handle:
            handle.write(text)
        print(f"{lib}: {len(held)} held inputs marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
