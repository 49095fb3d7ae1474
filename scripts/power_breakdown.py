#!/usr/bin/env python3
import argparse
import contextlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture  # noqa: E402

period_figures = {"clk": "period_clk_ns", "cfg_clk": "period_cfg_clk_ns"}
clock_pins = {"CLK", "GCLK", "clk"}
physical_prefixes = ("TAPCELL", "FILLER", "DECAP")
flop_prefixes = ("DFF", "SDF", "DHL", "DLL")
repeater_prefixes = ("BUF", "INV", "HB", "CKINV")
largest_unmatched = 5
quiet_toggles_per_cycle = 0.01
top_groups = 60
lef_files = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")
figure_names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
instance_columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    raise ValueError(message)


def plain(name):
    return name.replace("\\", "")


# SIGN-OFF FIGURES
def read_figures(run):
    path = os.path.join(run, "report.json")
    report = json.load(open(path))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail("%s has no figures" % path)
    missing = [name for name in figure_names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail("%s lacks the figures %s" % (path, ", ".join(missing)))
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return {name: float(figures[name]) for name in figure_names}, report.get("name", "?"), notes


def read_periods(run):
    """The clock periods of the run's constraints, in ns, from its report's figures."""
    path = os.path.join(run, "report.json")
    figures = json.load(open(path)).get("figures") or {}
    periods = {}
    for port, name in period_figures.items():
        value = figures.get(name)
        if not isinstance(value, (int, float)) or value <= 0:
            fail("%s has no positive figure %s, so the toggle rates of %s cannot be counted" % (path, name, port))
        periods[port] = float(value)
    return periods


# INSTANCE POWER
def read_instances(path):
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != instance_columns:
        fail("%s: header is not %s" % (path, " ".join(instance_columns)))
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(instance_columns):
            fail("%s line %d: %d fields, not %d" % (path, number, len(fields), len(instance_columns)))
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail("%s line %d: a power is not a number" % (path, number))
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
            fail("%s line %d: total is not the sum of its parts" % (path, number))
        if fields[0] in power:
            fail("%s line %d: %s listed twice" % (path, number, fields[0]))
        power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail("%s lists no instance" % path)
    return power


# ACTIVITY
# Keys are Tcl words in double quotes, so a backslash escapes the next character. The script that applies
# the array closes the file, and only its lines may differ from the array lines.
def read_activity(path):
    entry = re.compile(r'set "::so::activity\(((?:[^\\"]|\\.)+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    applier = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if applier or not line.strip():
            continue
        if line.startswith("foreach "):
            applier = True
            continue
        found = entry.match(line)
        if not found:
            fail("%s line %d not understood: %s" % (path, number, line[:80]))
        try:
            toggles, duty = float(found.group(2)), float(found.group(3))
        except ValueError:
            fail("%s line %d: activity is not a number" % (path, number))
        if toggles < 0 or not 0 <= duty <= 1:
            fail("%s line %d: activity out of range" % (path, number))
        activity[re.sub(r"\\(.)", r"\1", found.group(1))] = toggles
    if not applier:
        fail("%s does not end with the script that applies the activity" % path)
    if not activity:
        fail("%s holds no activity" % path)
    return activity


# PIN DIRECTIONS
def read_directions():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for name in lef_files:
        master = pin = None
        for line in open(os.path.join(platform, name)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and master and pin:
                outputs[master].add(pin)
            elif words[:2] == ["DIRECTION", "INPUT"] and master and pin:
                inputs[master].add(pin)
    return outputs, inputs


# DEF NETS
def read_nets(text):
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS")
    if not start or end < 0:
        fail("no NETS section in the DEF")
    pins_of = {}
    clock_nets = set()
    for entry in text[start.end():end].split(";")[:-1]:
        head = entry.split("+", 1)[0].split(None, 2)
        if len(head) < 2 or head[0] != "-":
            fail("net entry not understood: %s" % " ".join(entry.split())[:80])
        pins = re.findall(r"\( (\S+) (\S+) \)", head[2] if len(head) > 2 else "")
        pins_of[head[1]] = pins
        if "+ USE CLOCK" in entry or any(pin in clock_pins for cell, pin in pins if cell != "PIN"):
            clock_nets.add(head[1])
    if not pins_of:
        fail("the NETS section of the DEF is empty")
    return pins_of, clock_nets


# CLOCK TREE
# Each clock pin is traced back through buffers, inverters and clock gates to a port, keeping the gate
# nearest to the pin. Every net passed is a clock net.
def trace_clocks(cells, pins_of, clock_nets, outputs, inputs):
    net_of = {}
    driver = {}
    for net, pins in pins_of.items():
        drivers = []
        for cell, pin in pins:
            net_of[(cell, pin)] = net
            if cell != "PIN" and pin in outputs.get(cells[cell][0], ()):
                drivers.append((cell, pin))
        if len(drivers) > 1:
            fail("net %s has %d drivers" % (net, len(drivers)))
        ports = [(cell, pin) for cell, pin in pins if cell == "PIN"]
        if drivers or ports:
            driver[net] = (drivers or ports)[0]

    def input_net(cell):
        master = cells[cell][0]
        pins = ["CLK"] if master.startswith("ICG") else sorted(inputs.get(master, ()))
        nets = [net_of[(cell, pin)] for pin in pins if (cell, pin) in net_of]
        if len(nets) != 1:
            fail("clock cell %s has %d connected inputs" % (cell, len(nets)))
        return nets[0]

    traced = {}

    def trace(net):
        path = []
        while net not in traced:
            path.append(net)
            if len(path) > 200:
                fail("clock path from %s does not end" % path[0])
            if net not in driver:
                fail("clock net %s has no driver" % net)
            cell, pin = driver[net]
            if cell == "PIN":
                traced[net] = (pin, None)
                break
            master = cells[cell][0]
            if not (master.startswith("ICG") and pin == "GCLK") and not master.startswith(repeater_prefixes):
                fail("clock net %s is driven by %s (%s), not a buffer or clock gate" % (net, cell, master))
            net = input_net(cell)
        port, gate = traced[net]
        for passed in reversed(path):
            clock_nets.add(passed)
            cell, pin = driver[passed]
            if cell != "PIN" and cells[cell][0].startswith("ICG"):
                gate = cell
            traced[passed] = (port, gate)
        return traced[path[0]] if path else traced[net]

    clock_of = {}
    for name, (master, *place) in cells.items():
        if master.startswith(flop_prefixes):
            if (name, "CLK") not in net_of:
                fail("flop %s has no clock net" % name)
            clock_of[name] = trace(net_of[(name, "CLK")])
    for (cell, pin), net in list(net_of.items()):
        if cell != "PIN" and pin in clock_pins and pin != "GCLK":
            trace(net)
    return clock_of, net_of


# REGISTER NAMES
# Synthesis appends the flop type after a dollar sign and register cloning adds a copy number, so both are
# removed with the bit indices. Generate indices inside the name stay.
def register_name(name):
    name = re.sub(r"\$.*$", "", plain(name))
    name = re.sub(r"_copy\d+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


# The flop type that synthesis appends tells whether the RTL loads the register under a condition: the types
# with an enable ($_DFFE_PP_, $_SDFFE_PP0P_, $_SDFFCE_PP0P_ and the like) carry an E after the flip-flop name.
def has_enable(name):
    kind = re.search(r"\$_(S?DFFC?E?)_", plain(name))
    if not kind:
        fail("register %s has no flop type in its name" % plain(name))
    return kind.group(1).endswith("E")


# REPORT TABLES
def table(headers, rows, right=None):
    right = right or [False] + [True] * (len(headers) - 1)
    lines = [headers] + [row for row in rows if row != "-"]
    widths = [max(len(str(row[column])) for row in lines) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if align else str(value).ljust(width)
                 for value, width, align in zip(row, widths, right)]
        return "  ".join(cells).rstrip()
    body = [line(row) if row != "-" else rule.replace("=", "-") for row in rows]
    return "\n".join([rule, line(headers), rule] + body + [rule, ""])


def milliwatts(value):
    return "%.3f" % (value * 1e3)


def percent(part, whole):
    return "%.1f" % (100.0 * part / whole) if whole else "-"


def heading(text, underline):
    return "%s\n%s\n" % (text, underline * len(text))


# BREAKDOWN
def breakdown(run, def_file):
    figures, run_name, notes = read_figures(run)
    clock_periods_ns = read_periods(run)
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the LEF files cannot be read")
    text = open(def_file).read()
    sizes = layout_picture.read_sizes()
    with contextlib.redirect_stdout(sys.stderr):
        cells, unit_of = layout_picture.assign_units(text, sizes)
    sram_masters = layout_picture.sram_masters

    # match instance names
    by_plain = {}
    for name in cells:
        if plain(name) in by_plain:
            fail("DEF names %s and %s differ only in escapes" % (by_plain[plain(name)], name))
        by_plain[plain(name)] = name
    unmatched_power = sorted(name for name in instances if name not in by_plain)
    unmatched_cells = sorted(name for name in by_plain if name not in instances)
    if len(unmatched_power) > largest_unmatched or len(unmatched_cells) > largest_unmatched:
        fail("%d power rows have no DEF component and %d DEF components have no power row (at most %d each)"
             % (len(unmatched_power), len(unmatched_cells), largest_unmatched))
    wrong_cell = [name for name in instances
                  if name in by_plain and instances[name][0] != cells[by_plain[name]][0]]
    if len(wrong_cell) > largest_unmatched:
        fail("%d instances have another cell in the power table than in the DEF, first %s"
             % (len(wrong_cell), wrong_cell[0]))
    power_of = {by_plain[name]: values for name, values in instances.items() if name in by_plain}

    outputs, inputs = read_directions()
    pins_of, clock_nets = read_nets(text)
    for net, pins in pins_of.items():
        for cell, pin in pins:
            if cell != "PIN" and cell not in cells:
                fail("net %s names unknown cell %s" % (net, cell))
    clock_of, net_of = trace_clocks(cells, pins_of, clock_nets, outputs, inputs)

    # cell classes
    def cell_class(name, master):
        if master in sram_masters:
            return "SRAM macros"
        if master.startswith(physical_prefixes):
            return "fill, tap and decap"
        if master.startswith(flop_prefixes):
            return "flops"
        if master.startswith("ICG"):
            return "clock gates"
        if master.startswith(repeater_prefixes):
            driven = [net_of[(name, pin)] for pin in outputs.get(master, ()) if (name, pin) in net_of]
            if any(net in clock_nets for net in driven):
                return "clock buffers"
            return "other buffers and inverters"
        return "other combinational"

    logic = figures["power_mw"] - figures["macro_power_mw"]
    unit_sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    class_sums = defaultdict(lambda: [0, 0.0])
    for name, (master, *place) in cells.items():
        values = power_of.get(name, (master, 0.0, 0.0, 0.0, 0.0))
        kind = cell_class(name, master)
        class_sums[kind][0] += 1
        class_sums[kind][1] += values[4]
        if master.startswith(physical_prefixes):
            continue
        unit = "SRAM macros" if master in sram_masters else unit_of.get(name, layout_picture.unassigned[0])
        sums = unit_sums[unit]
        sums[0] += 1
        for index in range(1, 5):
            sums[index] += values[index]

    table_logic = sum(sums[4] for unit, sums in unit_sums.items() if unit != "SRAM macros") * 1e3
    if abs(table_logic - logic) > 0.005 * logic:
        fail("logic power of the instance table, %.3f mW, is not the sign-off figure of %.3f mW"
             % (table_logic, logic))

    # register groups
    toggles_of = {}
    missing_activity = []
    for name, (master, *place) in cells.items():
        if not master.startswith(flop_prefixes):
            continue
        net = net_of.get((name, "QN"))
        key = "%s.QN" % plain(name)
        if net is None or key not in activity:
            missing_activity.append(name)
            continue
        toggles_of[name] = activity[key]
    if len(missing_activity) > largest_unmatched:
        fail("%d flops have no output net or no activity on it, first %s"
             % (len(missing_activity), missing_activity[0]))

    disagreeing = 0
    for name in toggles_of:
        for cell, pin in pins_of[net_of[(name, "QN")]]:
            key = pin if cell == "PIN" else "%s.%s" % (plain(cell), pin)
            if key in activity and abs(activity[key] - toggles_of[name]) > 1e-3 * max(toggles_of[name], 1e3):
                disagreeing += 1
                break
    if disagreeing > largest_unmatched:
        fail("%d flop output nets carry different activities on their pins" % disagreeing)

    groups = defaultdict(list)
    for name, (master, *place) in cells.items():
        if master.startswith(flop_prefixes):
            groups[register_name(name)].append(name)
    group_rows = []
    for group, members in groups.items():
        units = sorted({unit_of.get(name, layout_picture.unassigned[0]) for name in members})
        ports = sorted({clock_of[name][0] for name in members})
        gated = sum(1 for name in members if clock_of[name][1])
        enabled = sum(1 for name in members if has_enable(name))
        if any(port not in clock_periods_ns for port in ports):
            fail("register %s is clocked from %s, which has no period" % (group, ", ".join(ports)))
        rates = [toggles_of[name] * clock_periods_ns[clock_of[name][0]] * 1e-9
                 for name in members if name in toggles_of]
        power = sum(power_of.get(name, (0, 0, 0, 0, 0.0))[4] for name in members)
        group_rows.append((power, group, "/".join(units), "/".join(ports),
                           "yes" if gated == len(members) else "some" if gated else "no",
                           len(members), rates,
                           "yes" if enabled == len(members) else "some" if enabled else "no"))
    group_rows.sort(key=lambda row: (-row[0], row[1]))

    # write
    out = []
    out.append(heading("Power breakdown of %s" % run_name, "="))
    out.append("The figures come from the sign-off run in ``%s`` (report name %s) and its per-instance power "
               "at TT on the workload activity. Units, cell classes and the clock tree are read from "
               "``%s``.\n" % (os.path.abspath(run), run_name, os.path.abspath(def_file)))

    out.append(heading("Sign-off figures", "-"))
    rows = [("total", figures["power_mw"]), ("logic (total less macros)", logic),
            ("internal", figures["internal_power_mw"]), ("switching", figures["switching_power_mw"]),
            ("leakage", figures["leakage_power_mw"]), ("clock", figures["clock_power_mw"]),
            ("sequential", figures["sequential_power_mw"]),
            ("combinational", figures["combinational_power_mw"]),
            ("macro", figures["macro_power_mw"])]
    out.append(table(["figure", "mW"], [(name, "%.3f" % value) for name, value in rows]))
    out.append("The workload window is %.1f ns long.\n" % figures["workload_ns"])
    if notes:
        out.append("Notes of the sign-off power check:\n")
        out.extend("- %s" % note for note in notes)
        out.append("")

    out.append(heading("Power by unit", "-"))
    macro_table = unit_sums["SRAM macros"][4] * 1e3 if "SRAM macros" in unit_sums else 0.0
    out.append("Units are those of the layout picture. Every register takes its unit from its name and every "
               "other cell from the registers it connects to. The share is of the logic power of the "
               "instance table (%.3f mW against %.3f mW signed off), so the macros have none. The sign-off "
               "macro figure is %.3f mW and the macros' rows of the instance table add up to %.3f mW, so "
               "%.3f mW of macro power is not in the table and not in this breakdown.\n"
               % (table_logic, logic, figures["macro_power_mw"], macro_table,
                  figures["macro_power_mw"] - macro_table))
    names = [unit for unit, pattern, colour in layout_picture.units] + [layout_picture.unassigned[0]]
    order = [unit for unit in names if unit in unit_sums and unit != "SRAM"]
    order += sorted(unit for unit in unit_sums if unit not in names and unit != "SRAM macros")
    order += [unit for unit in ("SRAM", "SRAM macros") if unit in unit_sums]
    rows = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for unit in order:
        sums = unit_sums[unit]
        share = "-" if unit == "SRAM macros" else percent(sums[4] * 1e3, table_logic)
        rows.append((unit, sums[0], milliwatts(sums[1]), milliwatts(sums[2]), milliwatts(sums[3]),
                     milliwatts(sums[4]), share))
        totals = [total + value for total, value in zip(totals, sums)]
    rows.append("-")
    rows.append(("all", totals[0], milliwatts(totals[1]), milliwatts(totals[2]), milliwatts(totals[3]),
                 milliwatts(totals[4]), "-"))
    headers = ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "logic %"]
    out.append(table(headers, rows))

    out.append(heading("Power by cell class", "-"))
    out.append("Clock buffers are the buffers and inverters that drive a clock net, which is a net marked as "
               "clock in the DEF, a net on a clock pin (CLK, GCLK, clk) or a net that reaches one through "
               "buffers and inverters. The sign-off puts %.3f mW in its clock group and %.3f mW in its "
               "sequential group.\n" % (figures["clock_power_mw"], figures["sequential_power_mw"]))
    classes = ["flops", "clock gates", "clock buffers", "other buffers and inverters", "other combinational",
               "SRAM macros", "fill, tap and decap"]
    rows = [(kind, class_sums[kind][0], milliwatts(class_sums[kind][1]),
             "-" if kind == "SRAM macros" else percent(class_sums[kind][1] * 1e3, table_logic))
            for kind in classes]
    rows.append("-")
    rows.append(("all", sum(class_sums[kind][0] for kind in classes),
                 milliwatts(sum(class_sums[kind][1] for kind in classes)), "-"))
    out.append(table(["class", "cells", "total mW", "logic %"], rows))

    out.append(heading("Register groups", "-"))
    all_rates = [rate for row in group_rows for rate in row[6]]
    out.append("Flops are grouped by register name without bit indices, so each lane keeps its own groups. "
               "The toggle rate is the activity of the flop's output net per cycle of its own clock (%s), "
               "averaged over the group. Quiet flops toggle at most once per %d cycles. A group has an RTL enable "
               "when synthesis typed its flops with an enable. A group is gated "
               "when the clock of its flops comes from a clock gate, directly or through buffers. %d of %d "
               "flops have an output activity.\n"
               % (", ".join("%g ns for %s" % (period, port) for port, period in clock_periods_ns.items()),
                  round(1 / quiet_toggles_per_cycle), len(all_rates),
                  len(toggles_of) + len(missing_activity)))
    def summary(title, selected, unit="", port="", gated="", enable=""):
        rates = [rate for row in selected for rate in row[6]]
        mean = "%.3f" % (sum(rates) / len(rates)) if rates else "-"
        quiet = percent(sum(1 for rate in rates if rate <= quiet_toggles_per_cycle), len(rates))
        return (title, unit, port, enable, gated, sum(row[5] for row in selected),
                milliwatts(sum(row[0] for row in selected)), mean, quiet)
    rows = [summary("``%s``" % row[1], [row], row[2], row[3], row[4], row[7]) for row in group_rows[:top_groups]]
    if group_rows[top_groups:]:
        rows.append(summary("%d other groups" % len(group_rows[top_groups:]), group_rows[top_groups:]))
    rows.append("-")
    rows.append(summary("all %d groups" % len(group_rows), group_rows))
    headers = ["register", "unit", "clock", "RTL enable", "gated", "flops", "mW", "toggles/cycle", "quiet %"]
    out.append(table(headers, rows, [False] * 5 + [True] * 4))

    out.append(heading("Name matching", "-"))
    out.append("DEF names lose their backslashes to match the instance table and the activity keys. "
               "%d power rows have no DEF component, %d DEF components have no power row, %d instances "
               "have another cell in the two, %d flops have no output activity and %d flop output nets "
               "carry different activities on their pins.\n"
               % (len(unmatched_power), len(unmatched_cells), len(wrong_cell), len(missing_activity),
                  disagreeing))
    for title, names in (("power rows without component", unmatched_power),
                         ("components without power row", unmatched_cells),
                         ("flops without output activity", missing_activity)):
        if names:
            out.append("%s: %s\n" % (title.capitalize(), ", ".join("``%s``" % plain(name) for name in names)))
    return "\n".join(out)


# SELF-TEST
# Each bad run folder is a copy of the good one with one file spoiled, and the script must exit non-zero
# on it. The good folder must pass.
def self_test(run, def_file, out_file):
    script = os.path.abspath(__file__)
    instances_path = os.path.join(run, "power", "instances.tsv")
    activity_path = os.path.join(run, "activity", "activity.tcl")
    instance_lines = open(instances_path).read().split("\n")
    activity_lines = open(activity_path).read().split("\n")
    middle = len(activity_lines) // 2
    renamed = set([line for line in instance_lines[1:] if line.startswith("u_")][:largest_unmatched + 1])
    garbled = list(activity_lines)
    garbled[middle] = garbled[middle].rsplit(" ", 1)[0]
    report = json.load(open(os.path.join(run, "report.json")))
    report.get("figures", {}).pop(period_figures["clk"], None)
    cases = [
        ("instance table without header", "instances.tsv", instance_lines[1:]),
        ("instance table without leakage column",
         "instances.tsv", ["\t".join(line.split("\t")[:4] + line.split("\t")[5:]) if line else line
                           for line in instance_lines]),
        ("instance table with %d unknown names" % len(renamed),
         "instances.tsv", [instance_lines[0]] + ["x" + line if line in renamed else line
                                                 for line in instance_lines[1:]]),
        ("activity with a garbled line", "activity.tcl", garbled),
        ("report without the period of clk", "report.json", json.dumps(report).split("\n")),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for title, spoiled, lines in cases:
            folder = os.path.join(work, re.sub(r"\W+", "_", title))
            os.makedirs(os.path.join(folder, "power"))
            os.makedirs(os.path.join(folder, "activity"))
            if spoiled == "report.json":
                open(os.path.join(folder, "report.json"), "w").write("\n".join(lines))
            else:
                shutil.copy(os.path.join(run, "report.json"), folder)
            for source, target in ((instances_path, os.path.join(folder, "power", "instances.tsv")),
                                   (activity_path, os.path.join(folder, "activity", "activity.tcl"))):
                if os.path.basename(target) == spoiled:
                    open(target, "w").write("\n".join(lines))
                else:
                    os.symlink(source, target)
            result = subprocess.run([sys.executable, script, "--run", folder, "--def", def_file,
                                     "--out", os.path.join(work, "report.rst")],
                                    capture_output=True, text=True)
            message = (result.stderr.strip().splitlines() or ["no message"])[-1]
            if result.returncode == 0:
                print("%s: accepted, but must fail" % title)
                failures += 1
            else:
                print("%s: fails as it must (exit %d): %s" % (title, result.returncode, message))
        command = [sys.executable, script, "--run", run, "--def", def_file]
        command += ["--out", out_file] if out_file else ["--out", os.path.join(work, "good.rst")]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print("good inputs: fail (exit %d): %s" % (result.returncode, result.stderr.strip()[-300:]))
            failures += 1
        else:
            print("good inputs: pass")
    if failures:
        sys.exit("power_breakdown: self-test failed")
    print("self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, cell class and register.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the run's layout")
    parser.add_argument("--out", help="report file (default: standard output)")
    parser.add_argument("--self-test", action="store_true", help="show that spoiled inputs fail")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test(arguments.run, arguments.def_file, arguments.out)
        return
    try:
        report = breakdown(arguments.run, arguments.def_file)
    except (ValueError, OSError, KeyError) as error:
        sys.exit("power_breakdown: %s" % error)
    if arguments.out:
        open(arguments.out, "w").write(report)
    else:
        sys.stdout.write(report)


if __name__ == "__main__":
    main()
