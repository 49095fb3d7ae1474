#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHANGE = re.compile(r"^(added|removed|resized|moved)\s+(\S+)\s+(.*)$")
FLOP = re.compile(r"^(SDF|DFF)")

HEADER = """# Written by eco/frozen_except.py from the ECO's change list (build/pue_eco/eco_changes.rpt); run
# 'make eco-frozen' to write it again. Sign-off compares the ECO's final layout with release 1.0's.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="change list of the ECO's layout stage")
    parser.add_argument("output")
    arguments = parser.parse_args()

    groups = {"removed": [], "flops": [], "resized": [], "moved": []}
    summary = None
    for line in Path(arguments.changes).read_text().splitlines():
        if line.startswith("rerouted "):
            continue
        if line.startswith("summary: "):
            summary = line
            continue
        match = CHANGE.match(line)
        if not match:
            print(f"FAIL: cannot read '{line}' in {arguments.changes}", file=sys.stderr)
            return 1
        kind, name, master = match.groups()
        if kind == "added":
            if FLOP.match(master):
                groups["flops"].append(name)
        else:
            groups[kind].append(name)
    if summary is None:
        print(f"FAIL: {arguments.changes} has no summary line", file=sys.stderr)
        return 1

    reasons = {
        "removed": "gates of the changed registers' old cones that the patch leaves without loads",
        "flops": "flops that the patch adds: new clock tree sinks",
        "resized": "start cells that the ECO's repair resized",
        "moved": "start cells that the ECO's repair or legalization moved",
    }
    lines = [HEADER, "[frozen]", 'start = "build/pue/final.def"',
             'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
             'reason = "Release 1.1 is an ECO on release 1.0\'s final layout. The start cells that differ are listed '
             'under except, by kind, in the comments there."',
             "except = ["]
    for kind, names in groups.items():
        if names:
            lines.append(f"  # {len(names)} {reasons[kind]}")
            lines.extend(f'  "{name}",' for name in sorted(names))
    lines.append("]")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{arguments.output}: " + ", ".join(f"{len(names)} {kind}" for kind, names in groups.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
