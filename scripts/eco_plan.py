#!/usr/bin/env python3
# PLAN FORMAT
# The plan is one JSON object:
#   cells              new cells, each {"name", "master", "x", "y", "pins": {PIN: NET}}, with x and y
#                      the estimated centre in microns
#   nets               names of the new nets, all starting with eco_net_
#   reconnect          existing pins moved to another net, each {"inst", "pin", "old_net", "net"}
#   registers          names of the new registers (also listed under cells)
#   changed_endpoints  existing endpoints whose function changed, as INST/PIN or PORT
#   expected_dead      existing cells that drive nothing once the plan is applied
#   touched_nets       every net that gains or loses a pin, new nets included
#   figures            counts of the above, cells added by master and scan chain lengths
# A NET is an existing net of the routed netlist or a new one. Names are spelled as the
# database returns them: an escaped identifier loses its backslash and trailing space, and its
# brackets are escaped (gen_beam\[0\].clip_detect$_DFF_P_). Bus bits of a pin are PIN[i].

import argparse
import copy
import fnmatch
import gzip
import json
import math
import random
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

PATTERNS = 8192
BLOCK = 512
RICH = 32
RARE = 64
TARGETS = 32
COPIES = 32
RARE_COPIES = 8
EXHAUSTIVE = 18
WITNESSES = 4
MUTATIONS = 16
FLIP = 1 / 8
ROUNDS = 3
PLAN_SEED = "plan"
CHECK_SEED = "check"
REUSE_SEED = "reuse"
PLAN_ATTEMPTS = 3
CLOCK_PORTS = ("clk", "pclk")
SCAN_ENABLE_PORT = "scan_en"
TILE_MASTER = "dbf_tile"
BALANCE = 0.10


class PlanError(Exception):
    pass


# LIBERTY
LIBERTY_ITEM = re.compile(
    r'\n[ \t]*(cell|pin|bus|direction|function|ff|latch|ff_bank|latch_bank|statetable|'
    r'clock_gating_integrated_cell|type|bit_from|bit_to|bus_type)[ \t]*([(:])[ \t]*(?:"([^"\n]*)"|([^")\n;]*))')


class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.sequential = False
        self.evaluate = None
        self.inputs = []
        self.outputs = []

    @property
    def box(self):
        return self.sequential or any(pin not in self.functions for pin in self.outputs)


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = "\n" + stream.read()
        types = {}
        master = None
        pin = None
        bus = None
        type_name = None
        for match in LIBERTY_ITEM.finditer(text):
            word, kind = match.group(1), match.group(2)
            value = (match.group(3) if match.group(3) is not None else match.group(4)).strip()
            if word == "type" and kind == "(":
                type_name = value
                types[type_name] = [0, 0]
            elif word in ("bit_from", "bit_to") and type_name:
                types[type_name][word == "bit_to"] = int(value)
            elif word == "cell" and kind == "(":
                master = Master(value)
                masters[value] = master
                pin = bus = None
            elif master is None:
                continue
            elif word == "bus" and kind == "(":
                bus = pin = value
            elif word == "bus_type" and bus:
                master.buses[bus] = tuple(types.get(value, (0, 0)))
            elif word == "pin" and kind == "(":
                pin = value
            elif word == "direction" and pin:
                master.directions[pin] = value
            elif word == "function" and pin:
                master.functions[pin] = value
            elif word in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and kind == "(":
                master.sequential = True
            elif word == "clock_gating_integrated_cell":
                master.sequential = True
    for master in masters.values():
        for bus, (high, low) in master.buses.items():
            direction = master.directions.pop(bus, None)
            for bit in bit_range(bus, high, low):
                if direction and bit not in master.directions:
                    master.directions[bit] = direction
        master.inputs = [pin for pin, way in master.directions.items() if way == "input"]
        master.outputs = [pin for pin, way in master.directions.items() if way == "output"]
        if not master.box:
            master.evaluate = compile_master(master)
    return masters


# Liberty expressions become Python over integers holding one pattern a bit; M is all ones.
def translate(expression, pins):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def factor():
        word = take()
        if word == "!":
            result = f"(M ^ {factor()})"
        elif word == "(":
            result = disjunction()
            if take() != ")":
                raise PlanError(f"bad function {expression}")
        elif word == "1":
            result = "M"
        elif word == "0":
            result = "0"
        elif word in pins:
            result = f"p_{pins.index(word)}"
        else:
            raise PlanError(f"unknown pin {word} in function {expression}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result} ^ {factor()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if position != len(words):
        raise PlanError(f"bad function {expression}")
    return result


def compile_master(master):
    arguments = ", ".join(["M"] + [f"p_{index}" for index in range(len(master.inputs))])
    bodies = [translate(master.functions[pin], master.inputs) for pin in master.outputs]
    return eval(f"lambda {arguments}: ({', '.join(bodies)},)")


def pass_polarity(master):
    if master.box or len(master.inputs) != 1 or len(master.outputs) != 1:
        return None
    body = translate(master.functions[master.outputs[0]], master.inputs)
    return {"p_0": 0, "(M ^ p_0)": 1}.get(body)


# LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01xXzZ]+|\d+|[()\[\]{},;.:=]")
CONSTANTS = {"1'b0": 0, "1'b1": 1}


def identifier(word):
    if word.startswith("\\"):
        return word[1:].replace("[", "\\[").replace("]", "\\]")
    return word


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def index(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = (None, port)
        for port in self.outputs:
            self.loads[port].append((None, port))
        for cell in self.cells.values():
            master = library[cell.master]
            for pin, net in cell.pins.items():
                if net in CONSTANTS:
                    continue
                if master.directions.get(pin) == "output":
                    if net in self.driver:
                        raise PlanError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))


def expand(words, widths):
    if not words:
        return []
    if words[0] == "{":
        bits, part, depth = [], [], 0
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits.extend(expand(part, widths))
                part = []
                continue
            depth += (word == "{") - (word == "}")
            part.append(word)
        bits.extend(expand(part, widths))
        return bits
    if words[0] in CONSTANTS:
        return [words[0]]
    if "'" in words[0]:
        raise PlanError(f"unsupported constant {words[0]}")
    base = identifier(words[0])
    if len(words) == 4 and words[1] == "[":
        return [f"{base}[{words[2]}]"]
    if len(words) == 6 and words[1] == "[" and words[3] == ":":
        return bit_range(base, int(words[2]), int(words[4]))
    if len(words) == 1:
        if base in widths:
            return bit_range(base, *widths[base])
        return [base]
    raise PlanError(f"unparsed expression {' '.join(words)}")


def bit_range(base, high, low):
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def pin_names(master, pin, count):
    if pin in master.buses or count > 1:
        high, low = master.buses.get(pin, (count - 1, 0))
        names = bit_range(pin, high, low)
        if len(names) != count:
            raise PlanError(f"{master.name}.{pin}: {count} bits connected, {len(names)} defined")
        return names
    return [pin]


def read_netlist(path, library):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    words = TOKEN.findall(text)
    netlist = Netlist(path)
    widths = {}
    position = words.index("module")
    position = words.index(";", position) + 1
    aliases = 0
    while words[position] != "endmodule":
        end = words.index(";", position)
        statement = words[position:end]
        position = end + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            body = statement[1:]
            bits = None
            if body and body[0] == "[":
                bits = (int(body[1]), int(body[3]))
                body = body[5:]
            for word in body:
                if word == ",":
                    continue
                name = identifier(word)
                if bits:
                    widths[name] = bits
                if keyword == "inout":
                    raise PlanError(f"{path}: inout port {name}")
                if keyword in ("input", "output"):
                    ports = netlist.inputs if keyword == "input" else netlist.outputs
                    ports.extend(bit_range(name, *bits) if bits else [name])
        elif keyword == "assign":
            equal = statement.index("=")
            left = expand(statement[1:equal], widths)
            right = expand(statement[equal + 1:], widths)
            if len(left) != len(right):
                raise PlanError(f"{path}: assign of unequal widths")
            for target, source in zip(left, right):
                aliases += 1
                name = f"assign_{aliases}"
                netlist.cells[name] = Cell(name, "assign", {"A": source, "Y": target})
        else:
            master_name, name = statement[0], identifier(statement[1])
            master = library.get(master_name)
            if master is None:
                raise PlanError(f"{path}: master {master_name} of {name} is in no Liberty file")
            if statement[2] != "(" or statement[-1] != ")":
                raise PlanError(f"{path}: unparsed instance {name}")
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != ".":
                    raise PlanError(f"{path}: {name} has positional connections")
                pin = statement[index + 1]
                start = index = index + 3
                depth = 0
                while statement[index] != ")" or depth:
                    depth += (statement[index] == "(") - (statement[index] == ")")
                    index += 1
                bits = expand(statement[start:index], widths)
                index += 1
                for bit_name, net in zip(pin_names(master, pin, len(bits)), bits):
                    pins[bit_name] = net
            netlist.cells[name] = Cell(name, master_name, pins)
    netlist.index(library)
    return netlist


