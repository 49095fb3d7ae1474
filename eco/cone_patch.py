#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys

import numpy
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
CELL = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN_GROUP = re.compile(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
CONSTANT = re.compile(r"^1'b([01])$")
FLAVOR = re.compile(r"(x\d+(p\d+)?f?|xp\d+)?_ASAP7_75t_(R|L|SL)$")

WORDS = 256                        # 16,384 random input vectors
BIASES = (0.5, 0.5, 0.9, 0.1, 0.75, 0.25, 0.97, 0.03)  # chance of a 1, by word
ALL_ONES = numpy.uint64(0xFFFFFFFFFFFFFFFF)
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"   # the flow's scan flop, with QN like the synthesized DFFHQN
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first\s+(\S+)\s+last\s+(\S+)\s*$")


class PatchError(Exception):
    pass


# LIBRARY
def read_library(paths):
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cells = list(CELL.finditer(text))
        for index, match in enumerate(cells):
            body = text[match.end():cells[index + 1].start() if index + 1 < len(cells) else len(text)]
            pins = {}
            groups = list(PIN_GROUP.finditer(body))
            for number, group in enumerate(groups):
                end = groups[number + 1].start() if number + 1 < len(groups) else len(body)
                direction = DIRECTION.search(body, group.end(), end)
                if direction:
                    pins.setdefault(group.group(2), direction.group(1))
                function = FUNCTION.search(body, group.end(), end)
                if function and direction and direction.group(1) == "output":
                    functions[(match.group(1), group.group(2))] = compile_function(function.group(1))
            directions[match.group(1)] = pins
            if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body) or \
                    match.group(1).startswith("fakeram"):
                sequential.add(match.group(1))
    if not directions:
        raise PatchError("no cell read from the libraries")
    return directions, functions, sequential


# A Liberty function as a Python expression on arrays of random words.
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]+", expression):
        raise PatchError(f"cannot read the cell function '{text}'")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        constant = expression.strip() == "1"
        return names, lambda values, width: numpy.full(width, ALL_ONES if constant else 0, dtype=numpy.uint64)
    code = compile(expression, "<liberty>", "eval")
    return names, lambda values, width: eval(code, {}, values)


