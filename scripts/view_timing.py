#!/usr/bin/env python3
"""Block timing views against flat timing of the block's netlist and parasitics."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
LIBRARY_VARIABLES = {"slow": "LIB_FILES", "typical": "LIB_FILES_TYPICAL", "fast": "LIB_FILES_FAST"}
GROUPS = [
    ("streams and reset", re.compile(r"^(s_axis_|m_axis_|rst_n$)")),
    ("pass-through", re.compile(r"^pt_")),
    ("register port and status", re.compile(r"^(cfg_|status_)")),
    ("scan", re.compile(r"^scan_")),
]


def fail(message):
    print(f"view_timing: FAIL: {message}")
    sys.exit(1)


def write_wrapper(netlist, wrapper):
    # A top with one instance of the view, its ports wired straight to the block's.
    text = netlist.read_text()
    header_end = text.index(");")
    body = text[header_end:header_end + 400000]
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", body, re.M)
    if not declarations:
        fail(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = ["module pue_top (" + ", ".join(names) + ");"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("  pue u_pue (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    wrapper.write_text("\n".join(lines) + "\n")
    return len(names)


def run_session(side, corner, view_corner, views, out_dir, wrapper, sdc):
    libraries = os.environ.get(LIBRARY_VARIABLES[corner], "").split()
    if not libraries:
        fail(f"{LIBRARY_VARIABLES[corner]} is not set")
    table = out_dir / f"{side}_{corner}.tsv"
    log = out_dir / f"{side}_{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "LIBRARIES": " ".join(libraries),
        "VIEW_SIDE": side,
        "VIEW_LIBERTY": str(views / f"pue_{view_corner}.lib"),
        "VIEW_WRAPPER": str(wrapper),
        "VIEW_NETLIST": str(views / "pue.v"),
        "VIEW_SPEF": str(views / f"pue_{corner}.spef"),
        "VIEW_SDC": str(sdc),
        "VIEW_OUT": str(table),
    })
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "view_timing.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text()
    if result.returncode != 0 or "view_timing: done" not in text or re.search(r"^Error", text, re.M):
        fail(f"the {side} session at {corner} did not finish; see {log}")
    return read_table(table)


def read_table(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"unparsed line in {path}: {line!r}")
        kind, check, name, slack = fields
        slacks[(kind, check, name.replace("u_pue/", ""))] = float(slack)
    return slacks


def group_of(name):
    for label, pattern in GROUPS:
        if pattern.search(name):
            return label
    return "other"


def compare(corner, view, flat, tolerance):
    if set(view) != set(flat):
        missing = sorted(set(view) ^ set(flat))[:5]
        fail(f"at {corner} the view and the netlist time different ports, for example {missing}")
    if not view:
        fail(f"no port was timed at {corner}")
    rows = {}
    optimistic = []
    for key in view:
        kind, check, name = key
        difference = view[key] - flat[key]
        label = (group_of(name), kind, "setup" if check == "max" else "hold")
        worst = rows.setdefault(label, [0, None, None])
        worst[0] += 1
        if worst[1] is None or difference < worst[1][0]:
            worst[1] = (difference, name)
        if worst[2] is None or difference > worst[2][0]:
            worst[2] = (difference, name)
        if difference > tolerance:
            optimistic.append((difference, kind, check, name))
    print(f"\n{corner}: view slack minus netlist slack (ps); above +{tolerance} the view is optimistic")
    print(f"  {'ports':<26}{'side':<5}{'check':<7}{'count':>6}  {'lowest':>9}  {'highest':>9}  at highest")
    for (group, kind, check), (count, low, high) in sorted(rows.items()):
        print(f"  {group:<26}{kind:<5}{check:<7}{count:>6}  {low[0]:>+9.1f}  {high[0]:>+9.1f}  {high[1]}")
    for difference, kind, check, name in sorted(optimistic, reverse=True):
        print(f"  optimistic: {name} {'setup' if check == 'max' else 'hold'} {difference:+.1f} ps")
    return optimistic


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path, help="build folder that holds views/")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--view-corner", help="read this corner's view at every corner (a bad input, for the self-test)")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps by which a view may be optimistic")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    views = arguments.build / "views"
    corners = arguments.corners.split(",")
    for corner in corners:
        if corner not in LIBRARY_VARIABLES:
            fail(f"unknown corner {corner}")
        view_corner = arguments.view_corner or corner
        for path in [views / "pue.v", views / f"pue_{corner}.spef", views / f"pue_{view_corner}.lib"]:
            if not path.is_file():
                fail(f"missing {path}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    wrapper = arguments.out / "pue_top.v"
    ports = write_wrapper(views / "pue.v", wrapper)
    print(f"view_timing: {ports} ports, views of {views}")

    jobs = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for corner in corners:
            view_corner = arguments.view_corner or corner
            for side in ("view", "netlist"):
                jobs.append(((side, corner), pool.submit(run_session, side, corner, view_corner, views,
                                                          arguments.out, wrapper, HERE / "view_timing.sdc")))
    tables = {key: job.result() for key, job in jobs}

    optimistic = 0
    for corner in corners:
        optimistic += len(compare(corner, tables[("view", corner)], tables[("netlist", corner)], arguments.tolerance))
    if optimistic:
        fail(f"{optimistic} port checks are optimistic in the views by more than {arguments.tolerance} ps")
    print("view_timing: PASS: no view is optimistic against the netlist")


if __name__ == "__main__":
    main()
