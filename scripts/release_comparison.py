#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import check_slvt  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
STAGE_ROWS = 15
SRAM_MASTERS = ("fakeram",)
POWER_FIGURES = [("Total", "power_mw"), ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
                 ("Leakage", "leakage_power_mw"), ("Clock", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
                 ("Combinational", "combinational_power_mw"), ("Macro", "macro_power_mw")]
FIGURES = (["period_clk_ns", "placed_cells", "cell_area_um2", "utilisation_pct", "registers", "clock_latency_ns",
            "clock_skew_ns", "ir_drop_pct", "ir_drop_mv", "workload_ns", "workload_energy_nj"]
           + [figure for name, figure in POWER_FIGURES]
           + [f"{side}_slack_{mode}_{corner}_ns"
              for side in ("setup", "hold") for mode in MODES for corner in CORNERS])
UNIT_COLUMNS = ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "logic %"]
CLOCK_HEADER = ["corner", "clock", "group", "pins", "earliest", "latest", "mean", "skew", "slew"]


class InputError(Exception):
    pass


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF REPORT
class Report:
    def __init__(self, folder):
        self.path = need_file(Path(folder) / "report.json")
        try:
            self.data = json.loads(self.path.read_text())
        except json.JSONDecodeError as error:
            raise InputError(f"{self.path}: not JSON ({error})") from None
        self.verdict = self.data.get("verdict")
        if not isinstance(self.verdict, str) or not self.verdict:
            raise InputError(f"{self.path}: no verdict, so the run is not finished")
        self.figures = self.data.get("figures")
        if not isinstance(self.figures, dict):
            raise InputError(f"{self.path}: no figures")
        for name in FIGURES:
            self.figure(name)
        for side in ("setup", "hold"):
            for mode in MODES:
                for corner in CORNERS:
                    self.worst_path(side, mode, corner)

    def figure(self, name):
        value = self.figures.get(name)
        if value is None:
            raise InputError(f"{self.path}: no figure {name}")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{self.path}: figure {name} is not a number ({value!r})")
        return float(value)

    def item(self, check, name):
        for entry in self.data.get("checks", {}).get(check, {}).get("items", []):
            if entry.get("name") == name:
                return entry.get("text", "")
        raise InputError(f"{self.path}: check {check} has no item {name}")

    def worst_path(self, side, mode, corner):
        text = self.item("slack", f"{side}/{mode}/{corner}")
        found = re.fullmatch(r"-?[0-9.eE+-]+ ns \([^)]*\), (\S+) to (\S+)", text)
        if not found:
            raise InputError(f"{self.path}: slack item {side}/{mode}/{corner} not understood: {text}")
        return found.group(1), found.group(2)

    def signed_def(self, build):
        inputs = self.data.get("inputs", {})
        suffix = f"{Path(build).name}/final.def"
        names = [name for name in inputs if name == suffix or name.endswith("/" + suffix)]
        if len(names) != 1:
            raise InputError(f"{self.path}: {len(names)} inputs end in {suffix}, not one")
        return inputs[names[0]]


# RELEASE
class Release:
    def __init__(self, label, run, signoff, build, sdc):
        self.label, self.run = label, run
        self.signoff, self.build, self.sdc = Path(signoff), Path(build), need_file(sdc)
        self.report = Report(self.signoff)
        self.def_file = need_file(self.build / "final.def")
        if sha256(self.def_file) != self.report.signed_def(self.build):
            raise InputError(f"{self.def_file} is not the DEF that {self.report.path} signed off")
        self.clock_report = need_file(self.build / "clock.rpt")

    def figure(self, name):
        return self.report.figure(name)


# DEF CELLS
def read_layout(def_file):
    try:
        masters = check_slvt.read_def(def_file)
        counts, left_out = check_slvt.share(masters, ["fakeram*"])
    except check_slvt.InputError as error:
        raise InputError(f"{def_file}: {error}") from None
    total = sum(counts.values())
    if total == 0:
        raise InputError(f"{def_file}: no standard cells")
    macros = set()
    text = def_file.read_text()
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), flags=re.M):
        if master.startswith(SRAM_MASTERS):
            macros.add(name.replace("\\", ""))
    if not macros:
        raise InputError(f"{def_file}: no SRAM macro among the components")
    return {"slvt": counts["SLVT"], "standard": total, "macros": macros}


def touches_sram(pin, macros):
    return "/" in pin and pin.rsplit("/", 1)[0].replace("\\", "") in macros


