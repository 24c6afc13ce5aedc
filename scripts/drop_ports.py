#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="turn output ports of a netlist's top module into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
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

    ports = ",\n  ".join(names)
    text = text[: header.start(2)] + ports + text[header.end(2): header.end()] + body + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
