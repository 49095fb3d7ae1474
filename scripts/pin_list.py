#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
STATUSES = {"PLACED", "FIXED", "COVER"}
SUPPLY_USES = {"POWER", "GROUND"}
EDGES = ["left", "right", "bottom", "top", "inside"]
TOKEN = re.compile(r"[()]|[^\s()]+")
SHOWN_DIFFERENCES = 20


class InputError(Exception):
    pass


# DEF
def read_def_text(path):
    lines = []
    try:
        with open(path) as handle:
            for line in handle:
                lines.append(line)
                if line.startswith("END PINS"):
                    break
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    return "".join(lines)


def read_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise InputError(f"{where}: expected a point ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2]), index + 4
    except ValueError:
        raise InputError(f"{where}: point ( {tokens[index + 1]} {tokens[index + 2]} ) is not in integer units")


def parse_pin(statement, where):
    tokens = TOKEN.findall(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{where}: pin statement does not start with '- name'")
    pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "special": False,
           "ports": 0, "shapes": [], "status": None}
    where = f"{where}, pin {tokens[1]}"
    clauses = []
    for token in tokens[2:]:
        if token == "+":
            clauses.append([])
        elif not clauses:
            raise InputError(f"{where}: unexpected '{token}' before the first '+'")
        else:
            clauses[-1].append(token)
    for clause in clauses:
        keyword = clause[0] if clause else ""
        if keyword == "NET" and len(clause) == 2:
            pin["net"] = clause[1]
        elif keyword == "SPECIAL" and len(clause) == 1:
            pin["special"] = True
        elif keyword == "DIRECTION" and len(clause) == 2:
            pin["direction"] = clause[1]
        elif keyword == "USE" and len(clause) == 2:
            pin["use"] = clause[1]
        elif keyword == "PORT" and len(clause) == 1:
            pin["ports"] += 1
        elif keyword == "LAYER" and len(clause) >= 2:
            index = 2
            while index < len(clause) and clause[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            xlo, ylo, index = read_point(clause, index, where)
            xhi, yhi, index = read_point(clause, index, where)
            if index != len(clause):
                raise InputError(f"{where}: unexpected '{' '.join(clause[index:])}' after the LAYER rectangle")
            pin["shapes"].append((clause[1], xlo, ylo, xhi, yhi))
        elif keyword in STATUSES and len(clause) == 6:
            x, y, index = read_point(clause, 1, where)
            if clause[index] not in ORIENTATIONS:
                raise InputError(f"{where}: orientation {clause[index]} is not handled")
            if pin["status"]:
                raise InputError(f"{where}: more than one placement")
            pin["status"], pin["origin"], pin["orientation"] = keyword, (x, y), clause[index]
        elif keyword.startswith("ANTENNA"):
            continue
        else:
            raise InputError(f"{where}: cannot parse '+ {' '.join(clause)}'")
    return pin


def place_shape(pin, where):
    if pin["ports"] > 1:
        raise InputError(f"{where}: pin {pin['name']} has {pin['ports']} ports")
    if not pin["shapes"]:
        raise InputError(f"{where}: pin {pin['name']} has no LAYER rectangle")
    if len(pin["shapes"]) > 1:
        raise InputError(f"{where}: pin {pin['name']} has {len(pin['shapes'])} shapes")
    if not pin["status"]:
        raise InputError(f"{where}: pin {pin['name']} is not placed")
    layer, xlo, ylo, xhi, yhi = pin["shapes"][0]
    turn = ORIENTATIONS[pin["orientation"]]
    x0, y0 = turn(xlo, ylo)
    x1, y1 = turn(xhi, yhi)
    x, y = pin["origin"]
    return layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))