# CLOCK REPORT OF THE BUILD
def read_clock_report(path):
    lines = path.read_text().splitlines()
    if len(lines) < 3 or lines[1].split()[:len(CLOCK_HEADER)] != CLOCK_HEADER:
        raise InputError(f"{path}: header is not {' '.join(CLOCK_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split()
        if len(fields) < len(CLOCK_HEADER):
            raise InputError(f"{path} line {number} not understood: {line[:80]}")
        try:
            values = [float(value) for value in fields[3:9]]
        except ValueError:
            raise InputError(f"{path} line {number}: a figure is not a number") from None
        rows[tuple(fields[:3])] = dict(zip(CLOCK_HEADER[3:], values))
    return rows


def clock_row(rows, path, key):
    if key not in rows:
        raise InputError(f"{path}: no row for {' '.join(key)}")
    return rows[key]


# POWER BY UNIT
def run_power_breakdown(release, work):
    out = work / f"power_{release.run}.rst"
    command = [sys.executable, str(HERE / "power_breakdown.py"), "--run", str(release.signoff),
               "--def", str(release.def_file), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise InputError(f"power breakdown of {release.run} failed (exit {result.returncode}): {message}")
    return read_unit_table(need_file(out))


def read_unit_table(path):
    lines = path.read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line == "Power by unit" and lines[index + 1].startswith("---"))
        rule = next(index for index in range(start, len(lines)) if lines[index].startswith("="))
    except StopIteration:
        raise InputError(f"{path}: no table under 'Power by unit'") from None
    spans = [match.span() for match in re.finditer(r"=+", lines[rule])]

    def cells(line):
        return [line[begin:end if index + 1 < len(spans) else None].strip()
                for index, (begin, end) in enumerate(spans)]
    if cells(lines[rule + 1]) != UNIT_COLUMNS or not lines[rule + 2].startswith("="):
        raise InputError(f"{path}: unit table header is not {', '.join(UNIT_COLUMNS)}")
    units = {}
    for number in range(rule + 3, len(lines)):
        line = lines[number]
        if line.startswith("="):
            break
        if re.fullmatch(r"[- ]+", line):
            continue
        row = cells(line)
        try:
            units[row[0]] = (int(row[1]), float(row[5]))
        except (ValueError, IndexError):
            raise InputError(f"{path} line {number + 1} not understood: {line}") from None
    else:
        raise InputError(f"{path}: unit table has no closing rule")
    if "all" not in units or len(units) < 3:
        raise InputError(f"{path}: unit table has no total row")
    return units


# SETUP BY STAGE
def read_libraries(release):
    path = need_file(release.signoff / "timing" / "func" / "SS" / "sta.tcl")
    found = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), flags=re.M)
    if not found:
        raise InputError(f"{path}: no ::so::libs list")
    libraries = re.findall(r'"([^"]+)"', found.group(1))
    if not libraries or any(" " in library for library in libraries):
        raise InputError(f"{path}: the ::so::libs list is empty or holds a path with a space")
    return [str(need_file(library)) for library in libraries]


