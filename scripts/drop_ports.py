#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="turn output ports of a netlist's top module into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-instances", metavar="PATTERN",
                        help="also remove the top module's cell instances whose names match")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"{args.netlist}: no module {args.top}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(2).split(",")]
    for port in args.ports:
        if port not in names:
            raise SystemExit(f"{args.netlist}: {args.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"\boutput\b(\s*(wire\s*)?(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        if not declaration.search(body):
            raise SystemExit(f"{args.netlist}: {port} is not declared as an output")
        body = declaration.sub(lambda match: "wire" + match.group(1).replace("wire", "") + port + ";", body, count=1)

    if args.drop_instances:
        statement = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((?:[^;]|\n)*?\);[ \t]*\n", re.M)
        dropped = []

        # A dropped scan flop's output is joined to its scan input, so the chain stays whole and no
        # net is left without a driver.
        def drop(match):
            if fnmatch.fnmatchcase(match.group(2).lstrip("\\"), args.drop_instances) and match.group(1) not in ("input", "output", "wire", "assign"):
                dropped.append(match.group(2))
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(0)))
                if pins.get("Q") and pins.get("SCD"):
                    return f" assign {pins['Q']} = {pins['SCD']} ;\n"
                return ""
            return match.group(0)

        body = statement.sub(drop, body)
        if not dropped:
            raise SystemExit(f"{args.netlist}: no instance matches {args.drop_instances}")
        print(f"drop ports: {len(dropped)} instances matching {args.drop_instances} removed")

    ports = ",\n  ".join(names)
    text = text[: header.start(2)] + ports + text[header.end(2): header.end()] + body + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
