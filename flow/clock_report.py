#!/usr/bin/env python3
import argparse
import statistics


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
    with open(args.arrivals) as handle:
        next(handle)
        for line in handle:
            _pin, cell, arrival = line.rstrip("\n").split("\t")
            try:
                groups.setdefault(kind(cell), []).append(float(arrival))
            except ValueError:
                continue

    lines = ["sinks              count  first (ns)  median (ns)  last (ns)  spread (ns)",
             "================  ======  ==========  ===========  =========  ==========="]
    for name in ("registers", "macro clock pins", "clock gates"):
        values = sorted(groups.get(name, []))
        if not values:
            continue
        lines.append(f"{name:<16}  {len(values):6d}  {values[0]:10.3f}  {statistics.median(values):11.3f}  "
                     f"{values[-1]:9.3f}  {values[-1] - values[0]:11.3f}")
    registers = groups.get("registers", [])
    macros = groups.get("macro clock pins", [])
    if registers and macros:
        lines.append("")
        lines.append(f"Macro clock pins against the register median: "
                     f"{min(macros) - statistics.median(registers):+.3f} to "
                     f"{max(macros) - statistics.median(registers):+.3f} ns.")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
