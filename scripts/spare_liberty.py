"""Writes a copy of a Liberty file that keeps only the named cells, so that
synthesis maps a patch onto the kinds of cell that the spares offer. The copy
goes to the build folder and is never committed."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--cells", required=True, help="comma-separated cell names")
parser.add_argument("--output", required=True)
args = parser.parse_args()

wanted = set(args.cells.split(","))
text = open(args.lib).read()
start = re.compile(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", re.M)
matches = list(start.finditer(text))
if not matches:
    sys.exit(f"SPARE LIBERTY FAIL: no cells in {args.lib}")


def group_end(position):
    depth = 0
    for index in range(position, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("SPARE LIBERTY FAIL: unbalanced braces")


pieces = [text[:matches[0].start()]]
found = set()
for match in matches:
    if match.group(1) in wanted:
        pieces.append(text[match.start():group_end(match.end() - 1)] + "\n")
        found.add(match.group(1))
pieces.append("}\n")
missing = wanted - found
if missing:
    sys.exit(f"SPARE LIBERTY FAIL: {sorted(missing)} not in {args.lib}")
open(args.output, "w").write("".join(pieces))
print(f"spare Liberty: {len(found)} cells")
