import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
import cell_models

ROOT = cell_models.ROOT
SIMULATE = os.environ.get("ACTIVITY_RUN") or str(ROOT / "tools/activity.sh")
BENCH = ROOT / "tb/pue_tb.sv"
TEST = "workload"
TICKS_PER_NS = 1000                 # the bench's time precision is 1 ps
TIME_LIMIT = 900                    # seconds, each run
FIGURE_LINE = re.compile(r"^FIGURE (workload_start_ns|workload_end_ns) (\d+(?:\.\d*)?)\s*$")
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")

class CheckError(Exception):
    pass


# BENCH
def bench_names(bench):
    text = Path(bench).read_text()
    top = re.search(r"^module (\w+)", text, flags=re.M)
    dut = re.search(r"^\s*pue\s+(\w+)\s*\(", text, flags=re.M)
    if not top or not dut:
        raise CheckError(f"{bench}: no top module or no instance of pue")
    return top.group(1), dut.group(1)


# SIMULATION
# The simulator's flops start at 0 here, where sign-off's activity run starts from random two-state values;
# only the cycles before the window can tell the two apart.
def simulate(top, file_list, window, log):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run([SIMULATE, top, str(file_list)] + window + [f"+test={TEST}"],
                                    cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation took more than {TIME_LIMIT} s (see {log})")
    return status, log.read_text(errors="replace").splitlines(), time.monotonic() - start


def read_window(lines, log):
    figures = {}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in ("workload_start_ns", "workload_end_ns") if name not in figures]
    if missing:
        raise CheckError(f"the bench printed no {' and no '.join(missing)} (see {log})")
    start, end = figures["workload_start_ns"], figures["workload_end_ns"]
    if not 0 < start < end:
        raise CheckError(f"the workload window {start} to {end} ns is empty (see {log})")
    return start, end


# ACTIVITY FILE
def check_activity(path, top, dut, ticks):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"the simulator wrote no activity to {path}")
    scope = []
    nets = 0
    unknown = 0
    header = {}
    with open(path) as activity:
        for line in activity:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                scope.append(line.split()[1])
            elif line == "(NET":
                scope.append("NET")
            elif line == ")":
                if scope:
                    scope.pop()
            elif scope == [top, dut, "NET"]:
                match = NET_LINE.match(line)
                if not match:
                    raise CheckError(f"{path}: cannot read '{line}'")
                nets += 1
                unknown += int(match.group(4)) > 0
            elif re.match(r"^\((TIMESCALE|DURATION) ", line):
                key, value = line.strip("()").split(None, 1)
                header[key] = value
    if header.get("TIMESCALE") != "1 ps":
        raise CheckError(f"{path}: time scale {header.get('TIMESCALE')}, not 1 ps")
    if header.get("DURATION") != str(ticks):
        raise CheckError(f"{path}: the activity lasts {header.get('DURATION')} ps, the window {ticks} ps")
    if nets == 0:
        raise CheckError(f"{path}: no nets in the scope of {dut}")
    return nets, unknown


# MEASUREMENT
# The bench reports the window only at the end of the run, so a first run checks the bench and finds the
# window, and a second, the same up to there, counts the activity from its start and stops at its end.
def measure(netlist, bench, folder):
    folder.mkdir(parents=True, exist_ok=True)
    top, dut = bench_names(bench)
    models = cell_models.prepare(folder / "cells")
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in models + [Path(netlist).resolve(), Path(bench).resolve()]))

    log = folder / "workload.log"
    status, workload_lines, seconds = simulate(top, file_list, ["-"] * 4, log)
    verdicts = [line for line in workload_lines if line.startswith("BENCH ")]
    if status != 0 or verdicts[-1:] != ["BENCH PASS"]:
        verdict = verdicts[-1] if verdicts else "no verdict"
        raise CheckError(f"the workload run ended with '{verdict}', exit {status} (see {log})")
    start, end = read_window(workload_lines, log)
    print(f"workload run: BENCH PASS, window {start} to {end} ns, {seconds:.1f} s")

    activity = folder / "activity.saif"
    activity.unlink(missing_ok=True)
    log = folder / "activity.log"
    first, last = round(start * TICKS_PER_NS), round(end * TICKS_PER_NS)
    window = [str(activity), f"{top}.{dut}", str(first), str(last)]
    status, lines, seconds = simulate(top, file_list, window, log)
    if lines != workload_lines[:len(lines)]:
        raise CheckError(f"the activity run's output departs from the workload run's (see {log})")
    nets, unknown = check_activity(activity, top, dut, last - first)
    print(f"activity run: stopped by its time limit at {end} ns, exit {status}, {seconds:.1f} s")
    print(f"activity of {top}.{dut} from {start} to {end} ns ({end - start:.1f} ns): {activity}")
    print(f"{nets} nets, {unknown} of them unknown for part of the window")
    return activity


# BROKEN INPUTS
# A copy of the netlist in which nothing hangs on the clock port, and a copy of the bench that does not
# report the window.
def cut_clock(netlist, copy):
    text, count = re.subn(r"\.(\w+)\(clk\)", r".\1(1'b0)", Path(netlist).read_text())
    if count == 0:
        raise CheckError(f"{netlist}: no pin on the net clk")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return count


def drop_window(bench, copy):
    text, count = re.subn(r"^.*\"FIGURE workload_(start|end)_ns .*$\n", "", Path(bench).read_text(), flags=re.M)
    if count != 2:
        raise CheckError(f"{bench}: {count} lines print the window, not 2")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)


def self_test(netlist, build):
    clock_copy = build / "no_clock" / "netlist.v"
    pins = cut_clock(netlist, clock_copy)
    bench_copy = build / "no_window" / "pue_tb.sv"
    drop_window(BENCH, bench_copy)
    empty = build / "empty.saif"
    empty.write_text("")
    cases = [
        (f"netlist with nothing on the clock port ({pins} pins tied to 0)",
         lambda: measure(clock_copy, BENCH, build / "no_clock"), "ended with 'BENCH FAIL"),
        ("bench without the window figures",
         lambda: measure(netlist, bench_copy, build / "no_window"), "printed no workload_start_ns"),
        ("empty activity file", lambda: check_activity(empty, "pue_tb", "dut", 1), "wrote no activity"),
    ]
    passed = 0
    for label, action, expected in cases:
        try:
            action()
            print(f"{label}: the check passed")
        except CheckError as error:
            print(f"{label}: {error}")
            if expected in str(error):
                passed += 1
            else:
                print(f"{label}: the check failed for another reason than expected ({expected})")
    if passed == len(cases):
        print(f"self test PASS: the check fails on all {len(cases)} broken inputs")
        return 0
    print("self test FAIL")
    return 1


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--build", default=str(ROOT / "build/power"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()

    try:
        if not Path(arguments.netlist).is_file():
            raise CheckError(f"no netlist at {arguments.netlist}")
        if arguments.self_test:
            return self_test(arguments.netlist, build / "self_test")
        measure(arguments.netlist, BENCH, build)
        return 0
    except (CheckError, cell_models.ModelError, OSError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
