#!/usr/bin/env python3
"""Worst setup slack by unit and by register stage, from an endpoint summary of the timer."""
import argparse
import collections
import re
import sys

LINE = re.compile(r"^(\S+) \((\S+)\) (\S+) \((\S+)\)\s+(-?[0-9.]+)$")
PORT = re.compile(r"^(\S+) \((input|output)\)?")

UNITS = [
    ("u_colscale.pivot.", "pivot unit"),
    ("u_colscale.", "column scaler"),
    ("g_lane[", "lanes"),
    ("u_bank_xbar.", "crossbar"),
    ("g_bank[", "SRAMs"),
    ("u_seq.", "sequencer"),
    ("u_stream_in.", "input stream"),
    ("u_stream_out.", "output stream"),
    ("u_passthru.", "pass-through"),
    ("u_regs.", "register port"),
]


def register(pin):
    """Register or port name without bit index, cell suffix or pin."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"g_lane\[\d+\]", "g_lane[*]", name)
    name = re.sub(r"g_bank\[\d+\]", "g_bank[*]", name)
    return name


def unit(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    if "/" not in name and "." not in name:
        return "ports"
    return "top"


def parse(path):
    paths = []
    for line in open(path):
        line = line.rstrip()
        if not line or line.startswith(("Startpoint", "---", "[")):
            continue
        fields = line.split()
        slack = fields[-1]
        try:
            slack = float(slack)
        except ValueError:
            raise SystemExit(f"unparsed line: {line}")
        # start (cell) end (cell) slack; a port has (input) or (output) as its cell
        match = re.match(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+\S+$", line)
        if not match:
            raise SystemExit(f"unparsed line: {line}")
        paths.append((match.group(1), match.group(3), slack))
    if not paths:
        raise SystemExit("no paths")
    return paths


def stages(path, period):
    """Launch, clock to output, logic, capture, setup, slack, cells and overhead of each path in stages.rpt."""
    blocks = open(path).read().split("STAGE ")[1:]
    if not blocks:
        raise SystemExit(f"no stages in {path}")
    print(f"{'stage':70s} {'launch':>6s} {'clk-q':>5s} {'logic':>6s} {'capture':>7s} {'setup':>5s} "
          f"{'slack':>6s} {'cells':>5s} {'overhead':>8s}")
    for block in blocks:
        lines = block.split("\n")
        name = lines[0].replace("\\", "")
        network = [line for line in lines if "clock network delay" in line]
        if len(network) < 2:
            raise SystemExit(f"no path for {name}")
        launch = float(network[0].split()[0])
        capture = float(network[1].split()[0])
        pessimism = setup = slack = arrival = output_time = output_delay = None
        cells = 0
        inside = False
        for line in lines:
            fields = line.split()
            if output_time is None and re.search(r"/QN? \(", line):
                output_delay, output_time = float(fields[0]), float(fields[1])
                inside = True
                continue
            if inside and ("/D (" in line or "/SE (" in line):
                inside = False
            if inside and re.search(r" [\^v] ", line):
                cells += 1
            if "data arrival time" in line and arrival is None:
                arrival = float(fields[0])
            if "clock reconvergence pessimism" in line:
                pessimism = float(fields[0])
            if "library setup time" in line:
                setup = -float(fields[0])
            if "slack (" in line:
                slack = float(fields[0])
        if None in (output_time, arrival, setup, slack):
            raise SystemExit(f"unparsed path for {name}")
        logic = arrival - output_time
        print(f"{name:70s} {launch:6.1f} {output_delay:5.1f} {logic:6.1f} {capture + (pessimism or 0):7.1f} "
              f"{setup:5.1f} {slack:6.1f} {cells:5d} {period - logic - slack:8.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--rows", type=int, default=40)
    parser.add_argument("--stages", help="stages.rpt of stage_timing.tcl, split into its parts")
    parser.add_argument("--period", type=float, default=833.0, help="clock period in ps, for the overhead")
    args = parser.parse_args()
    if args.stages:
        stages(args.stages, args.period)
        return
    paths = parse(args.endpoints)

    by_unit = collections.defaultdict(lambda: [0, 0, 1e9])
    by_stage = collections.defaultdict(lambda: [0, 0, 1e9])
    for start, end, slack in paths:
        for table, key in ((by_unit, unit(register(end))), (by_stage, (register(start), register(end)))):
            entry = table[key]
            entry[0] += 1
            entry[1] += slack < 0
            entry[2] = min(entry[2], slack)

    failing = sum(1 for path in paths if path[2] < 0)
    print(f"endpoints {len(paths)}, failing {failing}, worst {min(p[2] for p in paths):.1f} ps")
    print()
    print(f"{'unit of the endpoint':24s} {'endpoints':>9s} {'failing':>8s} {'worst ps':>9s}")
    for key, (count, fails, worst) in sorted(by_unit.items(), key=lambda item: item[1][2]):
        print(f"{key:24s} {count:9d} {fails:8d} {worst:9.1f}")
    print()
    print(f"{'worst ps':>9s} {'failing':>8s} {'endpoints':>9s}  start -> end")
    rows = sorted(by_stage.items(), key=lambda item: item[1][2])[: args.rows]
    for (start, end), (count, fails, worst) in rows:
        print(f"{worst:9.1f} {fails:8d} {count:9d}  {start} -> {end}")


if __name__ == "__main__":
    sys.exit(main())