# NETLIST
def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() + (" " if part.strip().startswith("\\") else "")
                for part in expression[1:-1].split(",")]
    return [expression]


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, library):
        directions, functions, sequential = library
        text = Path(path).read_text()
        self.path = path
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}          # name -> (master, {pin: net})
        self.driver = {}         # net -> (cell, pin), or ("port", name)
        self.loads = defaultdict(list)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "assign"):
                continue
            name = net_name(name)
            if master not in directions:
                raise PatchError(f"{path}: cell {name} of unknown master {master}")
            pins = {}
            for pin, expression in PIN.findall(body):
                parts = bits(expression)
                if len(parts) == 1:
                    pins[pin] = net_name(parts[0])
                else:
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions[master].get(pin.split("[")[0])
                if direction is None:
                    raise PatchError(f"{path}: {master} has no pin {pin}")
                if CONSTANT.match(net):
                    continue
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        if not self.cells:
            raise PatchError(f"{path}: no cell read")

    def is_sequential(self, cell):
        return self.cells[cell][0] in self.sequential

    def direction(self, cell, pin):
        return self.directions[self.cells[cell][0]][pin.split("[")[0]]

    def inputs(self, cell):
        return sorted((pin, net) for pin, net in self.cells[cell][1].items() if self.direction(cell, pin) == "input")

    def outputs(self, cell):
        return sorted((pin, net) for pin, net in self.cells[cell][1].items() if self.direction(cell, pin) == "output")

    def roots(self):
        found = {}
        for cell, (master, pins) in self.cells.items():
            if master in self.sequential:
                for pin, net in self.inputs(cell):
                    found[(cell, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


def function_of(master):
    return FLAVOR.sub("", master)


# RANDOM SIMULATION
# Every register output and input port gets the same random words in each netlist, by name, and each
# net's words follow from the cell functions. Equal words mark equal logic, since syntheses of the same
# RTL name and shape their gates differently. Each word has its own chance of a 1 at every input, so wide
# decodes and enables are hit too: with even chances alone, two address decodes behind a write enable
# matched in 8,192 vectors and differed. The patch is proved afterwards by the equivalence check.
LEAVES = {}
WEIGHTS = (1 << numpy.arange(64, dtype=numpy.uint64)).astype(numpy.uint64)


def leaf(name):
    if name not in LEAVES:
        seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
        generator = numpy.random.default_rng(seed)
        chances = numpy.resize(numpy.array(BIASES), WORDS)[generator.permutation(WORDS)]
        ones = generator.random((WORDS, 64)) < chances[:, None]
        LEAVES[name] = (ones.astype(numpy.uint64) * WEIGHTS).sum(axis=1, dtype=numpy.uint64)
    return LEAVES[name]


def constant(net):
    return numpy.full(WORDS, ALL_ONES if net.endswith("1") else 0, dtype=numpy.uint64)


class Values:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if CONSTANT.match(net):
            return constant(net)
        netlist = self.netlist
        stack = [net]
        while stack:
            if len(stack) > 4 * len(netlist.driver) + 16:
                raise PatchError(f"{netlist.path}: combinational loop behind {net}")
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.memo[current] = leaf("undriven:" + current)
            elif driver[0] == "port":
                self.memo[current] = leaf("port:" + driver[1])
            elif netlist.is_sequential(driver[0]):
                self.memo[current] = leaf(f"register:{driver[0]}:{driver[1]}")
            else:
                cell, pin = driver
                pending = [n for _, n in netlist.inputs(cell) if not CONSTANT.match(n) and n not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                master = netlist.cells[cell][0]
                if (master, pin) not in netlist.functions:
                    raise PatchError(f"{netlist.path}: no function for {master}/{pin}")
                names, function = netlist.functions[(master, pin)]
                values = {name: self.memo.get(n) if not CONSTANT.match(n) else constant(n)
                          for name, n in netlist.inputs(cell) if name in names}
                if set(values) != set(names):
                    raise PatchError(f"{netlist.path}: {cell} ({master}) has inputs {sorted(values)}, its function needs {names}")
                self.memo[current] = function(values, WORDS)
            stack.pop()
        return self.memo[net]


def key(words):
    return words.tobytes()


# EXACT COMPARISON
# Equal words can still hide two rare functions that differ: the first patch of run r15 took a START decode
# for one that also needed the CLEAR bit, and 16,384 biased vectors never set the one without the other.
# Every net reused for its words, every take-over and every changed register input is therefore compared
# again, on all combinations of its cone's inputs where there are at most EXACT_INPUTS of them, and on a
# fresh set of biased vectors with other seeds where there are more.
EXACT_INPUTS = 20
FRESH_WORDS = 4096                 # 262,144 vectors
FRESH = {}


def fresh_leaf(name):
    if name not in FRESH:
        seed = int.from_bytes(hashlib.sha256(("fresh:" + name).encode()).digest()[:8], "little")
        generator = numpy.random.default_rng(seed)
        chances = numpy.resize(numpy.array(BIASES), FRESH_WORDS)[generator.permutation(FRESH_WORDS)]
        ones = generator.random((FRESH_WORDS, 64)) < chances[:, None]
        FRESH[name] = (ones.astype(numpy.uint64) * WEIGHTS).sum(axis=1, dtype=numpy.uint64)
    return FRESH[name]


def all_combinations(names):
    total = 1 << len(names)
    vectors = numpy.arange(max(total, 64), dtype=numpy.uint64) % numpy.uint64(total)
    leaves = {}
    for index, name in enumerate(names):
        ones = ((vectors >> numpy.uint64(index)) & numpy.uint64(1)).astype(numpy.uint8)
        leaves[name] = numpy.packbits(ones, bitorder="little").view(numpy.uint64)
    return leaves


class Exact:
    def __init__(self):
        self.exhaustive = 0
        self.random = 0

    # overrides: net of the first netlist -> (netlist, net) whose logic stands in for it
    def support(self, netlist, net, overrides):
        found = set()
        seen = set()
        stack = [(netlist, net, overrides)]
        while stack:
            current_netlist, current, current_overrides = stack.pop()
            if CONSTANT.match(current) or (id(current_netlist), current) in seen:
                continue
            seen.add((id(current_netlist), current))
            if current in current_overrides:
                other_netlist, other_net = current_overrides[current]
                stack.append((other_netlist, other_net, {}))
                continue
            driver = current_netlist.driver.get(current)
            if driver is None:
                found.add("undriven:" + current)
            elif driver[0] == "port":
                found.add("port:" + driver[1])
            elif current_netlist.is_sequential(driver[0]):
                found.add(f"register:{driver[0]}:{driver[1]}")
            else:
                stack.extend((current_netlist, n, current_overrides) for _, n in current_netlist.inputs(driver[0]))
        return found

    def evaluate(self, netlist, net, leaves, overrides):
        width = len(next(iter(leaves.values()))) if leaves else 1
        memo = {}

        def constant_words(name):
            return numpy.full(width, ALL_ONES if name.endswith("1") else 0, dtype=numpy.uint64)

        stack = [(netlist, net, overrides)]
        while stack:
            current_netlist, current, current_overrides = stack[-1]
            slot = (id(current_netlist), current)
            if slot in memo or CONSTANT.match(current):
                stack.pop()
                continue
            if current in current_overrides:
                other_netlist, other_net = current_overrides[current]
                other = (id(other_netlist), other_net)
                if other in memo or CONSTANT.match(other_net):
                    memo[slot] = memo[other] if other in memo else constant_words(other_net)
                    stack.pop()
                else:
                    stack.append((other_netlist, other_net, {}))
                continue
            driver = current_netlist.driver.get(current)
            if driver is None:
                memo[slot] = leaves["undriven:" + current]
            elif driver[0] == "port":
                memo[slot] = leaves["port:" + driver[1]]
            elif current_netlist.is_sequential(driver[0]):
                memo[slot] = leaves[f"register:{driver[0]}:{driver[1]}"]
            else:
                cell, pin = driver
                pending = [n for _, n in current_netlist.inputs(cell)
                           if not CONSTANT.match(n) and (id(current_netlist), n) not in memo]
                if pending:
                    stack.extend((current_netlist, n, current_overrides) for n in pending)
                    continue
                master = current_netlist.cells[cell][0]
                names, function = current_netlist.functions[(master, pin)]
                values = {name: memo[(id(current_netlist), n)] if not CONSTANT.match(n) else constant_words(n)
                          for name, n in current_netlist.inputs(cell) if name in names}
                memo[slot] = function(values, width)
            stack.pop()
        if CONSTANT.match(net):
            return constant_words(net)
        return memo[(id(netlist), net)]

    def equal(self, first, first_net, second, second_net, overrides=None):
        overrides = overrides or {}
        names = sorted(self.support(first, first_net, overrides) | self.support(second, second_net, {}))
        if len(names) <= EXACT_INPUTS:
            leaves = all_combinations(names)
            self.exhaustive += 1
        else:
            leaves = {name: fresh_leaf(name) for name in names}
            self.random += 1
        if not leaves:
            leaves = {"none": numpy.zeros(1, dtype=numpy.uint64)}
        return numpy.array_equal(self.evaluate(first, first_net, leaves, overrides),
                                 self.evaluate(second, second_net, leaves, {}))


# PATCH
class Patch:
    def __init__(self, old, new, routed, locations):
        self.old = old
        self.new = new
        self.routed = routed
        self.locations = locations
        self.old_values = Values(old)
        self.new_values = Values(new)
        self.routed_values = Values(routed)
        self.cells = {}            # added gate -> (master, {pin: patched net})
        self.nets = {}             # new-synthesis net -> patched net
        self.new_nets = []
        self.reconnect = {}        # (routed cell, pin) -> patched net
        self.flops = []
        self.removed = []
        self.reused = 0
        self.substitutions = []    # (routed net, new-synthesis net)
        self.tainted = set()       # routed nets whose words a substitution changes
        self.exact = Exact()
        self.overrides = {}        # routed net -> (new netlist, net) of each take-over

    def changed_roots(self):
        old_roots = self.old.roots()
        new_roots = self.new.roots()
        for root in old_roots:
            if root not in new_roots:
                raise PatchError(f"{root[0]}/{root[1]} is gone from the new netlist, which the patch does not handle")
        return [root for root, net in sorted(new_roots.items())
                if root not in old_roots
                or key(self.new_values.of(net)) != key(self.old_values.of(old_roots[root]))]

    # Routed nets by their words, for reuse as cut points. Constant words are never matched.
    def build_index(self):
        self.routed_by_value = defaultdict(list)
        zero = key(constant("1'b0"))
        one = key(constant("1'b1"))
        for net, driver in self.routed.driver.items():
            if driver[0] != "port" and self.routed.is_sequential(driver[0]) and driver[1] not in ("QN", "Q"):
                continue
            words = key(self.routed_values.of(net))
            if words not in (zero, one):
                self.routed_by_value[words].append(net)

    def distance(self, net, target):
        driver = self.routed.driver[net]
        where = self.locations.get(driver[1] if driver[0] == "port" else driver[0])
        if where is None or target is None:
            return float("inf")
        return abs(where[0] - target[0]) + abs(where[1] - target[1])

    def depth(self, net):
        count = 0
        while True:
            cell, pin = self.routed.driver[net]
            if cell == "port" or self.routed.is_sequential(cell):
                return count
            master = self.routed.cells[cell][0]
            inputs = self.routed.inputs(cell)
            if not function_of(master).startswith(("BUF", "HB")) or len(inputs) != 1:
                return count
            net = inputs[0][1]
            count += 1

    def resolve(self, net, target):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            if CONSTANT.match(current):
                raise PatchError(f"constant {current} on a changed cone: a tie cell is needed")
            candidates = [n for n in self.routed_by_value.get(key(self.new_values.of(current)), [])
                          if n not in self.tainted]
            # A port's buffered net is taken before the port itself, then the nearest driver, where each
            # buffer between the source and the net counts 5 um nearer, so hold buffers stay in the path.
            candidates.sort(key=lambda n: (self.routed.driver[n][0] == "port",
                                           self.distance(n, target) - 5000 * self.depth(n), n))
            chosen = next((n for n in candidates
                           if self.exact.equal(self.routed, n, self.new, current, self.overrides)), None)
            if chosen is not None:
                self.nets[current] = chosen
                self.reused += 1
                stack.pop()
                continue
            cell, pin = self.new.driver[current]
            if cell == "port":
                raise PatchError(f"port {pin} not found in the routed design")
            if self.new.is_sequential(cell):
                if cell in self.routed.cells:
                    raise PatchError(f"register {cell} output does not match the routed design")
                self.nets[current] = f"{cell}_{pin}"
                self.new_nets.append(self.nets[current])
                stack.pop()
                continue
            pending = [n for _, n in self.new.inputs(cell) if n not in self.nets]
            if pending:
                stack.extend(pending)
                continue
            master, pins = self.new.cells[cell]
            name = f"eco_cell_{len(self.cells) + 1}"
            patched = {}
            for cell_pin, cell_net in pins.items():
                if self.new.direction(cell, cell_pin) == "output":
                    if cell_net == current:
                        patched[cell_pin] = f"eco_net_{len(self.new_nets) + 1}"
                        self.new_nets.append(patched[cell_pin])
                else:
                    patched[cell_pin] = self.nets[cell_net]
            self.cells[name] = (master, patched)
            self.nets[current] = patched[pin]
            stack.pop()

    def make(self):
        self.changed = self.changed_roots()
        if not self.changed:
            raise PatchError("the two syntheses have no changed register input or output port")
        self.build_index()
        for cell, pin in self.changed:
            if cell == "port":
                raise PatchError(f"output port {pin} changed, which the patch does not handle")
        fixed = self.rectify()
        for routed_net, new_net in self.substitutions:
            self.resolve(new_net, self.locations.get(self.routed.driver[routed_net][0]))
            for cell, pin in self.routed.loads[routed_net]:
                self.reconnect[(cell, pin)] = self.nets[new_net]
        for cell, pin in self.changed:
            if (cell, pin) in fixed or (cell not in self.routed.cells and pin == "CLK"):
                continue
            net = self.new.cells[cell][1][pin]
            self.resolve(net, self.locations.get(cell))
            if cell in self.routed.cells:
                self.reconnect[(cell, pin)] = self.nets[net]
            elif cell not in [flop for flop, _ in self.flops]:
                self.flops.append((cell, self.new.cells[cell][0]))
        self.sweep()

    # REPAIR AT A FEW NETS
    # Where the change sits in a few nets, taking the loads of an old net over to a new one mends every changed
    # register behind it, and the rest of their cones stays. Old nets whose logic is gone from the new synthesis
    # are paired with new nets whose logic is not in the routed design, closest words first. A pair is taken
    # when it mends changed registers and spoils no other; the cones of what is left are copied whole.
    def fanout(self, net):
        cells = set()
        roots = []
        stack = [net]
        while stack:
            for cell, pin in self.routed.loads.get(stack.pop(), []):
                if cell == "port":
                    roots.append(("port", pin))
                elif self.routed.is_sequential(cell):
                    roots.append((cell, pin))
                elif cell not in cells:
                    cells.add(cell)
                    stack.extend(n for _, n in self.routed.outputs(cell))
        return cells, roots

    def cone_nets(self, netlist, values, nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found or CONSTANT.match(net):
                continue
            found.add(net)
            driver = netlist.driver.get(net)
            if driver and driver[0] != "port" and not netlist.is_sequential(driver[0]):
                stack.extend(n for _, n in netlist.inputs(driver[0]))
        return found

    def rectify(self):
        new_roots = self.new.roots()
        targets = {root: key(self.new_values.of(net)) for root, net in new_roots.items()
                   if root[0] == "port" or root[0] in self.routed.cells}
        changed = {root for root in self.changed if root in targets}
        if not changed:
            return set()
        new_keys = set()
        for net in self.new.driver:
            new_keys.add(key(self.new_values.of(net)))
        old_nets = [net for net in self.cone_nets(self.routed, self.routed_values,
                                                  [self.routed.cells[c][1][p] for c, p in changed])
                    if net in self.routed.driver and self.routed.driver[net][0] != "port"
                    and not self.routed.is_sequential(self.routed.driver[net][0])
                    and key(self.routed_values.of(net)) not in new_keys
                    and all(p.split("[")[0] not in ("SI", "SE", "CLK") for _, p in self.routed.loads[net])]
        new_nets = [net for net in self.cone_nets(self.new, self.new_values,
                                                  [self.new.cells[c][1][p] for c, p in changed])
                    if key(self.new_values.of(net)) not in self.routed_by_value]
        if not old_nets or not new_nets:
            return set()
        old_words = numpy.array([self.routed_values.of(n) for n in old_nets])
        new_words = numpy.array([self.new_values.of(n) for n in new_nets])
        pairs = []
        for index, words in enumerate(old_words):
            differing = numpy.bitwise_xor(new_words, words)
            counts = numpy.unpackbits(differing.view(numpy.uint8), axis=1).sum(axis=1)
            for other in numpy.argsort(counts)[:8]:
                pairs.append((int(counts[other]), old_nets[index], new_nets[other]))
        pairs.sort()
        base = dict(self.routed_values.memo)
        overrides = {}
        rejected = set()
        wrong = set(changed)
        while wrong:
            best = None
            for distance, old, new in pairs[:400]:
                if old in overrides or (old, new) in rejected:
                    continue
                cells, roots = self.fanout(old)
                if not any(root in wrong for root in roots):
                    continue
                values = Values(self.routed)
                values.memo = dict(base)
                for cell in cells:
                    for _, net in self.routed.outputs(cell):
                        values.memo.pop(net, None)
                values.memo[old] = self.new_values.of(new)
                mended = 0
                spoiled = False
                for root in roots:
                    if root not in targets:
                        continue
                    net = root[1] if root[0] == "port" else self.routed.cells[root[0]][1][root[1]]
                    right = key(values.of(net)) == targets[root]
                    if root in wrong and right:
                        mended += 1
                    elif root not in wrong and not right:
                        spoiled = True
                        break
                if not spoiled and mended and (best is None or mended > best[0]):
                    best = (mended, old, new, values, cells)
            if best is None:
                break
            mended, old, new, values, cells = best

            # every register input behind the take-over that its words call right must be right exactly
            trial = dict(self.overrides)
            trial[old] = (self.new, new)
            _, roots = self.fanout(old)
            exact = True
            for root in roots:
                if root not in targets:
                    continue
                net = root[1] if root[0] == "port" else self.routed.cells[root[0]][1][root[1]]
                if key(values.of(net)) != targets[root]:
                    continue
                new_net = root[1] if root[0] == "port" else self.new.cells[root[0]][1][root[1]]
                if not self.exact.equal(self.routed, net, self.new, new_net, trial):
                    exact = False
                    break
            if not exact:
                rejected.add((old, new))
                continue
            self.overrides = trial
            self.substitutions.append((old, new))
            overrides[old] = new
            self.tainted.add(old)
            for cell in cells:
                self.tainted.update(net for _, net in self.routed.outputs(cell))
            base = values.memo
            for root in list(wrong):
                net = root[1] if root[0] == "port" else self.routed.cells[root[0]][1][root[1]]
                if key(values.of(net)) == targets[root]:
                    wrong.discard(root)
        return changed - wrong

    # Gates of the old cones that drive nothing once the changed pins are reconnected.
    def sweep(self):
        loads = defaultdict(set)
        for net, users in self.routed.loads.items():
            loads[net].update(users)
        for cell, pin in self.reconnect:
            loads[self.routed.cells[cell][1][pin]].discard((cell, pin))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.new.directions[master][pin.split("[")[0]] == "input":
                    loads[net].add((name, pin))
        for flop, _ in self.flops:
            loads[self.nets[self.new.cells[flop][1]["D"]]].add((flop, "D"))
        cone = set()
        stack = [self.routed.cells[cell][1][pin] for cell, pin in self.reconnect]
        while stack:
            driver = self.routed.driver.get(stack.pop())
            if driver is None or driver[0] == "port" or driver[0] in cone or self.routed.is_sequential(driver[0]):
                continue
            cone.add(driver[0])
            stack.extend(n for _, n in self.routed.inputs(driver[0]))
        dead = set()
        changed = True
        while changed:
            changed = False
            for cell in sorted(cone - dead):
                if all(not loads[net] for _, net in self.routed.outputs(cell)):
                    dead.add(cell)
                    changed = True
                    for pin, net in self.routed.inputs(cell):
                        loads[net].discard((cell, pin))
        self.removed = sorted(dead)

    # The patched routed netlist, simulated again, must give every root of the new synthesis its words.
    def check(self):
        cells = {name: (master, dict(pins)) for name, (master, pins) in self.routed.cells.items()
                 if name not in self.removed}
        for (cell, pin), net in self.reconnect.items():
            cells[cell][1][pin] = net
        for name, (master, pins) in self.cells.items():
            cells[name] = (master, pins)
        for flop, master in self.flops:
            pins = self.new.cells[flop][1]
            cells[flop] = (master, {"D": self.nets[pins["D"]], "QN": self.nets[pins["QN"]], "CLK": "clk"})
        patched = Netlist.__new__(Netlist)
        patched.path = "patched netlist"
        patched.ports = self.routed.ports
        patched.cells = cells
        patched.directions = self.routed.directions
        patched.functions = self.routed.functions
        patched.sequential = self.routed.sequential
        patched.driver = {}
        patched.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if CONSTANT.match(net):
                    continue
                if patched.direction(name, pin) == "output":
                    patched.driver[net] = (name, pin)
                else:
                    patched.loads[net].append((name, pin))
        for port, direction in patched.ports.items():
            if direction == "input":
                patched.driver[port] = ("port", port)
            else:
                patched.loads[port].append(("port", port))
        values = Values(patched)
        misses = []
        for (cell, pin), net in self.new.roots().items():
            if cell == "port" or (cell not in self.routed.cells and pin == "CLK") or pin in ("SE", "SI"):
                continue
            target = cells[cell][1][pin]
            if key(values.of(target)) != key(self.new_values.of(net)):
                misses.append(f"{cell}/{pin}")
        if misses:
            raise PatchError(f"the patched netlist differs from the new synthesis at {len(misses)} pins: {misses[:5]}")

        # roots whose cone holds a new gate or a reconnected pin, compared exactly
        touched = set()
        stack = [net for name in self.cells for _, net in patched.outputs(name)]
        stack += [net for flop, _ in self.flops for _, net in patched.outputs(flop)]
        stack += [net for (cell, pin), net in self.reconnect.items()]
        roots = set((cell, pin) for cell, pin in self.reconnect)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in patched.loads.get(net, []):
                if cell == "port" or patched.is_sequential(cell):
                    roots.add((cell, pin))
                elif cell not in touched:
                    touched.add(cell)
                    stack.extend(n for _, n in patched.outputs(cell))
        roots.update((flop, "D") for flop, _ in self.flops)
        new_roots = self.new.roots()
        wrong = []
        compared = 0
        for root in sorted(roots):
            if root not in new_roots or root[1] in ("SE", "SI", "CLK"):
                continue
            target = root[1] if root[0] == "port" else cells[root[0]][1][root[1]]
            compared += 1
            if not self.exact.equal(patched, target, self.new, new_roots[root]):
                wrong.append(f"{root[0]}/{root[1]}")
        if wrong:
            raise PatchError(f"the patched netlist differs from the new synthesis at {len(wrong)} pins, compared "
                             f"exactly: {wrong[:5]}")
        self.exact_roots = compared
        return len(self.new.roots())


# SCAN
# Each new flop joins the chain of the existing flop on the same clock with the longest common name,
# just ahead of it, so no chain ends on a new synchronizer stage.
def place_in_chains(patch, chain_report):
    chains = {}
    for line in Path(chain_report).read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            index, clock, length, first, last = match.groups()
            chains[int(index)] = [clock, int(length), first, last]
    if not chains:
        raise PatchError(f"{chain_report}: no chain read")
    routed = patch.routed
    scan_input = {}
    for cell, (master, pins) in routed.cells.items():
        if master.startswith("SDF"):
            scan_input[cell] = pins["SI"]
    splices = []
    for flop, _ in patch.flops:
        clock = key(patch.new_values.of(patch.new.cells[flop][1]["CLK"]))
        candidates = [cell for cell in scan_input if cell in patch.new.cells
                      and key(patch.new_values.of(patch.new.cells[cell][1]["CLK"])) == clock]
        if not candidates:
            raise PatchError(f"no scan flop on the clock of {flop}")
        partner = max(candidates, key=lambda cell: (len(common_prefix(cell, flop)), cell))
        splices.append((flop, partner))
    return chains, splices, scan_input


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


def chain_of(routed, cell, scan_input):
    seen = set()
    while True:
        net = scan_input[cell]
        while True:
            driver = routed.driver.get(net)
            if driver is None:
                raise PatchError(f"scan input of {cell} is undriven")
            if driver[0] == "port":
                match = re.match(r"scan_in\[(\d+)\]", driver[1])
                if not match:
                    raise PatchError(f"scan path of {cell} starts at port {driver[1]}")
                return int(match.group(1))
            source, pin = driver
            if source in scan_input and pin == "QN":
                break
            master, pins = routed.cells[source]
            inputs = routed.inputs(source)
            if len(inputs) != 1:
                raise PatchError(f"scan path of {cell} passes {source} ({master})")
            net = inputs[0][1]
        if source in seen:
            raise PatchError(f"scan path of {cell} loops")
        seen.add(source)
        cell = source


def read_locations(path):
    locations = {}
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        locations[name.replace("\\", "")] = (int(x), int(y))
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins, re.M | re.S):
        locations.setdefault(name.replace("\\", ""), (int(x), int(y)))
    if not locations:
        raise PatchError(f"{path}: no placed component")
    return locations


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "[" in name and not re.match(r"^\w+\[\d+\]$", name) else name


def tcl_quote(name):
    return "{" + name + "}"


# OUTPUT
def write_tcl(patch, splices, scan_input, path):
    routed = patch.routed
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# NEW NETS")
    for net in patch.new_nets:
        lines.append(f"odb::dbNet_create $block {tcl_quote(odb_name(net))}")
    lines.append("")
    lines.append("# NEW GATES")
    for name, (master, pins) in patch.cells.items():
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {name}]")
        for pin, net in sorted(pins.items()):
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_quote(odb_name(net))}]")
    lines.append("")
    lines.append("# NEW FLOPS")
    partners = dict(splices)
    scan_nets = dict(scan_input)
    for flop, _ in patch.flops:
        partner = partners[flop]
        partner_pins = routed.cells[partner][1]
        new_pins = patch.new.cells[flop][1]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {SCAN_FLOP}] {tcl_quote(odb_name(flop))}]")
        connections = {
            "CLK": partner_pins["CLK"],
            "SE": partner_pins["SE"],
            "SI": scan_nets[partner],
            "QN": patch.nets[new_pins["QN"]],
            "D": patch.nets[new_pins["D"]],
        }
        for pin, net in connections.items():
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_quote(odb_name(net))}]")
        scan_nets[partner] = connections["QN"]
        lines.append(f"set partner [$block findInst {tcl_quote(odb_name(partner))}]")
        lines.append("[$partner findITerm SI] disconnect")
        lines.append(f"[$partner findITerm SI] connect [$block findNet {tcl_quote(odb_name(connections['QN']))}]")
    lines.append("")
    lines.append("# CHANGED PINS")
    for (cell, pin), net in sorted(patch.reconnect.items()):
        lines.append(f"set iterm [[$block findInst {tcl_quote(odb_name(cell))}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_quote(odb_name(net))}]")
    lines.append("")
    lines.append("# DEAD GATES")
    for cell in patch.removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {tcl_quote(odb_name(cell))}]")
    Path(path).write_text("\n".join(lines) + "\n")


