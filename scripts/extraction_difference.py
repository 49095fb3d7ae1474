#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path

HOLD_SCENES = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
SLEW_SCENES = ["func_slow", "shift_slow"]
SIGNOFF_FOLDERS = {"func_slow": "func/SS", "func_fast": "func/FF", "shift_slow": "shift/SS", "shift_fast": "shift/FF"}
COMPARED = 200
THRESHOLDS_PS = [1.0, 2.0, 5.0]
NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "database": re.compile(r"database (\S+)$"),
    "spef": re.compile(r"spef (\S+) (\S+)$"),
    "hold": re.compile(rf"hold (\S+) (\S+) (\S+) {NUMBER}$"),
    "slew": re.compile(rf"slew (\S+) (\S+) {NUMBER} {NUMBER} {NUMBER}$"),
    "end": re.compile(r"end$"),
}


class InputError(Exception):
    pass


# TIMING REPORTS
# Hold slack by endpoint, and slew and limit by pin, all in ps.
def read_report(path):
    hold = {scene: {} for scene in HOLD_SCENES}
    slew = {scene: {} for scene in SLEW_SCENES}
    spef = {}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        match = LINES[kind].match(line) if kind in LINES else None
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {line!r}")
        if ended:
            raise InputError(f"{path}:{number}: a line after the end")
        if kind == "end":
            ended = True
        elif kind == "spef":
            spef[match[1]] = match[2]
        elif kind == "hold":
            if match[1] not in hold:
                raise InputError(f"{path}:{number}: unknown scene {match[1]}")
            slack = float(match[4])
            hold[match[1]][match[3]] = min(slack, hold[match[1]].get(match[3], slack))
        elif kind == "slew":
            if match[1] not in slew:
                raise InputError(f"{path}:{number}: slew in {match[1]}, which is not an SS scene")
            slew[match[1]][match[2]] = (float(match[3]), float(match[4]))
    if not ended:
        raise InputError(f"{path}: the report stops before its end line")
    for scene in HOLD_SCENES:
        if scene not in spef:
            raise InputError(f"{path}: no SPEF named for scene {scene}")
        if not hold[scene]:
            raise InputError(f"{path}: no hold endpoint in scene {scene}")
    for scene in SLEW_SCENES:
        if not slew[scene]:
            raise InputError(f"{path}: no slew pin in scene {scene}")
    return hold, slew


# Sign-off's own reports are in ns. Each hold path gives its endpoint pin, its slack and whether it starts at
# an input port.
def read_signoff_hold(path):
    blocks = Path(path).read_text().split("Startpoint:")[1:]
    if not blocks:
        raise InputError(f"{path}: no path")
    paths = []
    for block in blocks:
        pin = re.search(r"[\^v] (\S+) \([^)]*\)\n\s+-?[\d.]+\s+data arrival time", block)
        slack = re.search(rf"{NUMBER}\s+slack \((?:MET|VIOLATED)\)", block)
        if not pin or not slack:
            raise InputError(f"{path}: a path without endpoint pin or slack")
        paths.append((pin[1], 1000.0 * float(slack[1]), "(input port" in block.split("\n", 1)[0]))
    return paths


def read_signoff_slew(path):
    rows = re.findall(rf"^(\S+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER} \((?:MET|VIOLATED)\)$", Path(path).read_text(), re.M)
    if not rows:
        raise InputError(f"{path}: no slew row")
    return [(pin, 1000.0 * float(slew)) for pin, _, slew, _ in rows]


# DIFFERENCES
def summary(values):
    return f"min {min(values):+.2f}  median {statistics.median(values):+.2f}  max {max(values):+.2f}"


def over(values):
    return "  ".join(f">{threshold:g} ps: {sum(value > threshold for value in values)}" for threshold in THRESHOLDS_PS)


# The pins compared are the worst of either source, and each of them must be in both reports.
def compared_pins(flow, signoff, badness, scene):
    pins = set()
    for listed in (flow, signoff):
        pins |= set(sorted(listed, key=lambda pin: badness(listed[pin]), reverse=True)[:COMPARED])
    for side, listed in (("flow", flow), ("sign-off", signoff)):
        missing = sorted(pins - set(listed))
        if missing:
            raise InputError(f"{len(missing)} of the worst pins of scene {scene} are not in the {side} report, "
                             f"first {missing[0]}")
    return pins


