#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LIMIT = 24
REGISTERS = {
    "pivot row": ["u_colscale.pivot_row*"],
    "scaled column": ["u_colscale.set_value*"],
    "lane enable": ["u_seq.tag_valid[3]*", "u_seq.tag_valid[4]*"],
}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
COPY = r"_copy\d+"
TAG = re.compile(r"\$_\w+$")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
PUNCTUATION = set("(){}[],;.#=:")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][\w?]+|'[01xzXZ]|\d+|\S")
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "checks"


class InputError(Exception):
    pass


class Design:
    def __init__(self):
        self.masters = {}                   # instance -> master
        self.pins = defaultdict(list)       # net -> [(instance or None for a port, pin)]
        self.outputs = defaultdict(list)    # instance -> nets its output pins drive


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def stem(name, copy):
    return TAG.sub("", re.sub(copy + r"(?=\$|$)", "", name))


# LEF
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
                directions[macro] = {}
            elif len(fields) >= 2 and fields[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", fields[1])
            elif len(fields) >= 2 and fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1].upper()
            elif len(fields) >= 2 and fields[0] == "END" and fields[1] == pin:
                pin = None
    if not directions:
        raise InputError("no MACRO in the LEF files")
    return directions


# VERILOG NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.split("//", 1)[0]
        if line.lstrip().startswith("`"):
            continue
        found.extend((word[1:] if word.startswith("\\") else word, number) for word in TOKEN.findall(line))
    return found


class Reader:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0

    def take(self, expected=None):
        if self.index >= len(self.words):
            raise InputError("unexpected end of the file")
        word = self.words[self.index][0]
        if expected is not None and word != expected:
            raise InputError(f"line {self.line()}: expected '{expected}', found '{word}'")
        self.index += 1
        return word

    def name(self):
        word = self.take()
        if word in PUNCTUATION or word[0].isdigit() or word[0] == "'":
            raise InputError(f"line {self.line()}: expected a name, found '{word}'")
        return word