def write_chains(chains, splices, scan_input, routed, path):
    for flop, partner in splices:
        index = chain_of(routed, partner, scan_input)
        chains[index][1] += 1
        if chains[index][2] == odb_name(partner):
            chains[index][2] = odb_name(flop)
    lines = [f"chain {index:2d} {clock:10s} {length:3d} flops  first {first}  last {last}"
             for index, (clock, length, first, last) in sorted(chains.items())]
    Path(path).write_text("\n".join(lines) + "\n")
    return [(flop, partner, chain_of(routed, partner, scan_input)) for flop, partner in splices]


def write_report(patch, placed, path):
    lines = [f"changed register inputs: {len(patch.changed)}"]
    for cell, pin in patch.changed:
        lines.append(f"  {cell}/{pin}")
    lines.append(f"nets taken over: {len(patch.substitutions)}")
    for old, new in patch.substitutions:
        lines.append(f"  loads of {old} ({len(patch.routed.loads[old])}) moved to {patch.nets[new]}")
    lines.append(f"gates added: {len(patch.cells)}")
    for name, (master, pins) in patch.cells.items():
        lines.append(f"  {name} {master}")
    lines.append(f"flops added: {len(patch.flops)}")
    for flop, partner, chain in placed:
        lines.append(f"  {flop} on chain {chain} ahead of {partner}")
    lines.append(f"pins reconnected: {len(patch.reconnect)}")
    lines.append(f"nets reused from the routed design: {patch.reused}")
    lines.append(f"gates removed: {len(patch.removed)}")
    for cell in patch.removed:
        lines.append(f"  {cell} {patch.routed.cells[cell][0]}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed design")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed design, for cell locations")
    parser.add_argument("--chains", required=True, help="scan chain report of the routed design")
    parser.add_argument("--libraries", required=True, nargs="+")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        library = read_library(arguments.libraries)
        old = Netlist(arguments.old, library)
        new = Netlist(arguments.new, library)
        routed = Netlist(arguments.routed, library)
        patch = Patch(old, new, routed, read_locations(arguments.routed_def))
        patch.make()
        roots = patch.check()
        chains, splices, scan_input = place_in_chains(patch, arguments.chains)
        placed = write_chains(chains, splices, scan_input, routed, arguments.chains_out)
        write_tcl(patch, splices, scan_input, arguments.tcl)
        write_report(patch, placed, arguments.report)
    except PatchError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print(Path(arguments.report).read_text(), end="")
    print(f"check: the patched netlist gives all {roots} register inputs and output ports of the new synthesis "
          f"the same values in {WORDS * 64} random vectors")
    print(f"exact: {patch.exact_roots} register inputs and ports behind the patch equal those of the new synthesis; "
          f"{patch.exact.exhaustive} comparisons on every input combination, {patch.exact.random} on "
          f"{FRESH_WORDS * 64} fresh vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