def run_stage_timing(release, work):
    # The timing script appends to some of its reports, so every run starts in an empty folder.
    out = work / f"stages_{release.run}"
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    endpoints = out / "endpoints.txt"
    environment = dict(os.environ, LIB_FILES=" ".join(read_libraries(release)),
                       TIMING_DB=str(need_file(release.signoff / "layout" / "final.odb")),
                       TIMING_SPEF=str(need_file(release.signoff / "parasitics" / "SS.spef")),
                       SDC_FILE=str(release.sdc), TIMING_OUT=str(out))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(HERE / "stage_timing.tcl")]
    with open(out / "openroad.log", "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    errors = [line for line in open(out / "openroad.log") if line.startswith(("[ERROR", "Error"))]
    if result.returncode != 0 or errors:
        raise InputError(f"stage timing of {release.run} failed (exit {result.returncode}), see "
                         f"{out / 'openroad.log'}: {(errors or ['no error line'])[0].strip()}")
    if not endpoints.is_file() or endpoints.stat().st_size == 0:
        raise InputError(f"stage timing of {release.run} wrote no {endpoints}")
    return read_stage_slack(endpoints)


def read_stage_slack(endpoints):
    command = [sys.executable, str(HERE / "stage_slack.py"), str(endpoints), "--rows", str(STAGE_ROWS)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise InputError(f"stage_slack.py on {endpoints} failed (exit {result.returncode}): {message}")
    lines = result.stdout.splitlines()
    summary = re.fullmatch(r"endpoints (\d+), failing (\d+), worst (-?[0-9.]+) ps", lines[0] if lines else "")
    if not summary:
        raise InputError(f"stage_slack.py on {endpoints}: first line not understood")
    stages = {"endpoints": int(summary.group(1)), "failing": int(summary.group(2)),
              "worst": float(summary.group(3)), "units": {}, "groups": []}
    part = None
    for line in lines[1:]:
        if not line.strip():
            continue
        if line.startswith("unit of the endpoint"):
            part = "units"
            continue
        if line.split()[:4] == ["worst", "ps", "failing", "endpoints"]:
            part = "groups"
            continue
        unit = re.fullmatch(r"(\S.*?)\s+(\d+)\s+(\d+)\s+(-?[0-9.]+)", line)
        group = re.fullmatch(r"\s*(-?[0-9.]+)\s+(\d+)\s+(\d+)  (\S+) -> (\S+)", line)
        if part == "units" and unit:
            stages["units"][unit.group(1)] = (int(unit.group(2)), int(unit.group(3)), float(unit.group(4)))
        elif part == "groups" and group:
            stages["groups"].append((float(group.group(1)), int(group.group(2)), int(group.group(3)),
                                     group.group(4), group.group(5)))
        else:
            raise InputError(f"stage_slack.py on {endpoints}: line not understood: {line}")
    if not stages["units"] or not stages["groups"]:
        raise InputError(f"stage_slack.py on {endpoints}: no unit or no stage table")
    return stages


# DOCUMENT
def list_table(title, headers, rows, widths=None):
    out = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(width) for width in widths))
    out.append("")
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            text = str(cell)
            if text == "":
                raise InputError(f"table '{title}': empty cell in row {row[0]}")
            out.append(f"   {'*' if index == 0 else ' '} - {text}")
    out.append("")
    return out


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def change(old, new, digits=1):
    return f"{new - old:+,.{digits}f}"


def paragraph(text):
    return textwrap.wrap(text, 110) + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def compare(old, new, arguments, work):
    with ThreadPoolExecutor(max_workers=4) as pool:
        layouts = [pool.submit(read_layout, release.def_file) for release in (old, new)]
        powers = [pool.submit(run_power_breakdown, release, work) for release in (old, new)]
        stages = [pool.submit(run_stage_timing, release, work) for release in (old, new)]
        layouts = [job.result() for job in layouts]
        powers = [job.result() for job in powers]
        stages = [job.result() for job in stages]
    both = (old, new)
    runs = f"{old.run}, {new.run}"
    estimate = "estimate"

    def figure_row(name, figure, scale=1.0, digits=1, note="", source=None):
        values = [release.figure(figure) * scale for release in both]
        return [name, number(values[0], digits), number(values[1], digits), change(*values, digits),
                source or f"``{figure}``, {runs}", note or "signed off"]

    out = [".. Generated by scripts/release_comparison.py, so edit the script and not this file. Command:", ""]
    command = [shlex.quote(arguments[0])]
    for word in arguments[1:]:
        if word.startswith("--"):
            command.append(word)
        else:
            command[-1] += " " + shlex.quote(word)
    out += [f"   {line} \\" for line in command[:-1]] + [f"   {command[-1]}", ""]
    out += heading(f"{old.label} against {new.label}", "=")
    out += paragraph("Release 1.3 is the 1.2 GHz grade of pue and a drop-in replacement for release 1.2. The tables "
               "below set the two releases side by side, each with the figures of its own sign-off folder and "
               "build folder, and every row names the runs it comes from. Power and IR drop are estimates, "
               "because the SRAM has typical-only views and its power is only what its Liberty and the "
               "sign-off configuration state. A slack is an estimate where its worst path starts or ends at "
               "an SRAM.")
    rows = []
    for release in both:
        checks = release.report.data.get("checks", {})
        open_checks = [f"{name} ({check.get('status')})" for name, check in checks.items()
                       if check.get("status") not in ("pass", "n/a")]
        rows.append([release.label, release.run, release.report.verdict, ", ".join(open_checks) or "none",
                     f"``{release.signoff}``", f"``{release.build}``", f"``{release.sdc}``"])
    out += list_table("Runs compared", ["Release", "Run", "Verdict", "Checks not passed", "Sign-off folder",
                                        "Build folder", "Constraints (func)"], rows)

    # timing
    out += heading("Timing", "-")
    out += paragraph("Slack is the worst of every path at each mode and corner, as signed off. Mode shift runs the "
               "scan chains at 100 MHz, so its setup slack is large in both releases.")
    rows = [figure_row("Clock period (ps)", "period_clk_ns", 1000.0, note="constraint")]
    for side in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                note = "signed off"
                ends = []
                for release, layout in zip(both, layouts):
                    start, end = release.report.worst_path(side, mode, corner)
                    if touches_sram(start, layout["macros"]) or touches_sram(end, layout["macros"]):
                        ends.append(release.run)
                if ends:
                    note = f"{estimate} (SRAM path in {', '.join(ends)})"
                rows.append(figure_row(f"{side.capitalize()} slack, {mode} {corner} (ps)",
                                       f"{side}_slack_{mode}_{corner}_ns", 1000.0, note=note))
    headers = ["Figure", old.label, new.label, "Change", "Source", "Note"]
    out += list_table("Worst slack by mode and corner", headers, rows)

    # layout, clock, power
    out += heading("Layout, clock tree and power", "-")
    out += paragraph("Cells are the placed instances as sign-off counts them. The SLVT share is of the standard "
               "cells in the build's final DEF, counted as the project's SLVT check counts them (fill, tap "
               "and decap cells and the SRAMs left out). Clock insertion and skew are sign-off's, and the "
               "slow corner's registers from the project's own clock report follow them. Power is at TT on "
               "the workload, whose window is shorter at the higher clock, so the energy of the workload is "
               "given too.")
    rows = [figure_row("Placed cells", "placed_cells", digits=0),
            figure_row("Cell area (um2)", "cell_area_um2"),
            figure_row("Utilization (%)", "utilisation_pct"),
            figure_row("Flops", "registers", digits=0)]
    shares = [100.0 * layout["slvt"] / layout["standard"] for layout in layouts]
    rows.append(["SLVT cells", number(layouts[0]["slvt"], 0), number(layouts[1]["slvt"], 0),
                 change(layouts[0]["slvt"], layouts[1]["slvt"], 0), f"final DEF of {runs}", "counted"])
    rows.append(["SLVT share (%)", number(shares[0]), number(shares[1]), change(*shares),
                 f"final DEF of {runs}", f"counted, of {number(layouts[0]['standard'], 0)} and "
                 f"{number(layouts[1]['standard'], 0)} standard cells"])
    rows.append(figure_row("Clock insertion (ps)", "clock_latency_ns", 1000.0))
    rows.append(figure_row("Clock skew (ps)", "clock_skew_ns", 1000.0))
    clocks = [read_clock_report(release.clock_report) for release in both]
    for group, title in (("registers", "registers"), ("sram_clock_pins", "SRAM clock pins")):
        values = [clock_row(rows_of, release.clock_report, ("slow", "clk", group))
                  for rows_of, release in zip(clocks, both)]
        for field, name in (("mean", "mean insertion"), ("skew", "skew")):
            rows.append([f"Clock tree, slow, {title}, {name} (ps)", number(values[0][field]),
                         number(values[1][field]), change(values[0][field], values[1][field]),
                         f"``clock.rpt`` of the builds of {runs}", "own report"])
    rows.append(figure_row("IR drop (%)", "ir_drop_pct", digits=2, note=estimate))
    rows.append(figure_row("IR drop (mV)", "ir_drop_mv", note=estimate))
    for name, figure in POWER_FIGURES:
        rows.append(figure_row(f"{name} power (mW)", figure, digits=3, note=estimate))
    logic = [release.figure("power_mw") - release.figure("macro_power_mw") for release in both]
    for release, value in zip(both, logic):
        if "logic_power_mw" in release.report.figures and abs(release.figure("logic_power_mw") - value) > 1e-3:
            raise InputError(f"{release.report.path}: logic_power_mw {release.figure('logic_power_mw'):.3f} "
                             f"is not power_mw less macro_power_mw ({value:.3f})")
    rows.append(["Logic power (mW)", number(logic[0], 3), number(logic[1], 3), change(*logic, 3),
                 f"``power_mw`` less ``macro_power_mw``, {runs}", estimate])
    rows.append(figure_row("Workload window (ns)", "workload_ns", note="bench"))
    rows.append(figure_row("Workload energy (nJ)", "workload_energy_nj", note=estimate))
    out += list_table("Layout, clock tree and power", headers, rows)

    # power by unit
    out += heading("Power by unit", "-")
    out += paragraph("Each release's instance power was broken down by ``scripts/power_breakdown.py``, with the "
               "units of the layout picture on the build's final DEF. The SRAM macros' row holds only their "
               "Liberty power, so the total of the table is less than sign-off's power figure. Every row is "
               "an estimate.")
    order = list(powers[0]) + [unit for unit in powers[1] if unit not in powers[0]]
    order = [unit for unit in order if unit != "all"] + ["all"]
    rows = []
    for unit in order:
        entries = [power.get(unit) for power in powers]
        row = [unit]
        for entry in entries:
            row += [number(entry[0], 0), number(entry[1], 3)] if entry else ["none", "none"]
        row.append(change(entries[0][1], entries[1][1], 3) if all(entries) else "none")
        rows.append(row)
    out += list_table(f"Power by unit, TT, workload (power breakdown of {runs})",
                      ["Unit", f"Cells, {old.run}", f"mW, {old.run}", f"Cells, {new.run}", f"mW, {new.run}",
                       "Change (mW)"], rows)

    # stages
    out += heading("Setup slack by register stage", "-")
    out += paragraph("Every endpoint's worst setup path was timed at SS in mode func on sign-off's own layout and "
               "SS parasitics, with the release's own func constraints, by ``scripts/stage_timing.tcl``, and "
               "``scripts/stage_slack.py`` sorted the endpoints by the unit of the endpoint and by the start "
               "and end register group (bit indices and lane numbers left out).")
    rows = [["Endpoints timed"] + [number(stage["endpoints"], 0) for stage in stages] + [f"stage timing of {runs}"],
            ["Failing endpoints"] + [number(stage["failing"], 0) for stage in stages] + [f"stage timing of {runs}"],
            ["Worst slack (ps)"] + [number(stage["worst"]) for stage in stages] + [f"stage timing of {runs}"],
            ["Worst slack, signed off (ps)"] + [number(release.figure("setup_slack_func_SS_ns") * 1000.0)
                                                 for release in both] + [f"``setup_slack_func_SS_ns``, {runs}"]]
    out += list_table("Stage timing at SS, mode func", ["Figure", old.label, new.label, "Source"], rows)
    apart = [release.run for release, stage in zip(both, stages)
             if abs(stage["worst"] - release.figure("setup_slack_func_SS_ns") * 1000.0) > 1.0]
    if apart:
        out += paragraph(f"The worst endpoint of the stage timing is more than 1 ps from sign-off's figure in "
                         f"{' and '.join(apart)}, so the stage tables there do not reproduce sign-off's timing.")
    else:
        out += paragraph("In both releases the worst endpoint of the stage timing is within 1 ps of sign-off's "
                         "figure.")
    units = list(stages[0]["units"]) + [unit for unit in stages[1]["units"] if unit not in stages[0]["units"]]
    rows = []
    for unit in units:
        row = [unit]
        for stage in stages:
            entry = stage["units"].get(unit)
            row += [number(entry[0], 0), number(entry[1], 0), number(entry[2])] if entry else ["none"] * 3
        rows.append(row)
    out += list_table(f"Worst setup slack by the endpoint's unit, SS, func (stage timing of {runs})",
                      ["Unit", f"Endpoints, {old.run}", f"Failing, {old.run}", f"Worst ps, {old.run}",
                       f"Endpoints, {new.run}", f"Failing, {new.run}", f"Worst ps, {new.run}"], rows)
    for release, stage in zip(both, stages):
        rows = [[number(worst), number(failing, 0), number(count, 0), f"``{start}``", f"``{end}``"]
                for worst, failing, count, start, end in stage["groups"]]
        out += list_table(f"{release.label}: the {len(rows)} worst register stages, SS, func "
                          f"(stage timing of {release.run})",
                          ["Worst ps", "Failing", "Endpoints", "Start group", "End group"], rows)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Sign-off figures of two releases side by side, in "
                                                 "reStructuredText.")
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("OLD", "NEW"), help="sign-off folders")
    parser.add_argument("--build", nargs=2, required=True, metavar=("OLD", "NEW"), help="build folders")
    parser.add_argument("--sdc", nargs=2, required=True, metavar=("OLD", "NEW"), help="func constraints")
    parser.add_argument("--label", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--run", nargs=2, required=True, metavar=("OLD", "NEW"), help="run names")
    parser.add_argument("--work", required=True, help="folder for the timing and power runs")
    parser.add_argument("--out", required=True, help="document to write")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        releases = [Release(*fields) for fields in zip(arguments.label, arguments.run, arguments.signoff,
                                                       arguments.build, arguments.sdc)]
        document = compare(*releases, ["scripts/release_comparison.py"] + sys.argv[1:], work)
    except (InputError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"release_comparison: {error}")
    Path(arguments.out).write_text(document)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