def assign_master():
    master = Master("assign")
    master.directions = {"A": "input", "Y": "output"}
    master.functions = {"Y": "A"}
    master.inputs, master.outputs = ["A"], ["Y"]
    master.evaluate = compile_master(master)
    return master


# DEF
def read_def(path, sizes):
    places = {}
    ports = {}
    units = 1000.0
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    if places and ports:
                        break
                continue
            if line.startswith("END "):
                section = None
                continue
            pending += line
            if ";" not in line:
                continue
            item, pending = pending, ""
            words = item.split()
            if section == "components":
                if "(" not in words:
                    continue
                at = words.index("(")
                master = words[2]
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                orient = words[at + 4]
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                places[words[1]] = (x + width / 2, y + height / 2)
            else:
                for keyword in ("PLACED", "FIXED", "COVER"):
                    if keyword in words:
                        at = words.index(keyword)
                        ports[words[1]] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
                        break
    return places, ports


# SIMULATION
# Leaves take random words that depend only on the leaf's name and the seed, so every netlist
# sees the same values. Most blocks of patterns are biased, so that decoded addresses and wide
# AND terms are reached: a bus holds a value below 32 (small), its complement (large), a value
# below a random power of two under 128 (range), or sparse and dense bits.
MODES = ("uniform",) * 4 + ("small",) * 3 + ("large",) * 3 + ("range", "range", "range_large", "range_large",
                                                              "sparse", "dense")
SMALL_BITS = 5
BUS_BIT = re.compile(r"^(.*?)(?:\\\[|\[)(\d+)(?:\\\]|\])$")


def bus_key(leaf):
    inst, _, pin = leaf.rpartition("/")
    if inst:
        inst = inst.split("$")[0]
        match = BUS_BIT.match(inst)
        if match:
            return f"{match.group(1)}/{pin}", int(match.group(2))
        match = BUS_BIT.match(pin)
        if match:
            return f"{inst}/{match.group(1)}", int(match.group(2))
        return f"{inst}/{pin}", 0
    match = BUS_BIT.match(leaf)
    if match:
        return match.group(1), int(match.group(2))
    return leaf, 0


class Stimulus:
    def __init__(self, seed):
        self.seed = seed
        self.count = PATTERNS
        self.mask = (1 << PATTERNS) - 1
        self.thresholds = {}
        self.bases = {}
        self.cache = {}
        self.targets = []
        self.overrides = {}

    def words(self, tag, count, size=BLOCK):
        generator = random.Random(f"{self.seed}:{tag}")
        return [generator.getrandbits(size) for _ in range(count)]

    def threshold(self, base, block, index):
        key = (base, block)
        if key not in self.thresholds:
            planes = self.words(f"bus:{base}:{block}", 3)
            full = (1 << BLOCK) - 1
            greater = []
            for limit in range(8):
                above, equal = 0, full
                for bit in (2, 1, 0):
                    if (limit >> bit) & 1:
                        equal &= planes[bit]
                    else:
                        above |= equal & planes[bit]
                        equal &= full ^ planes[bit]
                greater.append(above)
            self.thresholds[key] = greater
        greater = self.thresholds[key]
        return greater[index] if index < len(greater) else 0

    def base(self, leaf):
        if leaf in self.bases:
            return self.bases[leaf]
        bus, index = bus_key(leaf)
        raw = self.words(f"leaf:{leaf}", 3 * len(MODES))
        full = (1 << BLOCK) - 1
        result = 0
        for block, mode in enumerate(MODES):
            first, second, third = raw[3 * block: 3 * block + 3]
            if mode == "uniform":
                word = first
            elif mode == "small":
                word = first if index < SMALL_BITS else 0
            elif mode == "large":
                word = first if index < SMALL_BITS else full
            elif mode == "range":
                word = first & self.threshold(bus, block, index)
            elif mode == "range_large":
                word = full ^ (first & self.threshold(bus, block, index))
            elif mode == "sparse":
                word = first & second & third
            else:
                word = first | second | third
            result |= word << (block * BLOCK)
        self.bases[leaf] = result
        return result

    # Extra patterns that each hold the support of one rare net at a value where it was seen
    # to take its rare value; every other leaf is drawn afresh.
    def target(self, assignments):
        self.targets = assignments
        self.count = PATTERNS + len(assignments)
        self.mask = (1 << self.count) - 1
        self.cache = {}
        self.overrides = defaultdict(list)
        for position, assignment in enumerate(assignments):
            for leaf, bit in assignment.items():
                self.overrides[leaf].append((position, bit))

    def value(self, leaf):
        if leaf in self.cache:
            return self.cache[leaf]
        result = self.base(leaf)
        if self.targets:
            extra = self.words(f"target:{leaf}", 1, len(self.targets))[0]
            for position, bit in self.overrides.get(leaf, ()):
                if bit:
                    extra |= 1 << position
                else:
                    extra &= ~(1 << position)
            result |= extra << PATTERNS
        self.cache[leaf] = result
        return result


def leaf_name(inst, pin):
    return f"{inst}/{pin}"