def hold_difference(flow, signoff):
    print(f"HOLD: flow slack minus sign-off slack (ps), worst {COMPARED} endpoints of either source")
    for scene in HOLD_SCENES:
        pins = compared_pins(flow[scene], signoff[scene], lambda slack: -slack, scene)
        differences = {pin: flow[scene][pin] - signoff[scene][pin] for pin in pins}
        values = list(differences.values())
        print(f"{scene}: {len(pins)} endpoints, {summary(values)}")
        print(f"  sign-off worse by {over(values)}")
        print("  worst 10: difference, endpoint, flow slack, sign-off slack")
        for pin in sorted(pins, key=lambda pin: (-differences[pin], pin))[:10]:
            print(f"  {differences[pin]:+6.2f}  {pin}  {flow[scene][pin]:.2f}  {signoff[scene][pin]:.2f}")


def slew_difference(flow, signoff):
    print(f"SLEW: sign-off slew minus flow slew at SS, worst {COMPARED} pins of either source")
    for scene in SLEW_SCENES:
        pins = compared_pins(flow[scene], signoff[scene], lambda row: row[0] / row[1], scene)
        differences = {pin: signoff[scene][pin][0] - flow[scene][pin][0] for pin in pins}
        percents = [100.0 * differences[pin] / flow[scene][pin][1] for pin in pins]
        values = list(differences.values())
        print(f"{scene}: {len(pins)} pins, in ps {summary(values)}")
        print(f"  in percent of the limit {summary(percents)}")
        print(f"  sign-off higher by {over(values)}")
        print("  worst 10: difference in ps and in percent of the limit, pin, flow slew, sign-off slew, limit")
        for pin in sorted(pins, key=lambda pin: (-differences[pin], pin))[:10]:
            flow_slew, limit = flow[scene][pin]
            print(f"  {differences[pin]:+6.2f} {100.0 * differences[pin] / limit:+6.2f}%  {pin}  {flow_slew:.2f}  "
                  f"{signoff[scene][pin][0]:.2f}  {limit:.0f}")


# SIGN-OFF REPORTS
# Every path and row of sign-off's own reports against the same pin on sign-off's extraction and on the flow's.
def signoff_agreement(folder, flow_hold, flow_slew, signoff_hold, signoff_slew):
    print("SIGN-OFF: its own reports against both sources (ps): start, pin, sign-off report, sign-off extraction, "
          "flow extraction")
    deviations = {"register": [], "port": [], "slew": []}
    for scene in HOLD_SCENES:
        paths = read_signoff_hold(Path(folder) / SIGNOFF_FOLDERS[scene] / "hold.rpt")
        for pin, slack, from_port in paths:
            if pin not in signoff_hold[scene] or pin not in flow_hold[scene]:
                raise InputError(f"{pin} of sign-off's hold report of {scene} is missing from a timing report")
            start = "port" if from_port else "register"
            deviations[start].append(signoff_hold[scene][pin] - slack)
            print(f"  hold {scene:<10} {start:<8} {pin}  {slack:.1f}  {signoff_hold[scene][pin]:.2f}  "
                  f"{flow_hold[scene][pin]:.2f}")
        print(f"  hold {scene:<10} worst    {min(slack for _, slack, _ in paths):.1f}  "
              f"{min(signoff_hold[scene].values()):.2f}  {min(flow_hold[scene].values()):.2f}")
    for scene in SLEW_SCENES:
        for pin, slew in read_signoff_slew(Path(folder) / SIGNOFF_FOLDERS[scene] / "max_slew.rpt"):
            if pin not in signoff_slew[scene] or pin not in flow_slew[scene]:
                raise InputError(f"{pin} of sign-off's slew report of {scene} is missing from a timing report")
            deviations["slew"].append(signoff_slew[scene][pin][0] - slew)
            print(f"  slew {scene:<10} pin      {pin}  {slew:.2f}  {signoff_slew[scene][pin][0]:.2f}  "
                  f"{flow_slew[scene][pin][0]:.2f}")
    print("sign-off extraction minus sign-off's reports (ps):")
    for kind, values in deviations.items():
        label = {"register": "hold from registers", "port": "hold from input ports", "slew": "slew"}[kind]
        if values:
            print(f"  {label}: {len(values)} values, min {min(values):+.2f}  max {max(values):+.2f}")


def main():
    parser = argparse.ArgumentParser(description="Hold and slew on the flow's extraction against sign-off's.")
    parser.add_argument("flow", help="timing report on the flow's own SPEF")
    parser.add_argument("signoff", help="timing report on sign-off's SPEF")
    parser.add_argument("--signoff-timing", help="sign-off's timing folder, whose reports are compared too")
    arguments = parser.parse_args()
    try:
        flow_hold, flow_slew = read_report(arguments.flow)
        signoff_hold, signoff_slew = read_report(arguments.signoff)
        hold_difference(flow_hold, signoff_hold)
        slew_difference(flow_slew, signoff_slew)
        if arguments.signoff_timing:
            signoff_agreement(arguments.signoff_timing, flow_hold, flow_slew, signoff_hold, signoff_slew)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("extraction difference: FAIL (input could not be read)")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
