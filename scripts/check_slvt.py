#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 25.0
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = ["FILLER*", "DECAP*", "TAPCELL*"]
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
            "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][\w?]+|'[01xzXZ]|\d+|\"[^\"]*\"|\S")
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "checks"


class InputError(Exception):
    pass


# VERILOG NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        line = line.split("//", 1)[0]
        if line.lstrip().startswith("`"):
            continue
        found.extend((word, number) for word in TOKEN.findall(line))
    return found


def skip_group(words, index, opening, closing):
    depth = 0
    while index < len(words):
        if words[index][0] == opening:
            depth += 1
        elif words[index][0] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise InputError(f"unbalanced '{opening}' from line {words[-1][1] if words else 0}")


def skip_statement(words, index):
    while index < len(words) and words[index][0] != ";":
        if words[index][0] in "({[":
            index = skip_group(words, index, words[index][0], {"(": ")", "{": "}", "[": "]"}[words[index][0]])
        else:
            index += 1
    if index >= len(words):
        raise InputError("statement without ';' at the end of the file")
    return index + 1


def is_name(word):
    return word.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", word) is not None


def read_verilog(path):
    words = tokens(path.read_text())
    modules = {}
    index = 0
    while index < len(words):
        word, line = words[index]
        if word != "module":
            raise InputError(f"line {line}: expected 'module', found '{word}'")
        if index + 1 >= len(words) or not is_name(words[index + 1][0]):
            raise InputError(f"line {line}: module without a name")
        name = words[index + 1][0]
        cells = Counter()
        index = skip_statement(words, index + 2)
        while True:
            if index >= len(words):
                raise InputError(f"module {name} has no endmodule")
            word, line = words[index]
            if word == "endmodule":
                index += 1
                break
            if word in KEYWORDS:
                index = skip_statement(words, index)
                continue
            if not is_name(word):
                raise InputError(f"line {line}: unexpected '{word}'")
            master = word
            index += 1
            if index < len(words) and words[index][0] == "#":
                index = skip_group(words, index + 1, "(", ")")
            while True:
                if index + 1 >= len(words) or not is_name(words[index][0]):
                    raise InputError(f"line {line}: instance of {master} without a name")
                index += 1
                if words[index][0] == "[":
                    index = skip_group(words, index, "[", "]")
                if index >= len(words) or words[index][0] != "(":
                    raise InputError(f"line {line}: instance of {master} without connections")
                index = skip_group(words, index, "(", ")")
                cells[master] += 1
                if index < len(words) and words[index][0] == ",":
                    index += 1
                    continue
                break
            if index >= len(words) or words[index][0] != ";":
                raise InputError(f"line {line}: instance of {master} does not end in ';'")
            index += 1
        modules[name] = cells
    if not modules:
        raise InputError("no module")
    used = {master for cells in modules.values() for master in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"expected one top module, found {len(tops)}")

    def flatten(name, seen):
        if name in seen:
            raise InputError(f"module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, inner in flatten(master, seen | {name}).items():
                    total[leaf] += inner * count
            else:
                total[master] += count
        return total

    return flatten(tops[0], frozenset())


# DEF
def read_def(path):
    text = path.read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not match:
        raise InputError("no COMPONENTS section")
    declared = int(match.group(1))
    cells = Counter()
    for statement in match.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            raise InputError(f"unreadable component: {' '.join(fields)[:80]}")
        cells[fields[2]] += 1
    if sum(cells.values()) != declared:
        raise InputError(f"COMPONENTS declares {declared} cells and lists {sum(cells.values())}")
    return cells


# COUNT
def share(cells, macros):
    counts = Counter()
    left_out = Counter()
    for master, count in cells.items():
        flavor = FLAVOR_SUFFIX.search(master)
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in macros):
            left_out["macros"] += count
        elif not flavor:
            raise InputError(f"{master} is neither a cell of the kit nor a listed macro")
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_ONLY):
            left_out["fill, tap and decap cells"] += count
        else:
            counts[FLAVORS[flavor.group(1)]] += count
    return counts, left_out


def check(path, macros, limit, out):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    reader = read_def if path.suffix.lower() == ".def" else read_verilog
    try:
        cells = reader(path)
        counts, left_out = share(cells, macros)
    except InputError as error:
        raise InputError(f"{path}: {error}") from None
    total = sum(counts.values())
    if total == 0:
        raise InputError(f"{path}: no standard cells")
    percent = 100.0 * counts["SLVT"] / total
    print(f"{path}: {total} cells", file=out)
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavor] or flavor != "SRAM":
            print(f"  {flavor:<5} {counts[flavor]:>8} {100.0 * counts[flavor] / total:6.1f}%", file=out)
    for kind, count in sorted(left_out.items()):
        print(f"  not counted: {count} {kind}", file=out)
    passed = percent <= limit
    print(f"SLVT share {percent:.1f}% (at most {limit:g}%): {'PASS' if passed else 'FAIL'}", file=out)
    return passed


# SELF-TEST
def self_test(macros):
    expected = [
        ("slvt_under.v", "pass"),
        ("slvt_under.def", "pass"),
        ("slvt_over.v", "fail"),
        ("slvt_garbled.v", "error"),
        ("slvt_truncated.def", "error"),
        ("slvt_unknown_cell.v", "error"),
        ("missing.v", "error"),
    ]
    passed = failed = 0
    for name, outcome in expected:
        try:
            result = "pass" if check(CASES / name, macros, LIMIT_PERCENT, sys.stdout) else "fail"
        except InputError as error:
            print(f"error: {error}")
            result = "error"
        good = result == outcome
        print(f"{'ok' if good else 'WRONG'}: {name} gave {result}, expected {outcome}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or DEF.")
    parser.add_argument("design", nargs="?", help="Verilog netlist, or DEF (by its .def suffix)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram*"], help="masters left out as macros")
    parser.add_argument("--self-test", action="store_true", help="run on the cases in tests/cases/checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test(arguments.macro) else 1
    if not arguments.design:
        parser.error("name a netlist or DEF")
    try:
        return 0 if check(arguments.design, arguments.macro, arguments.limit, sys.stdout) else 1
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("SLVT share: FAIL (input could not be read)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