class Simulator:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        order = []
        waiting = {}
        users = defaultdict(list)
        for cell in netlist.cells.values():
            master = library[cell.master]
            if master.box:
                continue
            count = 0
            for pin in master.inputs:
                net = cell.pins.get(pin)
                source = netlist.driver.get(net)
                if source and source[0] is not None and not library[netlist.cells[source[0]].master].box:
                    count += 1
                    users[source[0]].append(cell.name)
            waiting[cell.name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            stuck = sorted(name for name, count in waiting.items() if count)[:5]
            raise PlanError(f"{netlist.path}: combinational loop through {', '.join(stuck)}")
        self.order = [netlist.cells[name] for name in order]

    def run(self, stimulus):
        netlist, library = self.netlist, self.library
        mask = stimulus.mask
        values = {"1'b0": 0, "1'b1": mask}
        for port in netlist.inputs:
            values[port] = stimulus.value(port)
        for cell in netlist.cells.values():
            master = library[cell.master]
            if master.box:
                for pin in master.outputs:
                    net = cell.pins.get(pin)
                    if net is not None:
                        values[net] = stimulus.value(leaf_name(cell.name, pin))
        undriven = set()
        for cell in self.order:
            master = library[cell.master]
            arguments = [mask]
            for pin in master.inputs:
                net = cell.pins.get(pin)
                value = values.get(net)
                if value is None:
                    undriven.add(net)
                    value = 0
                arguments.append(value)
            results = master.evaluate(*arguments)
            for pin, result in zip(master.outputs, results):
                net = cell.pins.get(pin)
                if net is not None:
                    values[net] = result
        self.undriven = undriven
        return values


# RARE NETS
def exhaustive_words(count):
    size = max(count, 3)
    length = 1 << (size - 3)
    words = []
    for index in range(count):
        if index < 3:
            pattern = bytes([(0xAA, 0xCC, 0xF0)[index]]) * length
        else:
            run = 1 << (index - 3)
            pattern = (b"\x00" * run + b"\xff" * run) * (length // (2 * run))
        words.append(int.from_bytes(pattern, "little"))
    return words, (1 << (1 << size)) - 1


class Cone:
    def __init__(self, simulator):
        self.simulator = simulator
        self.rank = {cell.name: index for index, cell in enumerate(simulator.order)}

    def collect(self, net):
        netlist, library = self.simulator.netlist, self.simulator.library
        leaves, cells, seen = set(), set(), set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or current in CONSTANTS:
                continue
            seen.add(current)
            source = netlist.driver.get(current)
            if source is None:
                continue
            inst, pin = source
            if inst is None:
                leaves.add(pin)
                continue
            cell = netlist.cells[inst]
            master = library[cell.master]
            if master.box:
                leaves.add(leaf_name(inst, pin))
                continue
            if inst not in cells:
                cells.add(inst)
                pending.extend(cell.pins.get(name) for name in master.inputs)
        order = sorted(cells, key=self.rank.get)
        return sorted(leaves), [netlist.cells[name] for name in order]

    def leaf_nets(self, leaves):
        netlist = self.simulator.netlist
        nets = {}
        for leaf in leaves:
            inst, _, pin = leaf.rpartition("/")
            nets[leaf] = netlist.cells[inst].pins[pin] if inst else leaf
        return nets

    def evaluate(self, net, leaves, cells, words, mask):
        library = self.simulator.library
        values = {"1'b0": 0, "1'b1": mask}
        for leaf, leaf_net in self.leaf_nets(leaves).items():
            values[leaf_net] = words[leaf]
        for cell in cells:
            master = library[cell.master]
            arguments = [mask] + [values.get(cell.pins.get(pin), 0) for pin in master.inputs]
            for pin, result in zip(master.outputs, master.evaluate(*arguments)):
                if pin in cell.pins:
                    values[cell.pins[pin]] = result
        return values[net]


def set_bits(value, limit, generator):
    positions = []
    text = bin(value)[2:][::-1]
    start = text.find("1")
    while start >= 0:
        positions.append(start)
        start = text.find("1", start + 1)
    generator.shuffle(positions)
    return positions[:limit]


def supports(simulator):
    netlist, library = simulator.netlist, simulator.library
    found, shared = {}, {}
    empty = frozenset()
    for port in netlist.inputs:
        found[port] = frozenset([port])
    for cell in netlist.cells.values():
        master = library[cell.master]
        if master.box:
            for pin in master.outputs:
                if pin in cell.pins:
                    found[cell.pins[pin]] = frozenset([leaf_name(cell.name, pin)])
    for cell in simulator.order:
        master = library[cell.master]
        parts = [found.get(cell.pins.get(pin), empty) for pin in master.inputs]
        union = empty.union(*parts)
        union = shared.setdefault(union, union)
        for pin in master.outputs:
            if pin in cell.pins:
                found[cell.pins[pin]] = union
    return found


def driven_nets(simulator):
    library = simulator.library
    for cell in simulator.order:
        for pin in library[cell.master].outputs:
            net = cell.pins.get(pin)
            if net is not None:
                yield net


# Extra patterns go where random ones rarely reach. A net that takes one value in fewer than
# RARE patterns is held at that value, as it was seen there or, for a net never seen to move,
# as an exhaustive run over its support finds it. A net of one netlist whose nearest net of
# the same support in the other netlist differs from it in fewer than RARE patterns is held
# at the patterns where they differ, since a changed decode (one more address) looks so.
def target_assignments(first, second, stimulus):
    assignments, seen = [], set()
    counts = Counter()
    full = (1 << PATTERNS) - 1

    def add(leaves, positions, source=None, copies=1):
        for position in positions:
            if source is None:
                assignment = {leaf: (stimulus.base(leaf) >> position) & 1 for leaf in leaves}
            else:
                assignment = {leaf: (position >> index) & 1 for index, leaf in enumerate(leaves)}
            key = frozenset(assignment.items())
            if key not in seen:
                seen.add(key)
                assignments.extend([assignment] * copies)

    runs = (first, second)
    support_maps = [supports(simulator) for simulator, _ in runs]
    for side, (simulator, values) in enumerate(runs):
        cone = Cone(simulator)
        generator = random.Random(f"{stimulus.seed}:target:{side}")
        other_simulator, other_values = runs[1 - side]
        other_signatures = {value & full for value in other_values.values()}
        by_support = defaultdict(list)
        for net in driven_nets(other_simulator):
            by_support[support_maps[1 - side].get(net)].append(other_values[net] & full)
        for net in driven_nets(simulator):
            value = values[net] & full
            ones = value.bit_count()
            leaves = support_maps[side].get(net)
            if not leaves:
                continue
            if min(ones, PATTERNS - ones) < RARE:
                hits = value if 2 * ones <= PATTERNS else full ^ value
                if hits:
                    add(leaves, set_bits(hits, TARGETS, generator), copies=RARE_COPIES)
                    counts["rare"] += 1
                elif len(leaves) <= EXHAUSTIVE:
                    ordered, cells = cone.collect(net)
                    words, mask = exhaustive_words(len(ordered))
                    result = cone.evaluate(net, ordered, cells, dict(zip(ordered, words)), mask)
                    hits = result if 2 * ones <= PATTERNS else mask ^ result
                    add(ordered, set_bits(hits, TARGETS, generator), "exhaustive")
                    counts["searched" if hits else "constant"] += 1
                else:
                    counts["unreached"] += 1
            if value in other_signatures or full ^ value in other_signatures:
                continue
            best = None
            for other in by_support.get(leaves, ()):
                for difference in (value ^ other, full ^ value ^ other):
                    if best is None or difference.bit_count() < best.bit_count():
                        best = difference
            if best and best.bit_count() < RARE:
                add(leaves, set_bits(best, TARGETS, generator), copies=COPIES)
                counts["near"] += 1
    return assignments, counts


# ENDPOINTS
def is_scan_flop(master):
    return "SI" in master.inputs and "SE" in master.inputs


def scan_pin(netlist, library, inst, pin):
    if inst is None:
        return pin.startswith("scan_out")
    master = library[netlist.cells[inst].master]
    if is_scan_flop(master) and pin in ("SI", "SE"):
        return True
    return master.name == TILE_MASTER and pin.startswith("scan_in")


def endpoints(netlist, library):
    found = {}
    for cell in netlist.cells.values():
        master = library[cell.master]
        if not master.box:
            continue
        for pin, net in cell.pins.items():
            if master.directions.get(pin) == "input" and not scan_pin(netlist, library, cell.name, pin):
                found[leaf_name(cell.name, pin)] = (cell.name, pin, net)
    for port in netlist.outputs:
        if not scan_pin(netlist, library, None, port):
            found[port] = (None, port, port)
    return found


def compare(reference, other, reference_values, other_values, keys):
    differ, missing = [], []
    for key in keys:
        if key not in other:
            missing.append(key)
            continue
        first = reference_values.get(reference[key][2])
        second = other_values.get(other[key][2])
        if first is None or second is None or first != second:
            differ.append(key)
    return differ, missing


# LAYOUT
def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def distance_or_far(first, second):
    return distance(first, second) if first and second else math.inf


class Layout:
    def __init__(self, netlist, library, places, port_places):
        self.netlist = netlist
        self.library = library
        self.places = places
        self.port_places = port_places
        self.passes = {}
        self.ties = {}
        for cell in netlist.cells.values():
            master = library[cell.master]
            polarity = pass_polarity(master)
            if polarity is not None:
                self.passes[cell.name] = polarity
            if not master.box and not master.inputs and master.outputs:
                net = cell.pins.get(master.outputs[0])
                if net is not None:
                    self.ties[net] = master.evaluate(1)[0]
        self.clock_nets = self.forward(CLOCK_PORTS, through_gates=True)
        self.enable_nets = self.forward([SCAN_ENABLE_PORT], through_gates=False)
        self.scan_only = self.scan_path_nets()

    def pass_input(self, inst):
        cell = self.netlist.cells[inst]
        return cell.pins.get(self.library[cell.master].inputs[0])

    def pass_output(self, inst):
        cell = self.netlist.cells[inst]
        return cell.pins.get(self.library[cell.master].outputs[0])

    def forward(self, ports, through_gates):
        found = set()
        pending = [port for port in ports if port in self.netlist.driver]
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            for inst, pin in self.netlist.loads.get(net, ()):
                if inst is None:
                    continue
                if inst in self.passes:
                    pending.append(self.pass_output(inst))
                elif through_gates and pin == "CLK" and is_clock_gate(self.library[self.netlist.cells[inst].master]):
                    pending.append(self.netlist.cells[inst].pins.get("GCLK"))
        found.discard(None)
        return found

    def scan_path_nets(self):
        memo = {}

        def only(net):
            if net in memo:
                return memo[net]
            memo[net] = False
            loads = self.netlist.loads.get(net, [])
            result = bool(loads)
            for inst, pin in loads:
                if scan_pin(self.netlist, self.library, inst, pin) and pin != "SE":
                    continue
                if inst in self.passes and only(self.pass_output(inst)):
                    continue
                result = False
                break
            memo[net] = result
            return result

        return {net for net in list(self.netlist.driver) if only(net)}

    def place(self, inst):
        return self.places.get(inst)

    def driver_place(self, net):
        source = self.netlist.driver.get(net)
        if source is None:
            return None
        inst, pin = source
        if inst is None:
            return self.port_places.get(pin)
        return self.places.get(inst)

    # Clock root of a net (the port, or the clock gate whose output it follows) and the
    # number of inversions on the way, modulo 2.
    def root(self, net):
        inversions = 0
        while True:
            source = self.netlist.driver.get(net)
            if source is None:
                return None, inversions
            inst, pin = source
            if inst is None:
                return pin, inversions
            if inst in self.passes:
                inversions ^= self.passes[inst]
                net = self.pass_input(inst)
                continue
            if is_clock_gate(self.library[self.netlist.cells[inst].master]):
                return inst, inversions
            return None, inversions

    def domain(self, net):
        root = self.root(net)[0]
        while root is not None and root in self.netlist.cells:
            root = self.root(self.netlist.cells[root].pins.get("CLK"))[0]
        return root

    def reusable(self, net):
        return (net in self.netlist.driver and net not in self.clock_nets and net not in self.enable_nets
                and net not in self.scan_only and net not in self.ties
                and self.driver_place(net) is not None)


def is_clock_gate(master):
    return master.sequential and "GCLK" in master.outputs


def is_register(master):
    return master.sequential and "QN" in master.outputs and "D" in master.inputs


# SCAN CHAINS
def trace_chains(netlist, library, layout, tile_flops):
    def source(net):
        inversions = 0
        while True:
            origin = netlist.driver.get(net)
            if origin is None:
                return None, inversions
            inst, pin = origin
            if inst is None:
                return ("port", pin), inversions
            cell = netlist.cells[inst]
            master = library[cell.master]
            polarity = pass_polarity(master)
            if polarity is not None:
                inversions += polarity
                net = cell.pins.get(master.inputs[0])
                continue
            if is_scan_flop(master) and pin == "QN":
                return ("flop", inst), inversions + 1
            if master.name == TILE_MASTER and pin.startswith("scan_out"):
                return ("tile", inst, pin[len("scan_out"):]), inversions
            return ("logic", inst), inversions

    previous = {}
    for cell in netlist.cells.values():
        master = library[cell.master]
        if is_scan_flop(master):
            previous[("flop", cell.name)] = source(cell.pins.get("SI"))[0]
        elif master.name == TILE_MASTER:
            for pin, net in cell.pins.items():
                if pin.startswith("scan_in"):
                    previous[("tile", cell.name, pin[len("scan_in"):])] = source(net)[0]
    for port in netlist.outputs:
        if port.startswith("scan_out"):
            previous[("port", port)] = source(port)[0]
    following = {}
    for element, before in previous.items():
        if before is None or before[0] == "logic":
            raise PlanError(f"scan input of {element} is driven by {before}")
        if before in following:
            raise PlanError(f"{before} feeds both {following[before]} and {element}")
        following[before] = element

    chains = []
    for port in sorted((p for p in netlist.inputs if p.startswith("scan_in")), key=lambda p: bus_key(p)[1]):
        elements = []
        current = following.get(("port", port))
        while current is not None and current[0] != "port":
            elements.append(current)
            current = following.get(current)
        if current is None:
            raise PlanError(f"chain from {port} ends nowhere")
        flops = [element[1] for element in elements if element[0] == "flop"]
        tiles = [element for element in elements if element[0] == "tile"]
        inside = sum(tile_flops.get(int(element[2].strip("[]")), 0) for element in tiles)
        domains = {layout.domain(netlist.cells[flop].pins.get("CLK")) for flop in flops}
        chains.append({"index": bus_key(port)[1], "input": port, "output": current[1], "elements": elements,
                       "flops": len(flops), "tiles": len(tiles), "length": len(flops) + inside,
                       "domains": sorted(d for d in domains if d)})
    counted = sum(1 for chain in chains for element in chain["elements"] if element[0] == "flop")
    scan_flops = sum(1 for cell in netlist.cells.values() if is_scan_flop(library[cell.master]))
    if counted != scan_flops:
        raise PlanError(f"{scan_flops - counted} scan flops lie on no chain")
    return chains


# PLAN
def clean(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def register_family(old, layout, library):
    votes = defaultdict(Counter)
    for cell in old.cells.values():
        if is_register(library[cell.master]) and cell.name in layout.cells:
            votes[cell.master][layout.cells[cell.name].master] += 1
    return {master: counter.most_common(1)[0][0] for master, counter in votes.items()}


class Planner:
    def __init__(self, old, new, layout, library, values_new, values_layout, stimulus, second_new, second_layout,
                 barred=frozenset()):
        self.old, self.new, self.layout, self.library = old, new, layout, library
        self.barred = barred
        self.netlist = layout.netlist
        self.values_new = values_new
        self.second_new = second_new
        self.count = stimulus.count
        # A net is reused only where it agrees on a second, independent pattern set too: one
        # pattern set alone let a compare that differs in rare cases pass for the new one.
        self.index = defaultdict(list)
        for net, value in values_layout.items():
            if layout.reusable(net):
                self.index[(value, second_layout.get(net))].append(net)
        self.taken = set(self.netlist.cells) | set(self.netlist.driver) | set(self.netlist.loads)
        self.resolution = {}
        self.cells = {}
        self.net_driver = {}
        self.registers = []
        self.family = register_family(old, self.netlist, library)

    def unique(self, name):
        candidate, suffix = name, 1
        while candidate in self.taken:
            suffix += 1
            candidate = f"{name}_{suffix}"
        self.taken.add(candidate)
        return candidate

    def rich(self, value):
        ones = value.bit_count()
        return min(ones, self.count - ones) >= RICH

    def same_function(self, net, direct=None):
        found = [direct] if direct else []
        value = self.values_new.get(net)
        if net in self.barred and not direct:
            return found
        if value is not None and (direct or self.rich(value)):
            key = (value, self.second_new.get(net))
            found.extend(other for other in self.index.get(key, ()) if other != direct)
        return found

    # NEW REGISTERS
    def add_registers(self, names):
        pending = []
        for name in sorted(names):
            cell = self.new.cells[name]
            master = self.library[cell.master]
            extra = set(cell.pins) - {"CLK", "D", "QN"}
            if not is_register(master) or extra:
                raise PlanError(f"new register {name} ({cell.master}) has pins {sorted(extra)} the plan cannot map")
            scan_master = self.family.get(cell.master) or cell.master.replace("DFFHQN", "SDFH", 1)
            if scan_master not in self.library:
                raise PlanError(f"no scan master for {cell.master}")
            self.taken.add(name)
            output = self.unique(f"eco_net_{clean(name)}")
            self.resolution[cell.pins["QN"]] = ("new", output)
            self.net_driver[output] = name
            self.cells[name] = {"master": scan_master, "pins": {"D": cell.pins["D"], "QN": ("net", output)},
                                "clock": cell.pins["CLK"]}
            self.registers.append(name)
            pending.append(cell.pins["D"])
        return pending

    # CONE
    def resolve(self, roots):
        pending = list(roots)
        while pending:
            net = pending.pop()
            if net in self.resolution:
                continue
            pending.extend(self.resolve_one(net))

    def resolve_one(self, net):
        if net in CONSTANTS:
            self.resolution[net] = ("tie", CONSTANTS[net])
            return []
        source = self.new.driver.get(net)
        if source is None:
            raise PlanError(f"net {net} of the new netlist has no driver")
        inst, pin = source
        if inst is None:
            self.resolution[net] = ("old", self.same_function(net, direct=pin))
            return []
        cell = self.new.cells[inst]
        master = self.library[cell.master]
        if not master.box and not master.inputs:
            self.resolution[net] = ("tie", master.evaluate(1)[0])
            return []
        if master.box:
            existing = self.netlist.cells.get(inst)
            if existing is None:
                raise PlanError(f"{inst} ({cell.master}) is new and not a register")
            direct = existing.pins.get(pin)
            if direct is None:
                raise PlanError(f"{inst}/{pin} is unconnected in the layout")
            self.resolution[net] = ("old", self.same_function(net, direct=direct))
            return []
        found = self.same_function(net)
        if found:
            self.resolution[net] = ("old", found)
            return []
        return self.copy(cell, master)

    def copy(self, cell, master):
        name = self.unique(f"eco_{clean(cell.name)}")
        pins = {}
        for pin in master.inputs:
            if pin in cell.pins:
                pins[pin] = cell.pins[pin]
        for pin in master.outputs:
            net = cell.pins.get(pin)
            if net is None or net in self.resolution:
                continue
            output = self.unique(f"eco_net_{clean(net)}")
            self.resolution[net] = ("new", output)
            self.net_driver[output] = name
            pins[pin] = ("net", output)
        self.cells[name] = {"master": cell.master, "pins": pins}
        return [pins[pin] for pin in master.inputs if pin in pins]

    # POSITIONS
    def links(self):
        loads = defaultdict(list)
        choices = []
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if isinstance(net, tuple):
                    continue
                kind, target = self.resolution[net]
                if kind == "new":
                    loads[target].append(name)
                elif kind == "old":
                    choices.append((name, pin, target))
        return loads, choices

    def place(self, fixed_loads, rounds=4, sweeps=200):
        loads, choices = self.links()
        picked = {(name, pin): options[0] for name, pin, options in choices}
        anchors = [self.layout.place(inst) for items in fixed_loads.values() for inst, _ in items]
        anchors += [self.layout.driver_place(net) for net in picked.values()]
        anchors = [point for point in anchors if point]
        centre = tuple(sum(point[axis] for point in anchors) / len(anchors) for axis in (0, 1)) if anchors else (0, 0)
        positions = {name: centre for name in self.cells}
        for _ in range(rounds):
            fixed = defaultdict(list)
            neighbours = defaultdict(list)
            for (name, pin), net in picked.items():
                point = self.layout.driver_place(net)
                if point:
                    fixed[name].append(point)
            for net, driver in self.net_driver.items():
                for load in loads.get(net, ()):
                    neighbours[driver].append(load)
                    neighbours[load].append(driver)
                for inst, _ in fixed_loads.get(net, ()):
                    point = self.layout.place(inst)
                    if point:
                        fixed[driver].append(point)
            for _ in range(sweeps):
                moved = {}
                for name in self.cells:
                    points = fixed[name] + [positions[other] for other in neighbours[name]]
                    if points:
                        moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                    else:
                        moved[name] = positions[name]
                positions = moved
            for name, pin, options in choices:
                picked[(name, pin)] = min(options, key=lambda net: distance_or_far(self.layout.driver_place(net), positions[name]))
        self.positions = positions
        self.picked = picked

    # CLOCK, SCAN ENABLE AND CHAIN
    def new_root(self, net):
        inversions = 0
        while True:
            inst, pin = self.new.driver[net]
            if inst is None:
                return pin, inversions
            cell = self.new.cells[inst]
            master = self.library[cell.master]
            if is_clock_gate(master):
                return inst, inversions
            polarity = pass_polarity(master)
            if polarity is None:
                raise PlanError(f"clock net {net} of the new netlist is driven by logic")
            inversions ^= polarity
            net = cell.pins[master.inputs[0]]

    def new_domain(self, net):
        root = self.new_root(net)[0]
        while root in self.new.cells:
            root = self.new_root(self.new.cells[root].pins["CLK"])[0]
        return root

    def connect_clocks(self):
        leaves = defaultdict(set)
        flops = []
        for cell in self.netlist.cells.values():
            master = self.library[cell.master]
            if is_register(master) and cell.pins.get("CLK"):
                leaves[self.layout.root(cell.pins["CLK"])].add(cell.pins["CLK"])
                if is_scan_flop(master) and self.layout.place(cell.name):
                    flops.append(cell)
        self.domains = {}
        for name in self.registers:
            cell = self.cells[name]
            root = self.new_root(cell["clock"])
            options = sorted(leaves.get(root, ()))
            if not options:
                raise PlanError(f"no clock leaf of {root} for {name}")
            position = self.positions[name]
            clock = min(options, key=lambda net: distance_or_far(self.layout.driver_place(net), position))
            cell["pins"]["CLK"] = ("net", clock)
            domain = self.new_domain(cell["clock"])
            self.domains[name] = domain
            same = [flop for flop in flops if self.layout.domain(flop.pins["CLK"]) == domain]
            nearest = min(same, key=lambda flop: distance(self.layout.place(flop.name), position))
            cell["pins"]["SE"] = ("net", nearest.pins["SE"])

    def stitch(self, chains):
        clock_chains = [chain for chain in chains if len(chain["domains"]) == 1]
        lengths = {chain["index"]: chain["length"] for chain in chains}
        self.lengths_before = dict(lengths)

        def point(element):
            if element[0] == "new":
                return self.positions[element[1]]
            return self.layout.place(element[1])

        def scan_input(element):
            if element[0] == "new":
                return self.cells[element[1]]["pins"]["SI"][1]
            return self.scan_inputs.get(element[1], self.netlist.cells[element[1]].pins["SI"])

        self.scan_inputs = {}
        self.insertions = []
        for name in self.registers:
            domain = self.domains[name]
            own = [chain for chain in clock_chains if chain["domains"] == [domain]]
            position = self.positions[name]
            best = None
            for chain in own:
                trial = dict(lengths)
                trial[chain["index"]] += 1
                group = [trial[other["index"]] for other in own]
                if len(group) > 1 and max(group) > (1 + BALANCE) * min(group):
                    continue
                elements = chain["elements"]
                for index in range(len(elements) - 1):
                    first, second = elements[index], elements[index + 1]
                    if first[0] == "tile" or second[0] == "tile":
                        continue
                    a, b = point(first), point(second)
                    if a is None or b is None:
                        continue
                    cost = distance(a, position) + distance(position, b) - distance(a, b)
                    if best is None or cost < best[0]:
                        best = (cost, chain, index)
            if best is None:
                raise PlanError(f"no chain of domain {domain} can take {name}")
            _, chain, index = best
            second = chain["elements"][index + 1]
            self.cells[name]["pins"]["SI"] = ("net", scan_input(second))
            output = self.cells[name]["pins"]["QN"][1]
            if second[0] == "new":
                self.cells[second[1]]["pins"]["SI"] = ("net", output)
            else:
                self.scan_inputs[second[1]] = output
            chain["elements"].insert(index + 1, ("new", name))
            lengths[chain["index"]] += 1
            self.insertions.append((name, chain["index"], chain["elements"][index][1], second[1]))
        self.lengths_after = lengths

    # PLAN
    def net_of(self, name, pin, net):
        if isinstance(net, tuple):
            return net[1]
        kind, target = self.resolution[net]
        if kind == "new":
            return target
        if kind == "old":
            return self.picked[(name, pin)]
        return self.tie(target, self.positions.get(name))

    def tie(self, value, position):
        master = next((cell.master for cell in self.new.cells.values()
                       if not self.library[cell.master].box and not self.library[cell.master].inputs
                       and self.library[cell.master].evaluate(1)[0] == value), None)
        if master is None:
            raise PlanError(f"the new netlist has no tie cell for {value}")
        name = self.unique(f"eco_tie_{'high' if value else 'low'}")
        output = self.unique(f"eco_net_{name[4:]}")
        pin = self.library[master].outputs[0]
        self.ties.append((name, master, position, {pin: output}))
        return output

    def build(self, changed, added, chains):
        roots = self.add_registers(added)
        targets = {}
        for key, (inst, pin, net) in changed.items():
            if inst is None:
                raise PlanError(f"output port {pin} changed, and the plan moves only cell pins")
            if inst not in self.netlist.cells:
                raise PlanError(f"changed endpoint {key} has no cell {inst} in the layout")
            targets[key] = (inst, pin, net)
            roots.append(net)
        self.resolve(roots)

        fixed_loads = defaultdict(list)
        for inst, pin, net in targets.values():
            kind, target = self.resolution[net]
            if kind == "new":
                fixed_loads[target].append((inst, pin))
        self.place(fixed_loads)
        self.connect_clocks()
        self.stitch(chains)

        self.ties = []
        reconnect = []
        for key, (inst, pin, net) in sorted(targets.items()):
            kind, target = self.resolution[net]
            place = self.layout.place(inst)
            if kind == "new":
                chosen = target
            elif kind == "old":
                chosen = min(target, key=lambda option: distance_or_far(self.layout.driver_place(option), place))
            else:
                chosen = self.tie(target, place)
            reconnect.append({"inst": inst, "pin": pin, "old_net": self.netlist.cells[inst].pins.get(pin), "net": chosen})
        for inst, net in sorted(self.scan_inputs.items()):
            reconnect.append({"inst": inst, "pin": "SI", "old_net": self.netlist.cells[inst].pins["SI"], "net": net})

        cells = []
        for name, cell in sorted(self.cells.items()):
            pins = {pin: self.net_of(name, pin, net) for pin, net in sorted(cell["pins"].items())}
            x, y = self.positions[name]
            cells.append({"name": name, "master": cell["master"], "x": round(x, 3), "y": round(y, 3), "pins": pins})
        for name, master, position, pins in self.ties:
            x, y = position or (0.0, 0.0)
            cells.append({"name": name, "master": master, "x": round(x, 3), "y": round(y, 3), "pins": pins})
        cells.sort(key=lambda cell: cell["name"])
        self.reach = []
        for cell in cells:
            for pin, net in cell["pins"].items():
                if net in self.netlist.driver and pin in self.library[cell["master"]].inputs and pin not in ("CLK", "SE", "SI"):
                    self.reach.append(distance_or_far(self.layout.driver_place(net), (cell["x"], cell["y"])))
        new_nets = sorted({net for cell in cells for net in cell["pins"].values() if net.startswith("eco_net_")
                           and net not in self.netlist.driver})
        return {"cells": cells, "nets": new_nets, "reconnect": reconnect, "registers": sorted(self.registers),
                "changed_endpoints": sorted(changed)}


# APPLY
def apply_plan(netlist, library, plan, remove=True):
    patched = Netlist(f"{netlist.path} with the plan")
    patched.inputs = list(netlist.inputs)
    patched.outputs = list(netlist.outputs)
    patched.cells = dict(netlist.cells)
    problems = []
    for move in plan["reconnect"]:
        cell = patched.cells.get(move["inst"])
        if cell is None:
            problems.append(f"reconnect names no cell {move['inst']}")
            continue
        if cell.pins.get(move["pin"]) != move["old_net"]:
            problems.append(f"{move['inst']}/{move['pin']} is on {cell.pins.get(move['pin'])}, not {move['old_net']}")
        pins = dict(cell.pins)
        pins[move["pin"]] = move["net"]
        patched.cells[cell.name] = Cell(cell.name, cell.master, pins)
    for item in plan["cells"]:
        if item["name"] in patched.cells:
            problems.append(f"new cell {item['name']} already exists")
        master = library.get(item["master"])
        if master is None:
            problems.append(f"new cell {item['name']} has unknown master {item['master']}")
            continue
        for pin in master.inputs:
            if pin not in item["pins"]:
                problems.append(f"new cell {item['name']} leaves input {pin} open")
        for pin in item["pins"]:
            if pin not in master.directions:
                problems.append(f"new cell {item['name']} has no pin {pin} on {item['master']}")
        patched.cells[item["name"]] = Cell(item["name"], item["master"], dict(item["pins"]))
    if remove:
        for name in plan["expected_dead"]:
            if patched.cells.pop(name, None) is None:
                problems.append(f"expected dead cell {name} does not exist")
    patched.index(library)
    return patched, problems


def dead_cells(netlist, library):
    loads = {net: len(items) for net, items in netlist.loads.items()}
    outputs = defaultdict(list)
    for cell in netlist.cells.values():
        master = library[cell.master]
        if not master.box:
            outputs[cell.name] = [cell.pins[pin] for pin in master.outputs if pin in cell.pins]
    dead = set()
    pending = [name for name in outputs if all(loads.get(net, 0) == 0 for net in outputs[name])]
    while pending:
        name = pending.pop()
        if name in dead:
            continue
        dead.add(name)
        cell = netlist.cells[name]
        for pin in library[cell.master].inputs:
            net = cell.pins.get(pin)
            if net is None or net in CONSTANTS:
                continue
            loads[net] -= 1
            if loads[net] == 0:
                source = netlist.driver.get(net)
                if source and source[0] in outputs and source[0] not in dead:
                    if all(loads.get(other, 0) == 0 for other in outputs[source[0]]):
                        pending.append(source[0])
    return dead


# CHECK
def prepared_stimulus(seed, new_simulator, old_simulator):
    stimulus = Stimulus(seed)
    first = (new_simulator, new_simulator.run(stimulus))
    second = (old_simulator, old_simulator.run(stimulus))
    assignments, counts = target_assignments(first, second, stimulus)
    del first, second
    stimulus.target(assignments)
    mutated = set()
    for _ in range(ROUNDS):
        found = mutations(stimulus, new_simulator, old_simulator, mutated)
        if not found:
            break
        counts["mutated"] += len(found)
        assignments = assignments + found
        stimulus.target(assignments)
    return stimulus, counts


# A change that needs several rare conditions at once is often seen at a few bits of a bus
# only. Copies of the patterns in which an endpoint changed, with one leaf in eight of its
# support flipped, keep most of those conditions and reach the other bits. Each endpoint is
# taken once, and rounds go on while they find more.
def mutations(stimulus, new_simulator, old_simulator, mutated):
    library = new_simulator.library
    values_new = new_simulator.run(stimulus)
    values_old = old_simulator.run(stimulus)
    ends_new = endpoints(new_simulator.netlist, library)
    ends_old = endpoints(old_simulator.netlist, library)
    support_new = supports(new_simulator)
    support_old = supports(old_simulator)
    generator = random.Random(f"{stimulus.seed}:mutation:{len(mutated)}")
    found = []
    empty = frozenset()
    for key in sorted(ends_new):
        if key not in ends_old or key in mutated:
            continue
        net_new, net_old = ends_new[key][2], ends_old[key][2]
        if values_new.get(net_new) is None or values_old.get(net_old) is None:
            continue
        difference = values_new[net_new] ^ values_old[net_old]
        if not difference:
            continue
        mutated.add(key)
        leaves = sorted(support_new.get(net_new, empty) | support_old.get(net_old, empty))
        for position in set_bits(difference, WITNESSES, generator):
            seen = {leaf: (stimulus.value(leaf) >> position) & 1 for leaf in leaves}
            for _ in range(MUTATIONS):
                found.append({leaf: bit ^ (generator.random() < FLIP) for leaf, bit in seen.items()})
    return found


def check_plan(plan, context):
    library, layout = context["library"], context["layout"]
    problems = []
    kept, found = apply_plan(layout.netlist, library, plan, remove=False)
    problems.extend(found)
    expected = dead_cells(kept, library) - dead_cells(layout.netlist, library)
    listed = set(plan["expected_dead"])
    if listed - expected:
        problems.append(f"{len(listed - expected)} listed dead cells still drive a load: {sorted(listed - expected)[:5]}")
    if expected - listed:
        problems.append(f"{len(expected - listed)} cells become dead but are not listed: {sorted(expected - listed)[:5]}")
    patched, _ = apply_plan(layout.netlist, library, plan, remove=True)

    for net in plan["nets"]:
        if net not in patched.driver:
            problems.append(f"new net {net} has no driver")
        if not patched.loads.get(net):
            problems.append(f"new net {net} has no load")

    results = []
    try:
        simulator = Simulator(patched, library)
    except PlanError as error:
        problems.append(str(error))
        return problems, results, None
    reference = endpoints(context["new"], library)
    result = endpoints(patched, library)
    extra = sorted(set(result) - set(reference))
    if extra:
        problems.append(f"{len(extra)} endpoints of the patched layout are not in the new netlist: {extra[:5]}")
    for label, stimulus, values_new in context["runs"]:
        values = simulator.run(stimulus)
        differ, missing = compare(reference, result, values_new, values, sorted(reference))
        results.append((label, stimulus.count, len(reference), differ, missing))
        if differ:
            problems.append(f"{label}: {len(differ)} endpoints differ from the new netlist: {differ[:8]}")
        if missing:
            problems.append(f"{label}: {len(missing)} endpoints are missing: {missing[:8]}")
        del values

    chains = None
    try:
        chains = trace_chains(patched, library, Layout(patched, library, {}, {}), context["tile_flops"])
        on_chain = {element[1]: chain for chain in chains for element in chain["elements"] if element[0] == "flop"}
        for name in plan["registers"]:
            chain = on_chain.get(name)
            if chain is None:
                problems.append(f"new register {name} is on no scan chain")
        groups = defaultdict(list)
        for chain in chains:
            if len(chain["domains"]) != 1:
                problems.append(f"chain {chain['index']} carries the domains {chain['domains']}")
            groups[tuple(chain["domains"])].append(chain["length"])
        for domains, lengths in groups.items():
            if len(lengths) > 1 and max(lengths) > (1 + BALANCE) * min(lengths):
                problems.append(f"chains of {domains} range from {min(lengths)} to {max(lengths)}")
    except PlanError as error:
        problems.append(f"scan chains: {error}")
    return problems, results, chains


def touched(plan, layout):
    nets = set(plan["nets"])
    for move in plan["reconnect"]:
        nets.update(net for net in (move["old_net"], move["net"]) if net)
    for cell in plan["cells"]:
        nets.update(cell["pins"].values())
    for name in plan["expected_dead"]:
        nets.update(layout.netlist.cells[name].pins.values())
    return sorted(net for net in nets if net not in CONSTANTS)


# REPORT
def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines.extend("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows)
    return lines


def report(arguments, plan, planner, context, facts):
    layout = context["layout"]
    stimulus, check_stimulus = facts["stimulus"], facts["check_stimulus"]
    lines = ["ECO plan", "", f"old netlist: {arguments.old}", f"new netlist: {arguments.new}",
             f"layout netlist: {arguments.layout}", f"layout DEF: {arguments.def_file}"]
    if arguments.check:
        lines.append(f"plan checked: {arguments.check}")
    elif arguments.out:
        lines.append(f"plan written: {arguments.out}")

    lines += ["", "METHOD", "",
              f"Every endpoint and net is given a signature by bit-parallel simulation of {PATTERNS} random patterns",
              f"({MODES.count('uniform') * BLOCK} uniform, the rest biased to small, large, sparse and dense bus values) "
              f"and {stimulus.count - PATTERNS} targeted",
              f"patterns ({', '.join(f'{key} {value}' for key, value in sorted(facts['counts'].items()))}).",
              "Scan enable is a random leaf like any input, and scan flops are judged on their data input.",
              "Leaves take the same values in every netlist by name. The change is the set of endpoints whose",
              "signatures differ, and a net of the layout is reused where its signature equals that of the new net.",
              "This rests on simulation and is no proof. The formal equivalence check of the final netlist",
              "against the patched RTL follows in the flow.",
              "Positions are centroids of the connected cells, not legal sites, and no timing is judged here.", ""]

    lines += ["LAYOUT AGAINST OLD NETLIST", "",
              f"{len(facts['ends_old'])} endpoints compared in functional mode (scan enable and scan input pins,",
              "tile scan inputs and scan outputs left out).",
              f"Differ: {len(facts['layout_differ'])}. Missing in the layout: {len(facts['layout_missing'])}. "
              f"Only in the layout: {len(facts['layout_extra'])}."]
    for key in (facts["layout_differ"] + facts["layout_missing"] + facts["layout_extra"])[:40]:
        lines.append(f"  {key}")
    if facts["removed"]:
        lines.append(f"Endpoints of the old netlist missing in the new one: {len(facts['removed'])}")
        lines.extend(f"  {key}" for key in facts["removed"][:40])
    lines.append("")

    moves = {f"{move['inst']}/{move['pin']}": move for move in plan["reconnect"]}
    rows = [(key, moves.get(key, {}).get("old_net", "-"), moves.get(key, {}).get("net", "-"),
             facts["evidence"].get(key, "-")) for key in plan["changed_endpoints"]]
    lines += ["CHANGED ENDPOINTS", "",
              "The last column counts the patterns in which the endpoint differs between the old and new netlists."]
    lines += (table(rows, ("endpoint", "old net", "new net", "patterns")) if rows else ["none"]) + [""]

    cells = {cell["name"]: cell for cell in plan["cells"]}
    insertions = {name: (chain, after, before) for name, chain, after, before in (planner.insertions if planner else [])}
    rows = []
    for name in plan["registers"]:
        cell = cells[name]
        chain, after, before = insertions.get(name, ("-", "-", "-"))
        rows.append((name, cell["master"], cell["x"], cell["y"], cell["pins"].get("CLK"), cell["pins"].get("SE"),
                     chain, after, before))
    lines += ["NEW REGISTERS", ""] + (table(rows, ("register", "master", "x", "y", "clock", "scan enable", "chain",
                                                   "after", "before")) if rows else ["none"]) + [""]

    masters = Counter(cell["master"] for cell in plan["cells"])
    lines += ["CELLS ADDED", ""] + table(sorted(masters.items()) + [("total", sum(masters.values()))],
                                         ("master", "cells")) + [""]

    figures = plan.get("figures", {})
    rows = [(key, value) for key, value in figures.items() if not isinstance(value, dict)]
    lines += ["FIGURES", ""] + table(rows, ("figure", "value")) + [""]

    lines += ["EXPECTED DEAD CELLS", ""]
    lines += [f"  {name} ({layout.netlist.cells[name].master})" for name in plan["expected_dead"]] or ["none"]
    lines.append("")

    after = {chain["index"]: chain for chain in facts["chains_after"] or []}
    rows = []
    for index, domains, flops, tiles, length in facts["chains_before"]:
        chain = after.get(index)
        rows.append((index, ",".join(domains), flops, tiles, length,
                     chain["flops"] if chain else "-", chain["length"] if chain else "-"))
    lines += ["SCAN CHAINS", "",
              "Lengths count the top flops and, where the tile trace is given, the flops of each tile chain."]
    if not context["tile_flops"]:
        lines.append("No tile trace was given, so tile chains count as zero flops.")
    lines += table(rows, ("chain", "domain", "top flops", "tile chains", "length", "top flops after", "length after"))
    lines.append("")

    rows = [(label, count, total, len(differ), len(missing)) for label, count, total, differ, missing in facts["results"]]
    lines += ["SELF-CHECK", "",
              "The plan is applied to the layout netlist (cells added, pins moved, dead cells removed) and every",
              "endpoint of the result is compared with the new netlist in functional mode."]
    lines += table(rows, ("patterns", "count", "endpoints", "differ", "missing"))
    lines.append("")
    lines.append("Result: " + ("pass" if not facts["problems"] else "FAIL"))
    lines.extend(f"  {problem}" for problem in facts["problems"])
    lines += ["", f"Run time: {facts['elapsed']:.1f} s"]
    return lines


# MAIN
def load(arguments, log):
    library = read_liberty(arguments.liberty)
    library["assign"] = assign_master()
    log(f"Liberty: {len(library)} masters from {len(arguments.liberty)} files")
    sizes = read_lef_sizes(arguments.lef)
    old = read_netlist(arguments.old, library)
    new = read_netlist(arguments.new, library)
    netlist = read_netlist(arguments.layout, library)
    log(f"netlists: {len(old.cells)} cells (old), {len(new.cells)} (new), {len(netlist.cells)} (layout)")
    places, port_places = read_def(arguments.def_file, sizes)
    missing = [name for name in netlist.cells if name not in places and not name.startswith("assign_")]
    if missing:
        raise PlanError(f"{len(missing)} layout cells have no place in the DEF: {missing[:5]}")
    log(f"DEF: {len(places)} components, {len(port_places)} ports")
    tile_flops = {}
    if arguments.tile_chains:
        tile_flops = {chain["chain"]: chain["flops"] for chain in json.loads(Path(arguments.tile_chains).read_text())["chains"]}
    layout = Layout(netlist, library, places, port_places)
    simulators = {"old": Simulator(old, library), "new": Simulator(new, library), "layout": Simulator(netlist, library)}
    return {"library": library, "old": old, "new": new, "layout": layout, "tile_flops": tile_flops,
            "simulators": simulators}


def write_plan(planner, changed, new_registers, chains, layout, library, arguments, log):
    plan = planner.build(changed, new_registers, chains)
    kept, problems = apply_plan(layout.netlist, library, dict(plan, expected_dead=[]), remove=False)
    if problems:
        raise PlanError("; ".join(problems[:5]))
    plan["expected_dead"] = sorted(dead_cells(kept, library) - dead_cells(layout.netlist, library))
    plan["touched_nets"] = touched(plan, layout)
    attached = {net for cell in plan["cells"] for pin, net in cell["pins"].items()
                if cell["name"] in plan["registers"] and pin in ("CLK", "SE", "SI")}
    reused = {net for cell in plan["cells"] for pin, net in cell["pins"].items()
              if net in layout.netlist.driver and not (cell["name"] in plan["registers"] and pin in ("CLK", "SE", "SI"))}
    reused |= {move["net"] for move in plan["reconnect"] if move["net"] in layout.netlist.driver and move["pin"] != "SI"}
    plan["figures"] = {
        "changed_endpoints": len(plan["changed_endpoints"]),
        "registers_added": len(plan["registers"]),
        "cells_added": len(plan["cells"]),
        "cells_added_by_master": dict(sorted(Counter(cell["master"] for cell in plan["cells"]).items())),
        "reused_nets": len(reused),
        "clock_and_scan_nets": len(attached),
        "new_nets": len(plan["nets"]),
        "reconnected_pins": len(plan["reconnect"]),
        "touched_nets": len(plan["touched_nets"]),
        "expected_dead": len(plan["expected_dead"]),
        "reuse_distance_median_um": round(sorted(planner.reach)[len(planner.reach) // 2], 1) if planner.reach else 0,
        "reuse_distance_max_um": round(max(planner.reach), 1) if planner.reach else 0,
        "chain_lengths_before": {str(index): length for index, length in sorted(planner.lengths_before.items())},
        "chain_lengths_after": {str(index): length for index, length in sorted(planner.lengths_after.items())},
    }
    Path(arguments.out).write_text(json.dumps(plan, indent=1) + "\n")
    log(f"plan: {len(plan['cells'])} cells, {len(plan['reconnect'])} reconnections, written to {arguments.out}")
    plan = json.loads(Path(arguments.out).read_text())

    return plan


def cone_nets(netlist, library, roots):
    nets, pending = set(), list(roots)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] is None:
            continue
        cell = netlist.cells[source[0]]
        master = library[cell.master]
        if master.box or is_register(master) or is_clock_gate(master):
            continue
        pending.extend(cell.pins[pin] for pin in master.inputs if pin in cell.pins)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO from two synthesized netlists and a routed one.")
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of every master, macros and blocks too")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for cell sizes")
    parser.add_argument("--tile-chains", help="scan trace of the hardened block, for chain lengths")
    parser.add_argument("--copy-cones", nargs="*", default=[],
                        help="ends (cell name patterns) whose cones reuse no gate of the layout, only its registers")
    parser.add_argument("--out", help="plan to write")
    parser.add_argument("--check", help="check this plan only")
    parser.add_argument("--report", help="report to write")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.check:
        parser.error("give --out or --check")
    start = time.monotonic()
    lines = []

    def log(text):
        stamp = f"[{time.monotonic() - start:6.1f} s] {text}"
        print(stamp, file=sys.stderr)

    try:
        context = load(arguments, log)
        library, old, new, layout = context["library"], context["old"], context["new"], context["layout"]
        simulators = context["simulators"]

        # SIGNATURES
        stimulus, counts = prepared_stimulus(PLAN_SEED, simulators["new"], simulators["old"])
        log(f"stimulus: {PATTERNS} random and {stimulus.count - PATTERNS} targeted patterns ({dict(counts)})")
        values_old = simulators["old"].run(stimulus)
        values_new = simulators["new"].run(stimulus)
        values_layout = simulators["layout"].run(stimulus)
        for label, simulator in simulators.items():
            if simulator.undriven:
                raise PlanError(f"{label} netlist reads undriven nets {sorted(simulator.undriven)[:5]}")
        ends_old = endpoints(old, library)
        ends_new = endpoints(new, library)
        ends_layout = endpoints(layout.netlist, library)

        # LAYOUT AGAINST OLD
        layout_differ, layout_missing = compare(ends_old, ends_layout, values_old, values_layout, sorted(ends_old))
        layout_extra = sorted(set(ends_layout) - set(ends_old))
        log(f"layout against old: {len(ends_old)} endpoints, {len(layout_differ)} differ, "
            f"{len(layout_missing)} missing, {len(layout_extra)} extra")

        # CHANGE
        differ, added = compare(ends_new, ends_old, values_new, values_old, sorted(ends_new))
        removed = sorted(set(ends_old) - set(ends_new))
        new_registers = sorted({ends_new[key][0] for key in added if ends_new[key][0] not in layout.netlist.cells})
        changed = {key: ends_new[key] for key in differ}
        evidence = {key: (values_new[ends_new[key][2]] ^ values_old[ends_old[key][2]]).bit_count() for key in differ}
        for key in added:
            if ends_new[key][0] in layout.netlist.cells:
                changed[key] = ends_new[key]
        log(f"change: {len(changed)} changed endpoints, {len(new_registers)} new registers, {len(removed)} removed endpoints")
        del values_old

        chains = trace_chains(layout.netlist, library, layout, context["tile_flops"])
        chains_before = [(chain["index"], chain["domains"], chain["flops"], chain["tiles"], chain["length"]) for chain in chains]

        check_stimulus, check_counts = prepared_stimulus(CHECK_SEED, simulators["new"], simulators["old"])
        context["runs"] = [("plan patterns", stimulus, values_new),
                           ("check patterns", check_stimulus, simulators["new"].run(check_stimulus))]
        if arguments.check:
            plan = json.loads(Path(arguments.check).read_text())
            planner = None
            problems, results, chains_after = check_plan(plan, context)
        else:
            # Where the check patterns show an end that differs, its cone is planned again with
            # every gate copied from the new netlist, up to the cone's leaves.
            second, _ = prepared_stimulus(REUSE_SEED, simulators["new"], simulators["old"])
            second_new, second_layout = simulators["new"].run(second), simulators["layout"].run(second)
            barred = set()
            for pattern in arguments.copy_cones:
                roots = [net for key, (inst, pin, net) in ends_new.items() if inst and fnmatch.fnmatchcase(inst, pattern)]
                cone = cone_nets(new, library, roots)
                log(f"cones copied whole: {pattern}, {len(roots)} ends, {len(cone)} nets")
                barred |= cone
            for attempt in range(1, PLAN_ATTEMPTS + 1):
                planner = Planner(old, new, layout, library, values_new, values_layout, stimulus,
                                  second_new, second_layout, frozenset(barred))
                plan = write_plan(planner, changed, new_registers, copy.deepcopy(chains), layout, library, arguments, log)
                problems, results, chains_after = check_plan(plan, context)
                differing = sorted({key for _, _, _, differ, _ in results for key in differ})
                if not problems or not differing or attempt == PLAN_ATTEMPTS:
                    break
                cone = cone_nets(new, library, [ends_new[key][2] for key in differing if key in ends_new])
                log(f"attempt {attempt}: {len(differing)} ends differ on the check patterns, "
                    f"{len(cone)} nets of their cones barred from reuse")
                barred |= cone
        log(f"check: {'pass' if not problems else 'FAIL'}")
        for problem in problems:
            log(f"  {problem}")
    except PlanError as error:
        print(f"eco_plan: {error}", file=sys.stderr)
        return 2

    elapsed = time.monotonic() - start
    if arguments.report:
        lines = report(arguments, plan, planner, context, {
            "stimulus": stimulus, "counts": counts, "check_stimulus": check_stimulus, "check_counts": check_counts,
            "layout_differ": layout_differ, "layout_missing": layout_missing, "layout_extra": layout_extra,
            "ends_old": ends_old, "removed": removed, "evidence": evidence, "chains_before": chains_before, "chains_after": chains_after,
            "results": results, "problems": problems, "elapsed": elapsed})
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    log(f"done in {elapsed:.1f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
