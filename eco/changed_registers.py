"""List the registers whose next state differs between the base and patched netlists."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="report of the equivalence run of the two netlists")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    report = json.load(open(args.report))
    verdict = report["verdict"]
    comparison = report["comparison"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"changed registers: cannot read {args.report}: {error}")

# Only a decided difference names the registers. An equal pair means the patch changes nothing,
# and any other verdict leaves the list unknown.
if verdict != "NOT-EQUIVALENT":
    sys.exit(f"changed registers: the equivalence run ended {verdict}, so no register list is known")
if comparison.get("differences_truncated", True):
    sys.exit("changed registers: the run cut its list of differences short")

registers = set()
for difference in comparison.get("differences", []):
    point = difference.get("golden", "")
    match = re.fullmatch(r"(.+?)\$_\w+:data", point)
    if not match or difference.get("candidate") != point:
        sys.exit(f"changed registers: the difference at {point!r} is not the data input of a register kept by name")
    registers.add(match.group(1))
if not registers or len(registers) != comparison.get("differences_found"):
    sys.exit(f"changed registers: {comparison.get('differences_found')} differences found, {len(registers)} registers read")

with open(args.out, "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(registers)))
print(f"changed registers: {', '.join(sorted(registers))}")
