#!/usr/bin/env python3
import argparse
import math
import statistics

# The skid buffer's registers take the stream inputs, whose setup slack moves with their arrival.
STREAM_INPUT = "u_input_skid."


def kind(cell):
    if "sdlclkp" in cell:
        return "clock gates"
    if cell.startswith("sky130_sram"):
        return "macro clock pins"
    return "registers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = {}
    fast_groups = {}
    with open(args.arrivals) as handle:
        header = next(handle).rstrip("\n").split("\t")
        if header != ["pin", "cell", "arrival_ns", "port", "arrival_fast_ns"]:
            raise SystemExit(f"{args.arrivals}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                pin, cell, arrival, port, fast = fields
                arrival = float(arrival)
                fast = float(fast)
            except ValueError:
                raise SystemExit(f"{args.arrivals}:{number}: cannot read {line.strip()!r}")
            # An unclocked pin reads as an infinite arrival.
            if not math.isfinite(arrival) or not math.isfinite(fast) or port not in ("0", "1"):
                raise SystemExit(f"{args.arrivals}:{number}: cannot read {line.strip()!r}")
            groups.setdefault(kind(cell), []).append(arrival)
            fast_groups.setdefault(kind(cell), []).append(fast)
            if port == "1" and kind(cell) == "registers":
                groups.setdefault("port registers", []).append(arrival)
                if pin.startswith(STREAM_INPUT):
                    groups.setdefault("stream input registers", []).append(arrival)

    lines = ["sinks              count  first (ns)  median (ns)  last (ns)  spread (ns)",
             "================  ======  ==========  ===========  =========  ==========="]
    for name in ("registers", "port registers", "macro clock pins", "clock gates"):
        values = sorted(groups.get(name, []))
        if not values:
            continue
        lines.append(f"{name:<16}  {len(values):6d}  {values[0]:10.3f}  {statistics.median(values):11.3f}  "
                     f"{values[-1]:9.3f}  {values[-1] - values[0]:11.3f}")
    registers = groups.get("registers", [])
    macros = groups.get("macro clock pins", [])
    ports = groups.get("port registers", [])
    if not registers or not ports:
        raise SystemExit(f"{args.arrivals}: no register or no port register arrivals")
    lines.append("")
    mean = statistics.mean(registers)
    lines.append(f"Port registers against the register mean of {mean:.3f} ns: "
                 f"{min(ports) - mean:+.3f} to {max(ports) - mean:+.3f} ns.")
    stream = groups.get("stream input registers", [])
    if stream:
        lines.append(f"Stream input registers against the register mean: "
                     f"{min(stream) - mean:+.3f} to {max(stream) - mean:+.3f} ns.")
    if macros:
        lines.append(f"Macro clock pins against the register median: "
                     f"{min(macros) - statistics.median(registers):+.3f} to "
                     f"{max(macros) - statistics.median(registers):+.3f} ns.")
    sinks = fast_groups.get("registers", []) + fast_groups.get("clock gates", [])
    lines.append(f"Fast corner: registers {min(fast_groups['registers']):.3f} to "
                 f"{max(fast_groups['registers']):.3f} ns, every register and clock gate within "
                 f"{max(sinks) - min(sinks):.3f} ns.")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
