import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import cell_models

ROOT = cell_models.ROOT
SIMULATE = os.environ.get("SIM_RUN") or str(ROOT / "tools/simulate.sh")
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
CHAINS = 16
TIME_LIMIT = 120                    # seconds
VICTIM = 5                          # chain broken by the self test
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
RESULT_LINE = re.compile(r"^(PASS|FAIL) chain (\d+) ")
CLOSING_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class CheckError(Exception):
    pass


# CHAIN REPORT
def read_chains(report):
    chains = {}
    for line in Path(report).read_text().splitlines():
        if not line.startswith("chain"):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise CheckError(f"{report}: cannot read '{line}'")
        index, clock, length, first, last = match.groups()
        if clock not in ("clk", "cfg_clk"):
            raise CheckError(f"{report}: chain {index} is on {clock}, not clk or cfg_clk")
        chains[int(index)] = {"clock": clock, "length": int(length), "first": first, "last": last}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{report}: chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def count_scan_flops(netlist, chains):
    flops = len(re.findall(r"^\s*SDF\w+\s", Path(netlist).read_text(), flags=re.M))
    on_chains = sum(chain["length"] for chain in chains.values())
    if flops != on_chains:
        raise CheckError(f"{netlist} has {flops} scan flops, the chains hold {on_chains}")
    return flops


def plusargs(chains):
    mask = sum(1 << index for index, chain in chains.items() if chain["clock"] == "cfg_clk")
    return [f"+length{index}={chain['length']}" for index, chain in sorted(chains.items())] + [f"+cfg_chains={mask:x}"]


# SIMULATION
def simulate(netlist, chains, folder):
    folder.mkdir(parents=True, exist_ok=True)
    models = cell_models.prepare(folder.parent / "cells")
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in models + [Path(netlist).resolve(), BENCH]))
    log = folder / "sim.log"
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run([SIMULATE, "scan_shift_tb", str(file_list)] + plusargs(chains), cwd=ROOT,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation took more than {TIME_LIMIT} s (see {log})")
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    results = [line for line in lines if RESULT_LINE.match(line)]
    closing = [CLOSING_LINE.match(line) for line in lines if CLOSING_LINE.match(line)]
    if not closing:
        tail = "\n".join(lines[-10:])
        raise CheckError(f"the simulation ended without a result, exit {status} (see {log}):\n{tail}")
    passed, failed = int(closing[-1].group(1)), int(closing[-1].group(2))
    if passed + failed != CHAINS or len(results) != CHAINS:
        raise CheckError(f"the bench reported {len(results)} chains and counted {passed + failed}, not {CHAINS}")
    return status, results, passed, failed, seconds


# BROKEN COPY
# The last flop of the victim chain takes its scan input from the net before the flop ahead of it,
# so the chain is one flop short and its output has the other polarity.
def verilog_name(report_name):
    name = report_name.replace("\\[", "[").replace("\\]", "]")
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name}"


def bypass_last_flop(netlist, chain, copy):
    text = Path(netlist).read_text()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match)
        for pin in ("QN", "Q", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name

    last = verilog_name(chain["last"])
    if last not in instances or "SI" not in instances[last][1]:
        raise CheckError(f"{netlist}: no scan flop {last}")
    net = instances[last][1]["SI"]
    ahead = None
    for _ in range(64):
        if net not in drivers:
            raise CheckError(f"{netlist}: nothing drives {net} on the scan path into {last}")
        cell, pins, _ = instances[drivers[net]]
        if "SI" in pins:
            ahead = drivers[net]
            break
        if not re.match(r"(BUF|INV|HB)", cell):
            raise CheckError(f"{netlist}: {cell} {drivers[net]} sits on the scan path into {last}")
        net = pins["A"]
    if ahead is None:
        raise CheckError(f"{netlist}: no flop found ahead of {last}")

    match = instances[last][2]
    statement, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".SI({instances[ahead][1]['SI']} )",
                               match.group(0))
    if count != 1:
        raise CheckError(f"{netlist}: {last} has {count} scan inputs")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:match.start()] + statement + text[match.end():])
    return last, ahead


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", default=str(ROOT / "build/pue/scan_chains.rpt"),
                        help="chain report of the stitching")
    parser.add_argument("--build", default=str(ROOT / "build/dft/scan"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()

    try:
        if not Path(arguments.netlist).is_file():
            raise CheckError(f"no netlist at {arguments.netlist}")
        chains = read_chains(arguments.chains)
        flops = count_scan_flops(arguments.netlist, chains)
        print(f"{flops} scan flops in {arguments.netlist}, all on the {CHAINS} chains of {arguments.chains}")
        if not arguments.self_test:
            status, results, passed, failed, seconds = simulate(arguments.netlist, chains, build / "netlist")
            print("\n".join(results))
            print(f"simulation of {arguments.netlist}: {seconds:.1f} s, exit {status}")
            print(f"{passed} passed, {failed} failed")
            return 0 if failed == 0 and status == 0 else 1

        copy = build / "self_test" / "broken.v"
        last, ahead = bypass_last_flop(arguments.netlist, chains[VICTIM], copy)
        print(f"broken copy: chain {VICTIM} skips {ahead.strip()}, the flop ahead of its last one {last.strip()}")
        status, results, passed, failed, seconds = simulate(copy, chains, build / "self_test")
        print("\n".join(f"broken copy: {line}" for line in results))
        print(f"broken copy: {passed} passed, {failed} failed, exit {status}, {seconds:.1f} s")
        victim_line = next(line for line in results if RESULT_LINE.match(line).group(2) == str(VICTIM))
        expected = f"comes out after {chains[VICTIM]['length'] - 1} shifts"
        if status != 0 and failed == 1 and victim_line.startswith("FAIL") and expected in victim_line:
            print("self test PASS: the check fails on the chain that is one flop short")
            return 0
        print("self test FAIL: the check did not find the chain that is one flop short")
        return 1
    except (CheckError, cell_models.ModelError, OSError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
