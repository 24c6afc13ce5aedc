#!/usr/bin/env python3
import argparse
import re
import sys


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        code = lines[index].split("//")[0]
        depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
        if depth == 0 and index > start:
            return index
    raise SystemExit(f"no end for the block at line {start + 1}")


def main():
    parser = argparse.ArgumentParser(description="write a copy of an RTL file in which one register loses its reset")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--register", required=True)
    parser.add_argument("--where", help="parameter condition under which the reset is lost, else in every instance")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    name = re.escape(args.register)
    header = re.compile(r"^(\s*)always_ff @\(posedge (\w+) or negedge (\w+)\) begin\s*$")
    found = []
    for index, line in enumerate(lines):
        match = header.match(line)
        if not match:
            continue
        clock, reset = match.group(2), match.group(3)
        if not re.match(r"^\s*if \(!" + reset + r"\) begin\s*$", lines[index + 1]):
            continue
        end = block_end(lines, index)
        reset_lines = [i for i in range(index, end) if re.match(r"^\s*" + name + r" <= [^;]+;\s*$", lines[i])]
        if reset_lines:
            found.append((index, end, match.group(1), clock, reset, reset_lines))

    # The register must be set in exactly one reset branch and once in its else branch.
    if len(found) != 1:
        raise SystemExit(f"{args.source}: {args.register} is reset in {len(found)} blocks, expected one")
    start, end, indent, clock, reset, assigned = found[0]
    if len(assigned) != 2:
        raise SystemExit(f"{args.source}: {args.register} is assigned {len(assigned)} times in its block, expected two")
    first, second = assigned
    if lines[first].index(args.register) != lines[second].index(args.register):
        raise SystemExit(f"{args.source}: the next value of {args.register} is not at the top of the else branch")
    reset_value = lines[first].split("<=", 1)[1].strip().rstrip(";")
    next_value = lines[second].split("<=", 1)[1].strip().rstrip(";")

    step = "  "
    lost = [
        f"{indent}always_ff @(posedge {clock}) begin",
        f"{indent}{step}{args.register} <= {next_value};",
        f"{indent}end",
    ]
    kept = [
        f"{indent}always_ff @(posedge {clock} or negedge {reset}) begin",
        f"{indent}{step}if (!{reset}) begin",
        f"{indent}{step}{step}{args.register} <= {reset_value};",
        f"{indent}{step}end else begin",
        f"{indent}{step}{step}{args.register} <= {next_value};",
        f"{indent}{step}end",
        f"{indent}end",
    ]
    if args.where:
        added = [f"{indent}if ({args.where}) begin : g_lost_reset"]
        added += [step + line for line in lost]
        added += [f"{indent}end else begin : g_kept_reset"]
        added += [step + line for line in kept]
        added += [f"{indent}end"]
    else:
        added = lost
    label = f"{indent}// MUTANT: {args.register} without its reset" + (f" where {args.where}" if args.where else "")

    text = lines[:first] + lines[first + 1:second] + lines[second + 1:end + 1] + ["", label] + added + lines[end + 1:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"{args.output}: {args.register} loses its reset" + (f" where {args.where}" if args.where else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