def parse_def(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if not die:
        raise InputError(f"{path}: no DIEAREA line")
    corners = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(corners) != 4:
        raise InputError(f"{path}: DIEAREA is not a rectangle")
    tracks = {}
    for axis, step, layers in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER ([^;]+);", text, re.M):
        for layer in layers.split():
            key = (layer, axis)
            tracks[key] = min(tracks.get(key, int(step)), int(step))
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no PINS section")
    body_line = text.count("\n", 0, section.start(2)) + 1
    pins = []
    supplies = []
    names = set()
    line = body_line
    for statement in section.group(2).split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        if not statement.strip():
            continue
        where = f"{path}:{start}"
        pin = parse_pin(statement, where)
        if pin["name"] in names:
            raise InputError(f"{where}: pin {pin['name']} appears twice")
        names.add(pin["name"])
        if pin["special"] or pin["use"] in SUPPLY_USES:
            supplies.append(pin["name"])
            continue
        pin["layer"], pin["rectangle"] = place_shape(pin, where)
        pins.append(pin)
    if len(pins) + len(supplies) != int(section.group(1)):
        raise InputError(f"{path}: PINS header says {section.group(1)}, section holds {len(pins) + len(supplies)}")
    return {"units": int(units.group(1)), "die": tuple(corners), "tracks": tracks, "pins": pins,
            "supplies": supplies}


# LIST
def write_list(design, def_path, list_path):
    lines = [
        f"# Generated by scripts/pin_list.py from release 1.1's final DEF ({def_path}). Do not edit by hand.",
        "# pin, net, direction, layer, xlo ylo xhi yhi in DEF units. Supply pins are left to the power grid.",
        f"UNITS\t{design['units']}",
        "DIEAREA\t" + "\t".join(str(value) for value in design["die"]),
        f"PINS\t{len(design['pins'])}",
    ]
    for pin in design["pins"]:
        fields = [pin["name"], pin["net"], pin["direction"], pin["layer"]] + [str(value) for value in pin["rectangle"]]
        lines.append("\t".join(fields))
    with open(list_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_list(path):
    units = die = count = None
    pins = []
    names = set()
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        try:
            if line.startswith("#"):
                continue
            elif fields[0] == "UNITS" and len(fields) == 2:
                units = int(fields[1])
            elif fields[0] == "DIEAREA" and len(fields) == 5:
                die = tuple(int(value) for value in fields[1:])
            elif fields[0] == "PINS" and len(fields) == 2:
                count = int(fields[1])
            elif len(fields) == 8:
                if fields[0] in names:
                    raise InputError(f"{path}:{number}: pin {fields[0]} appears twice")
                names.add(fields[0])
                pins.append({"name": fields[0], "net": fields[1], "direction": fields[2], "layer": fields[3],
                             "rectangle": tuple(int(value) for value in fields[4:])})
            else:
                raise InputError(f"{path}:{number}: cannot parse '{line}'")
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
    if units is None or die is None or count is None:
        raise InputError(f"{path}: UNITS, DIEAREA or PINS line missing")
    if count != len(pins):
        raise InputError(f"{path}: PINS line says {count}, list holds {len(pins)}")
    return {"units": units, "die": die, "pins": pins}


# COMPARISON
def edge_of(rectangle, die):
    xlo, ylo, xhi, yhi = rectangle
    for edge, hit in zip(EDGES, (xlo == die[0], xhi == die[2], ylo == die[1], yhi == die[3], True)):
        if hit:
            return edge


def edge_orders(pins, die):
    orders = {edge: [] for edge in EDGES}
    for pin in pins:
        xlo, ylo, xhi, yhi = pin["rectangle"]
        edge = edge_of(pin["rectangle"], die)
        key = (ylo, yhi, xlo, xhi) if edge in ("left", "right") else (xlo, xhi, ylo, yhi)
        orders[edge].append((key, pin["name"]))
    return {edge: [name for key, name in sorted(entries)] for edge, entries in orders.items()}


def differences(design, expected):
    found = []
    if design["units"] != expected["units"]:
        found.append(f"units: list {expected['units']}, DEF {design['units']}")
    if design["die"] != expected["die"]:
        found.append(f"die area: list {expected['die']}, DEF {design['die']}")
    placed = {pin["name"]: pin for pin in design["pins"]}
    listed = {pin["name"]: pin for pin in expected["pins"]}
    for pin in expected["pins"]:
        if pin["name"] not in placed:
            found.append(f"missing pin {pin['name']}")
            continue
        other = placed[pin["name"]]
        if other["layer"] != pin["layer"]:
            found.append(f"pin {pin['name']}: layer {other['layer']}, list {pin['layer']}")
        if other["rectangle"] != pin["rectangle"]:
            found.append(f"pin {pin['name']}: rectangle {other['rectangle']}, list {pin['rectangle']}")
    for pin in design["pins"]:
        if pin["name"] not in listed:
            found.append(f"extra pin {pin['name']}")
    common = set(placed) & set(listed)
    placed_orders = edge_orders([pin for pin in design["pins"] if pin["name"] in common], design["die"])
    listed_orders = edge_orders([pin for pin in expected["pins"] if pin["name"] in common], expected["die"])
    for edge in EDGES:
        if placed_orders[edge] == listed_orders[edge]:
            continue
        pairs = zip(placed_orders[edge] + [None], listed_orders[edge] + [None])
        position, (actual, wanted) = next((index, pair) for index, pair in enumerate(pairs) if pair[0] != pair[1])
        found.append(f"pin order on {edge} edge differs at position {position}: {actual}, list {wanted}")
    return found


def check(design, expected, def_path, list_path):
    found = differences(design, expected)
    for line in found[:SHOWN_DIFFERENCES]:
        print(line)
    if len(found) > SHOWN_DIFFERENCES:
        print(f"... and {len(found) - SHOWN_DIFFERENCES} more")
    if found:
        print(f"FAIL: {len(found)} difference{'s' * (len(found) > 1)} between {def_path} and {list_path}")
        return False
    edges = edge_orders(design["pins"], design["die"])
    counts = ", ".join(f"{edge} {len(names)}" for edge, names in edges.items() if names)
    print(f"PASS: {len(design['pins'])} pins of {def_path} match {list_path} in layer, rectangle, order by edge "
          f"({counts}) and die area; supply pins not compared: {' '.join(design['supplies']) or 'none'}")
    return True


# SELF-TEST
def pin_statement(text, name):
    match = re.search(r"^\s*- " + re.escape(name) + r" [^;]*;\n", text, re.M)
    if not match:
        raise InputError(f"self-test: pin {name} not found in the DEF text")
    return match


def replace_origin(statement, origin):
    return re.sub(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \)", lambda match: f"+ {match.group(1)} ( {origin[0]} {origin[1]} )",
                  statement, count=1)


def self_test(def_path, list_path):
    text = read_def_text(def_path)
    design = parse_def(text, def_path)
    expected = read_list(list_path)
    print(f"self-test: good DEF {def_path}")
    if not check(design, expected, def_path, list_path):
        return False

    orders = edge_orders(design["pins"], design["die"])
    edge = max(EDGES[:4], key=lambda name: len(orders[name]))
    pins = {pin["name"]: pin for pin in design["pins"]}
    names = orders[edge]
    middle = len(names) // 2
    first = names[middle]
    neighbour = next((name for name in names[middle + 1:] + names[:middle][::-1]
                      if pins[name]["layer"] == pins[first]["layer"]), None)
    if neighbour is None:
        raise InputError(f"self-test: no pin on the {edge} edge shares layer {pins[first]['layer']} with {first}")
    axis = "X" if edge in ("bottom", "top") else "Y"
    step = design["tracks"].get((pins[first]["layer"], axis))
    if not step:
        raise InputError(f"self-test: no {axis} tracks for layer {pins[first]['layer']} in {def_path}")

    cases = []
    match = pin_statement(text, first)
    x, y = pins[first]["origin"]
    moved = replace_origin(match.group(0), (x + step, y) if axis == "X" else (x, y + step))
    cases.append((f"pin {first} moved by one {pins[first]['layer']} track ({step}) along the {edge} edge",
                  text[:match.start()] + moved + text[match.end():]))

    match_first = pin_statement(text, first)
    match_second = pin_statement(text, neighbour)
    swapped = {match_first.span(): replace_origin(match_first.group(0), pins[neighbour]["origin"]),
               match_second.span(): replace_origin(match_second.group(0), pins[first]["origin"])}
    swapped_text = text
    for (start, end), statement in sorted(swapped.items(), reverse=True):
        swapped_text = swapped_text[:start] + statement + swapped_text[end:]
    cases.append((f"pins {first} and {neighbour} swapped on the {edge} edge", swapped_text))

    removed = text[:match.start()] + text[match.end():]
    removed = re.sub(r"^PINS (\d+) ;", lambda header: f"PINS {int(header.group(1)) - 1} ;", removed, count=1, flags=re.M)
    cases.append((f"pin {first} removed", removed))

    passed = True
    for description, bad_text in cases:
        print(f"self-test: {description}")
        if check(parse_def(bad_text, f"{def_path} ({description})"), expected, "the altered DEF", list_path):
            print(f"self-test FAIL: the check passed a DEF with {description}")
            passed = False
    print("self-test PASS: good DEF passed, every altered copy failed" if passed else "self-test FAIL")
    return passed


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Write or check the list of block pins taken from a DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write LIST from the PINS section of DEF")
    write.add_argument("def_path", metavar="DEF")
    write.add_argument("list_path", metavar="LIST")
    compare = commands.add_parser("check", help="compare the pins of DEF with LIST")
    compare.add_argument("--self-test", action="store_true", help="also check altered copies of DEF, which must fail")
    compare.add_argument("def_path", metavar="DEF")
    compare.add_argument("list_path", metavar="LIST")
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            design = parse_def(read_def_text(arguments.def_path), arguments.def_path)
            write_list(design, arguments.def_path, arguments.list_path)
            print(f"wrote {len(design['pins'])} pins to {arguments.list_path}; "
                  f"supply pins left out: {' '.join(design['supplies']) or 'none'}")
            return 0
        if arguments.self_test:
            return 0 if self_test(arguments.def_path, arguments.list_path) else 1
        design = parse_def(read_def_text(arguments.def_path), arguments.def_path)
        return 0 if check(design, read_list(arguments.list_path), arguments.def_path, arguments.list_path) else 1
    except InputError as error:
        print(f"pin_list.py: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