def read_verilog(path):
    reader = Reader(tokens(path.read_text()))
    design = Design()
    widths = {}
    aliases = {}
    connected = {}

    def bits():
        word = reader.take()
        if word == "{":
            found = []
            while True:
                found.extend(bits())
                word = reader.take()
                if word == "}":
                    return found
                if word != ",":
                    raise InputError(f"line {reader.line()}: unexpected '{word}' in a concatenation")
        if re.fullmatch(r"\d+'[sS]?[bodhBODH][\w?]+|'[01xzXZ]|\d+", word):
            return [None]
        if word in "()[]{},;.":
            raise InputError(f"line {reader.line()}: unexpected '{word}'")
        if reader.peek() == "[":
            reader.take("[")
            high = int(reader.take())
            low = high
            if reader.peek() == ":":
                reader.take(":")
                low = int(reader.take())
            reader.take("]")
            step = 1 if high >= low else -1
            return [f"{word}[{index}]" for index in range(high, low - step, -step)]
        if word in widths:
            high, low = widths[word]
            step = 1 if high >= low else -1
            return [f"{word}[{index}]" for index in range(high, low - step, -step)]
        return [word]

    reader.take("module")
    reader.name()
    depth = 0
    while True:
        word = reader.take()
        depth += (word == "(") - (word == ")")
        if word == ";" and depth == 0:
            break
    while reader.peek() != "endmodule":
        word = reader.take()
        if word in KEYWORDS:
            span = None
            if reader.peek() == "[":
                reader.take("[")
                high = int(reader.take())
                reader.take(":")
                span = (high, int(reader.take()))
                reader.take("]")
            while True:
                name = reader.name()
                if span:
                    widths[name] = span
                if word in ("output", "inout"):
                    for bit in bits_of(name, span):
                        design.pins[bit].append((None, name))
                if reader.take() == ";":
                    break
            continue
        if word == "assign":
            left = bits()
            reader.take("=")
            right = bits()
            reader.take(";")
            if len(left) != len(right):
                raise InputError(f"line {reader.line()}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    aliases[target] = source
            continue
        master = word
        if reader.peek() == "#":
            raise InputError(f"line {reader.line()}: parameters on {master}: a flat netlist of cells is needed")
        instance = reader.name()
        if instance in design.masters:
            raise InputError(f"line {reader.line()}: {instance} is named twice")
        design.masters[instance] = master
        reader.take("(")
        connections = []
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.name()
            reader.take("(")
            nets = bits() if reader.peek() != ")" else []
            reader.take(")")
            connections.append((pin, nets))
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        connected[instance] = connections
    reader.take("endmodule")
    if reader.peek() is not None:
        raise InputError(f"line {reader.line()}: a flat netlist of one module is needed")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        merged = defaultdict(list)
        for net, pins in design.pins.items():
            merged[resolve(net)].extend(pins)
        design.pins = merged
    for instance, connections in connected.items():
        for pin, nets in connections:
            for net in nets:
                if net is not None:
                    design.pins[resolve(net)].append((instance, pin))
    return design


def bits_of(name, span):
    if not span:
        return [name]
    high, low = span
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


# DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, title):
    match = re.search(rf"^\s*{title}\s+(\d+)\s*;(.*?)^\s*END\s+{title}\b", text, flags=re.S | re.M)
    if not match:
        raise InputError(f"no {title} section")
    statements = [statement.split() for statement in match.group(2).split(";")]
    statements = [fields for fields in statements if fields]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{title} declares {match.group(1)} entries and lists {len(statements)}")
    return statements


def read_def(path):
    text = path.read_text()
    design = Design()
    for fields in section(text, "COMPONENTS"):
        if fields[0] != "-" or len(fields) < 3:
            raise InputError(f"unreadable component: {' '.join(fields)[:80]}")
        design.masters[unescape(fields[1])] = fields[2]
    for fields in section(text, "NETS"):
        if fields[0] != "-" or len(fields) < 2:
            raise InputError(f"unreadable net: {' '.join(fields)[:80]}")
        net = unescape(fields[1])
        index = 2
        while index < len(fields) and fields[index] == "(":
            if index + 3 >= len(fields) or fields[index + 3] != ")":
                raise InputError(f"unreadable connection in net {net}")
            owner, pin = fields[index + 1], unescape(fields[index + 2])
            if owner == "PIN":
                design.pins[net].append((None, pin))
            elif owner != "*":
                owner = unescape(owner)
                if owner not in design.masters:
                    raise InputError(f"net {net} names {owner}, which is no component")
                design.pins[net].append((owner, pin))
            index += 4
        if index < len(fields) and fields[index] != "+":
            raise InputError(f"unreadable net {net} at '{fields[index]}'")
    return design


# FANOUT
def read_design(path, directions):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        design = (read_def if path.suffix.lower() == ".def" else read_verilog)(path)
        if not design.masters:
            raise InputError("no cells")
        for net, pins in design.pins.items():
            for instance, pin in pins:
                if instance is None:
                    continue
                master = design.masters[instance]
                if master not in directions:
                    raise InputError(f"{master} ({instance}) is in no LEF")
                direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise InputError(f"{master} has no pin {pin}")
                if direction == "OUTPUT":
                    design.outputs[instance].append(net)
    except InputError as error:
        raise InputError(f"{path}: {error}") from None
    return design


def loads(design, instance, directions):
    count = 0
    seen = {instance}
    nets = list(design.outputs[instance])
    while nets:
        net = nets.pop()
        for owner, pin in design.pins[net]:
            if owner is None:
                count += 1
                continue
            if owner in seen:
                continue
            direction = directions[design.masters[owner]].get(re.sub(r"\[\d+\]$", "", pin))
            if direction != "INPUT":
                continue
            if REPEATER.match(design.masters[owner]):
                seen.add(owner)
                nets.extend(design.outputs[owner])
            else:
                count += 1
    return count


def registers(design, patterns, copy):
    found = defaultdict(list)
    for instance, master in design.masters.items():
        if FLOP.match(master):
            name = stem(instance, copy)
            if any(rule.match(name) for rule in patterns):
                found[name].append(instance)
    return found


def check(before_path, after_path, groups, lef, limit, copy, out):
    directions = read_directions(lef)
    before = read_design(before_path, directions)
    after = read_design(after_path, directions)
    rows = []
    for group, texts in groups.items():
        for text in texts:
            rule = [pattern(text)]
            old = registers(before, rule, copy)
            new = registers(after, rule, copy)
            if not old:
                raise InputError(f"{before_path}: no register matches {text}")
            if not new:
                raise InputError(f"{after_path}: no register matches {text}")
            for name in sorted(set(old) | set(new), key=natural):
                if name not in new:
                    raise InputError(f"{after_path}: {name} is missing")
                before_loads = sum(loads(before, instance, directions) for instance in old.get(name, []))
                after_loads = [loads(after, instance, directions) for instance in new[name]]
                rows.append((group, name, len(old.get(name, [])), before_loads, len(new[name]), max(after_loads)))
    width = max(len(row[1]) for row in rows)
    print(f"{'group':<14} {'register':<{width}} {'copies':>7} {'loads':>6} {'copies':>7} {'most':>5}", file=out)
    print(f"{'':<14} {'':<{width}} {'before':>7} {'before':>6} {'after':>7} {'after':>5}", file=out)
    over = 0
    for group, name, old_copies, before_loads, new_copies, most in rows:
        mark = "  OVER" if most > limit else ""
        over += most > limit
        print(f"{group:<14} {name:<{width}} {old_copies:>7} {before_loads:>6} {new_copies:>7} {most:>5}{mark}", file=out)
    cloned = sum(1 for row in rows if row[4] > row[2])
    print(f"{len(rows)} registers, {cloned} cloned, {over} over {limit} loads: {'FAIL' if over else 'PASS'}", file=out)
    return over == 0, rows


# HAND-OFF LIST
def write_list(path, rows, before_path, after_path, limit):
    cloned = [row for row in rows if row[4] > row[2]]
    lines = [
        "Cloned registers",
        "================",
        "",
        f"Generated by ``scripts/check_fanout.py --list`` from the synthesized netlist ``{before_path}`` and the",
        f"final netlist ``{after_path}``. Loads are counted behind buffers and inverters, and the limit is {limit}.",
        "",
    ]
    if cloned:
        lines.append(f"{len(cloned)} of {len(rows)} registers have copies after the layout flow.")
    else:
        lines.append(f"No register needed cloning: each of the {len(rows)} registers keeps one copy, and the table gives "
                     f"its loads against the limit of {limit}.")
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    lines += [f"   * - {heading}" if index == 0 else f"     - {heading}" for index, heading in
              enumerate(["Group", "Register", "Copies before", "Loads before", "Copies after", "Most loads after"])]
    for group, name, old_copies, before_loads, new_copies, most in rows:
        cells = [group, f"``{name}``", old_copies, before_loads, new_copies, most]
        lines += [f"   * - {cell}" if index == 0 else f"     - {cell}" for index, cell in enumerate(cells)]
    Path(path).write_text("\n".join(lines) + "\n")


# SELF-TEST
def self_test(lef):
    groups = {"test": ["wide*", "narrow*"]}
    cases = [
        ("fanout_before.v", "fanout_after.def", groups, "pass"),
        ("fanout_before.v", "fanout_after.v", groups, "pass"),
        ("fanout_before.v", "fanout_over.def", groups, "fail"),
        ("fanout_before.v", "fanout_garbled.def", groups, "error"),
        ("fanout_before.v", "missing.def", groups, "error"),
        ("fanout_before.v", "fanout_after.def", {"test": ["absent*"]}, "error"),
    ]
    passed = failed = 0
    for before, after, chosen, outcome in cases:
        print(f"-- {before} against {after}, registers {chosen['test']}")
        try:
            result = "pass" if check(CASES / before, CASES / after, chosen, lef, 4, COPY, sys.stdout)[0] else "fail"
        except InputError as error:
            print(f"error: {error}")
            result = "error"
        good = result == outcome
        print(f"{'ok' if good else 'WRONG'}: gave {result}, expected {outcome}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(
        description="Loads of the pivot-row, scaled-column and lane-enable registers before and after cloning. "
                    "Loads are counted behind buffers and inverters.")
    parser.add_argument("--before", help="synthesized netlist (Verilog, or DEF by its .def suffix)")
    parser.add_argument("--after", help="placed DEF or netlist")
    parser.add_argument("--register", action="append", metavar="GROUP=PATTERN",
                        help="registers to check, by name with * as wildcard; replaces the built-in list")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the platform's)")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most loads a register may drive")
    parser.add_argument("--copy-suffix", default=COPY, help="regular expression of a copy's name suffix")
    parser.add_argument("--list", metavar="FILE", help="also write the registers as a reStructuredText table")
    parser.add_argument("--self-test", action="store_true", help="run on the cases in tests/cases/checks")
    arguments = parser.parse_args()

    lef = arguments.lef
    if not lef:
        platform = os.environ.get("FLOW_HOME")
        if not platform:
            print("error: FLOW_HOME is not set and no --lef is given", file=sys.stderr)
            return 2
        lef = [path for path in sorted(glob.glob(f"{platform}/platforms/asap7/lef/*.lef")) if "_tech_" not in path]
    try:
        if arguments.self_test:
            return 0 if self_test(lef) else 1
        if not arguments.before or not arguments.after:
            parser.error("give --before and --after")
        groups = REGISTERS
        if arguments.register:
            groups = defaultdict(list)
            for entry in arguments.register:
                group, _, text = entry.rpartition("=")
                groups[group or "registers"].append(text)
        passed, rows = check(arguments.before, arguments.after, groups, lef, arguments.limit, arguments.copy_suffix,
                             sys.stdout)
        if arguments.list:
            write_list(arguments.list, rows, arguments.before, arguments.after, arguments.limit)
        return 0 if passed else 1
    except (InputError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("register fanout: FAIL (input could not be read)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
