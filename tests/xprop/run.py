import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
import cell_models

ROOT = cell_models.ROOT
SIMULATE = os.environ.get("SIM_RUN") or str(ROOT / "tools/simulate.sh")
BENCH = ROOT / "tests/xprop/xprop_tb.sv"
TIME_LIMIT = 120                    # seconds
RESULT_LINE = re.compile(r"^(PASS|FAIL) ")
CLOSING_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


class CheckError(Exception):
    pass


# SIMULATION
def simulate(label, sources, parameters, folder):
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources + [BENCH]))
    options = [word for name, value in parameters.items() for word in ("-G", f"{name}={value}")]
    log = folder / "sim.log"
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run([SIMULATE, "xprop_tb", str(file_list)] + options, cwd=ROOT, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: the simulation took more than {TIME_LIMIT} s (see {log})")
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    results = [line for line in lines if RESULT_LINE.match(line)]
    closing = [CLOSING_LINE.match(line) for line in lines if CLOSING_LINE.match(line)]
    if not closing:
        tail = "\n".join(lines[-10:])
        raise CheckError(f"{label}: the simulation ended without a result, exit {status} (see {log}):\n{tail}")
    passed, failed = int(closing[-1].group(1)), int(closing[-1].group(2))
    if passed + failed != len(results) or not results:
        raise CheckError(f"{label}: the bench printed {len(results)} results and counted {passed + failed}")
    print("\n".join(f"{label}: {line}" for line in results))
    print(f"{label}: {seconds:.1f} s, exit {status}")
    return status, results, passed, failed


def rtl_sources(rtl_folder):
    files = sorted(Path(rtl_folder).glob("*.sv"))
    if not files:
        raise CheckError(f"no RTL in {rtl_folder}")
    return files + cell_models.PROJECT_MODELS


# BROKEN COPY
# The flop behind m_axis_tvalid keeps its next value in reset, so it stays unknown from power-up.
def remove_valid_reset(copy):
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(ROOT / "rtl", copy)
    path = copy / "pue_stream_out.sv"
    text, count = re.subn(r"^(\s*)slot_valid <= '0;$", r"\1slot_valid <= next_valid;", path.read_text(), flags=re.M)
    if count != 1:
        raise CheckError(f"the reset of slot_valid was not found in {path} ({count} matches)")
    path.write_text(text)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="layout netlist to run as well as the RTL")
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", "4")))
    parser.add_argument("--build", default=str(ROOT / "build/dft/xprop"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()

    try:
        if arguments.self_test:
            copy = build / "self_test" / "rtl"
            remove_valid_reset(copy)
            status, results, passed, failed = simulate("broken copy", rtl_sources(copy), {"LANES": arguments.lanes},
                                                       build / "self_test")
            caught = any(line.startswith("FAIL m_axis_tvalid unknown") for line in results)
            if status != 0 and failed > 0 and caught:
                print("self test PASS: the check fails on the copy whose m_axis_tvalid flop has no reset")
                return 0
            print("self test FAIL: the check passed the copy whose m_axis_tvalid flop has no reset")
            return 1

        runs = [("rtl", rtl_sources(ROOT / "rtl"), {"LANES": arguments.lanes})]
        if arguments.netlist:
            if not Path(arguments.netlist).is_file():
                raise CheckError(f"no netlist at {arguments.netlist}")
            models = cell_models.prepare(build / "cells")
            runs.append(("netlist", models + [Path(arguments.netlist).resolve()],
                         {"LANES": arguments.lanes, "NETLIST": 1}))
        total_passed = 0
        total_failed = 0
        statuses = []
        for label, sources, parameters in runs:
            status, results, passed, failed = simulate(label, sources, parameters, build / label)
            total_passed += passed
            total_failed += failed
            statuses.append(status)
        print(f"{total_passed} passed, {total_failed} failed")
        return 0 if total_failed == 0 and not any(statuses) else 1
    except (CheckError, cell_models.ModelError, OSError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
