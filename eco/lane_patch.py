#!/usr/bin/env python3
"""Functional patch of the lane: from revision A's routed netlist and revision B's
synthesized netlist, the edits that give A's layout B's logic at every sink.

Nets are compared by random-simulation signatures over the shared leaves (flop
outputs by register name, input ports, macro outputs, constants). Where sinks
differ, the patch moves the loads of one A net at a time to a net that puts the
most sinks right: an A net that already has the wanted values, or one of B's
nets built from A nets of the same function and copies of B's gates. Dead
gates are swept, and every reuse and every sink that the edit reaches is
proven with z3. A sink left deeper than in A and in B has nets in its cone
built again from B's cones on shallow nets, so that replacements do not
string one behind another.
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# levels by which a reused net may be deeper than the B net it stands for
DEPTH_SLACK = 2
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


# Liberty functions

def liberty_files(flow_home):
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            files += glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_TT_nldm_2[0-2]*.lib*")
    files.append(f"{folder}/fakeram_256x64.lib")
    return sorted(files)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"functions": {}, "inputs": [], "state": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin and match.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["functions"][pin] = match.group(1)
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["state"] = True
    return cells


def parse_function(text):
    """Liberty expression to a tree: ('var', name), ('const', 0|1), ('not', x), ('and'|'or'|'xor', [..])."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot parse Liberty function {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    result = evaluate(tree[1][0], values)
    for term in tree[1][1:]:
        value = evaluate(term, values)
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(term, names) for term in tree[1])})"


# Netlists, read by yosys into JSON with one bit a net

def yosys_json(verilog, libraries, flatten, work):
    out = os.path.join(work, os.path.basename(verilog) + ".json")
    if os.path.exists(out) and os.path.getmtime(out) > os.path.getmtime(verilog):
        with open(out) as handle:
            return json.load(handle)["modules"]["dcmp_lane"]
    script = "".join(f"read_liberty -lib {path}; " for path in libraries)
    script += f"read_verilog -defer {verilog}; hierarchy -top dcmp_lane; "
    if flatten:
        script += "setattr -mod -unset keep_hierarchy *; flatten; "
    script += f"write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
    with open(out) as handle:
        return json.load(handle)["modules"]["dcmp_lane"]


def instance_name(name):
    return name.replace("/", ".")


def register_name(name):
    return FLOP_SUFFIX.sub("", instance_name(name))


class Netlist:
    """Cells with one net a pin bit; pins of buses are named pin[i]."""

    def __init__(self, module, library):
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_in = {}
        self.port_out = {}
        self.names = {}
        for name, port in module["ports"].items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                label = f"{name}[{index}]" if len(bits) > 1 else name
                if port["direction"] == "input":
                    self.port_in[label] = bit
                    self.driver[bit] = ("port", label)
                else:
                    self.port_out[label] = bit
        for name, cell in module["cells"].items():
            pins = {}
            directions = cell["port_directions"]
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    label = f"{pin}[{index}]" if len(bits) > 1 else pin
                    pins[label] = (bit, directions[pin])
            self.cells[name] = {"type": cell["type"], "pins": {pin: bit for pin, (bit, _) in pins.items()},
                                "outputs": [pin for pin, (_, way) in pins.items() if way == "output"]}
            for pin, (bit, way) in pins.items():
                if way == "output":
                    self.driver[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
        for name, entry in module["netnames"].items():
            for bit in entry["bits"]:
                if isinstance(bit, int) and (bit not in self.names or not name.startswith("$")):
                    self.names[bit] = name

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        info = self.library.get(cell_type)
        if info is None or not info["functions"] and not info["state"]:
            return "macro"
        if cell_type.startswith(("DFF", "SDF")):
            return "flop"
        if cell_type.startswith("ICG"):
            return "gate"
        if info["state"]:
            return "other"
        return "logic"

    def leaf(self, bit):
        """Shared name of a leaf net, or None for a logic output."""
        if bit in ("0", "1"):
            return "const:" + bit
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return "port:" + source[1]
        name, pin = source
        kind = self.kind(name)
        if kind == "flop":
            return "reg:" + register_name(name)
        if kind == "logic":
            return None
        return f"{kind}:{instance_name(name)}/{pin}"

    def sinks(self):
        found = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            for pin, bit in cell["pins"].items():
                if pin in cell["outputs"]:
                    continue
                if kind == "flop" and pin == "D":
                    found["reg:" + register_name(name) + "/D"] = (name, pin)
                elif kind == "gate" and pin in ("ENA", "SE"):
                    found[f"gate:{instance_name(name)}/{pin}"] = (name, pin)
                elif kind == "macro" and pin != "clk":
                    found[f"macro:{instance_name(name)}/{pin}"] = (name, pin)
        for label in self.port_out:
            if not label.startswith("scan_out"):
                found["port:" + label] = ("port", label)
        return found

    def sink_bit(self, where):
        name, pin = where
        if name == "port":
            return self.port_out[pin]
        return self.cells[name]["pins"][pin]

    def library_tree(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in TREES:
            TREES[key] = parse_function(self.library[cell_type]["functions"][pin])
        return TREES[key]

    def order(self):
        """Logic cells in topological order."""
        indegree = {}
        waiting = defaultdict(list)
        ready = []
        for name, cell in self.cells.items():
            if self.kind(name) != "logic":
                continue
            count = 0
            for pin, bit in cell["pins"].items():
                if pin in cell["outputs"]:
                    continue
                source = self.driver.get(bit)
                if source and source[0] != "port" and self.kind(source[0]) == "logic":
                    count += 1
                    waiting[source[0]].append(name)
            indegree[name] = count
            if count == 0:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            for later in waiting[name]:
                indegree[later] -= 1
                if indegree[later] == 0:
                    ready.append(later)
        if len(ordered) != len(indegree):
            raise RuntimeError(f"a combinational loop through {len(indegree) - len(ordered)} cells")
        return ordered

    def simulate(self, leaf_values):
        values = {"0": 0, "1": MASK}
        for bit in list(self.driver) + [bit for bit in self.loads if bit not in self.driver]:
            label = self.leaf(bit)
            if label is not None:
                values[bit] = leaf_values(label)
        for name in self.order():
            cell = self.cells[name]
            inputs = {pin: values[bit] for pin, bit in cell["pins"].items() if pin not in cell["outputs"]}
            for pin in cell["outputs"]:
                values[cell["pins"][pin]] = evaluate(self.library_tree(cell["type"], pin), inputs)
        return values

    def depths(self):
        """Logic levels from the leaves to every net, buffers and inverters included."""
        levels = {}
        for name in self.order():
            cell = self.cells[name]
            level = 1 + max([levels.get(bit, 0) for pin, bit in cell["pins"].items() if pin not in cell["outputs"]],
                            default=0)
            for pin in cell["outputs"]:
                levels[cell["pins"][pin]] = level
        return levels

    def cone(self, bits):
        """Logic cells in the fan-in of some nets, and the leaves reached."""
        cells, leaves, stack = set(), set(), list(bits)
        while stack:
            bit = stack.pop()
            if self.leaf(bit) is not None:
                leaves.add(bit)
                continue
            name = self.driver[bit][0]
            if name in cells:
                continue
            cells.add(name)
            cell = self.cells[name]
            stack += [b for p, b in cell["pins"].items() if p not in cell["outputs"]]
        return cells, leaves


TREES = {}


def leaf_random(label):
    if label == "const:0":
        return 0
    if label == "const:1":
        return MASK
    digest = hashlib.shake_256(label.encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


# Patch construction

def copy_netlist(netlist):
    result = Netlist.__new__(Netlist)
    result.library = netlist.library
    result.port_in, result.port_out, result.names = netlist.port_in, netlist.port_out, netlist.names
    result.cells = {name: {"type": cell["type"], "pins": dict(cell["pins"]), "outputs": cell["outputs"]}
                    for name, cell in netlist.cells.items()}
    rebuild(result)
    return result


def rebuild(netlist):
    netlist.driver = {bit: ("port", label) for label, bit in netlist.port_in.items()}
    netlist.loads = defaultdict(list)
    for name, cell in netlist.cells.items():
        for pin, bit in cell["pins"].items():
            if pin in cell["outputs"]:
                netlist.driver[bit] = (name, pin)
            else:
                netlist.loads[bit].append((name, pin))


def sweep(netlist, protected):
    """Logic cells left without a load, removed until none is left."""
    used = set(netlist.port_out.values())
    removed = []
    changed = True
    while changed:
        changed = False
        for name in list(netlist.cells):
            if name in protected or netlist.kind(name) != "logic":
                continue
            cell = netlist.cells[name]
            if any(netlist.loads.get(cell["pins"][pin]) or cell["pins"][pin] in used for pin in cell["outputs"]):
                continue
            for pin, bit in cell["pins"].items():
                if pin not in cell["outputs"]:
                    netlist.loads[bit].remove((name, pin))
            del netlist.cells[name]
            removed.append(name)
            changed = True
    rebuild(netlist)
    return removed


class Editor:
    """Revision A's netlist under edit. A net to be replaced keeps its driver, and
    its loads move to a net with the wanted function, reused or built from copies
    of B's gates."""

    def __init__(self, a, b, sig_b):
        self.net = copy_netlist(a)
        self.b = b
        self.sig_b = sig_b
        self.b_depth = b.depths()
        self.added = {}
        self.reused = []
        self.nets = 0
        self.refresh()

    def refresh(self):
        rebuild(self.net)
        self.values = self.net.simulate(leaf_random)
        self.by_signature = defaultdict(list)
        self.leaf_bits = {}
        for bit, value in self.values.items():
            if bit in ("0", "1", "x", "z"):
                continue
            label = self.net.leaf(bit)
            if label is None or bit in self.net.driver:
                self.by_signature[value].append(bit)
            if label is not None and bit in self.net.driver:
                self.leaf_bits[label] = bit
        self.position = {name: index for index, name in enumerate(self.net.order())}
        self.depth = self.net.depths()

    def shallow(self, bit, b_bit):
        """Whether a net of the edited netlist is no deeper than B's net that it
        would stand for, give or take a buffer and an inverter."""
        return self.depth.get(bit, 0) <= self.b_depth.get(b_bit, 0) + DEPTH_SLACK

    def new_net(self):
        self.nets += 1
        return f"n{self.nets}"

    def fanout(self, bit):
        """Logic cells fed by a net, in order, and the nets they drive."""
        cells, nets, stack = set(), {bit}, [bit]
        while stack:
            for name, _ in self.net.loads.get(stack.pop(), []):
                if name in cells or self.net.kind(name) != "logic":
                    continue
                cells.add(name)
                cell = self.net.cells[name]
                for pin in cell["outputs"]:
                    nets.add(cell["pins"][pin])
                    stack.append(cell["pins"][pin])
        return sorted(cells, key=self.position.get), nets

    def add_flop(self, b_cell):
        cell = self.b.cells[b_cell]
        drive, tag = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", cell["type"]).groups()
        self.net.cells[b_cell] = {"type": f"SDFHx{drive}_ASAP7_75t_{tag}", "pins": {"QN": self.new_net()},
                                  "outputs": ["QN"]}
        self.added[b_cell] = b_cell

    def realize(self, b_bit, banned, memo, dry=None):
        """A net of the edited netlist with the function of B's net. With dry, only
        collects the B cells that would be copied."""
        if b_bit in memo:
            return memo[b_bit]
        label = self.b.leaf(b_bit)
        if label is not None:
            if label not in self.leaf_bits:
                raise RuntimeError(f"revision B reads {label}, which the edited netlist lacks")
            return self.leaf_bits[label]
        candidates = [net for net in self.by_signature.get(self.sig_b[b_bit], [])
                      if net not in banned and self.shallow(net, b_bit)]
        if candidates:
            candidate = min(candidates, key=lambda net: self.depth.get(net, 0))
            memo[b_bit] = candidate
            if dry is None:
                self.reused.append((b_bit, candidate))
            return candidate
        b_cell, b_pin = self.b.driver[b_bit]
        cell = self.b.cells[b_cell]
        if self.b.library[cell["type"]]["functions"].get(b_pin) == "A":
            return self.realize(cell["pins"]["A"], banned, memo, dry)
        inputs = [(pin, bit) for pin, bit in cell["pins"].items() if pin not in cell["outputs"]]
        if dry is not None:
            dry.add(b_cell)
            memo[b_bit] = None
            for pin, bit in inputs:
                self.realize(bit, banned, memo, dry)
            return None
        name = f"eco_cell_{len(self.added)}"
        self.added[name] = b_cell
        outputs = {pin: self.new_net() for pin in cell["outputs"]}
        for pin, net in outputs.items():
            memo[cell["pins"][pin]] = net
        pins = dict(outputs)
        for pin, bit in inputs:
            pins[pin] = self.realize(bit, banned, memo)
        self.net.cells[name] = {"type": cell["type"], "pins": pins, "outputs": list(outputs)}
        return outputs[b_pin]

    def cost(self, b_bit, banned):
        dry = set()
        self.realize(b_bit, banned, {}, dry)
        return len(dry)

    def analyse(self, bit, need, sink_bits):
        """Sinks that a new function on one net would put right: the gain, the
        wanted values and the patterns where they matter."""
        cells, _ = self.fanout(bit)
        forced = []
        for value in (0, MASK):
            values = {bit: value}
            for name in cells:
                cell = self.net.cells[name]
                inputs = {pin: values.get(b, self.values.get(b)) for pin, b in cell["pins"].items()
                          if pin not in cell["outputs"]}
                for pin in cell["outputs"]:
                    values[cell["pins"][pin]] = evaluate(self.net.library_tree(cell["type"], pin), inputs)
            forced.append(values)
        nets = [bit] + [self.net.cells[name]["pins"][pin] for name in cells for pin in self.net.cells[name]["outputs"]]
        want_low = want_high = 0
        gain = []
        for net in nets:
            for sink in sink_bits.get(net, []):
                low_ok = ~(forced[0][net] ^ need[sink]) & MASK
                high_ok = ~(forced[1][net] ^ need[sink]) & MASK
                if low_ok | high_ok != MASK:
                    if self.values[net] == need[sink]:
                        return None
                    continue
                want_low |= low_ok & ~high_ok
                want_high |= high_ok & ~low_ok
                if self.values[net] != need[sink]:
                    gain.append(sink)
        if want_low & want_high or not gain:
            return None
        return gain, want_high, want_low | want_high

    def replacement(self, bit, wanted, care):
        """The cheapest net for the wanted values: an existing one, or one of B's."""
        _, banned = self.fanout(bit)
        matching = [net for value, nets in self.by_signature.items() if (value ^ wanted) & care == 0
                    for net in nets if net not in banned and self.depth.get(net, 0) <= self.depth.get(bit, 0)]
        if matching:
            return 0, ("net", min(matching, key=lambda net: self.depth.get(net, 0))), banned
        for label, net in self.leaf_bits.items():
            if (self.values[net] ^ wanted) & care == 0 and net not in banned:
                return 0, ("net", net), banned
        options = [b_bit for b_bit, value in self.sig_b.items()
                   if isinstance(b_bit, int) and self.b.leaf(b_bit) is None and (value ^ wanted) & care == 0]
        best = None
        for b_bit in options[:400]:
            cost = self.cost(b_bit, banned)
            if best is None or cost < best[0]:
                best = (cost, ("b", b_bit), banned)
        return best

    def redrive(self, bit, choice, banned):
        kind, source = choice
        net = source if kind == "net" else self.realize(source, banned, {})
        for name, pin in list(self.net.loads.get(bit, [])):
            self.net.cells[name]["pins"][pin] = net
        return net


def build_patch(a, b, sig_b, shared, b_only, log, seed):
    """Rounds of single-net replacements, then B's cones for what is left."""
    editor = Editor(a, b, sig_b)
    order = random.Random(seed)
    for b_cell in b_only:
        editor.add_flop(b_cell)
    editor.refresh()
    need = {label: sig_b[b.sink_bit(where_b)] for label, (_, where_b) in shared.items()}
    rounds = []
    # Each reuse is proven on the netlist of its own round: a later round may
    # move the loads of a net in its cone, and the sinks are proven at the end.
    snapshots = []
    while True:
        sink_bits = defaultdict(list)
        for label, (where_a, _) in shared.items():
            sink_bits[editor.net.sink_bit(where_a)].append(label)
        failing = [label for label, (where_a, _) in shared.items()
                   if editor.values[editor.net.sink_bit(where_a)] != need[label]]
        if not failing:
            break
        cells, _ = editor.net.cone([editor.net.sink_bit(shared[label][0]) for label in failing])
        ports = set(editor.net.port_out.values())
        results = []
        for name in order.sample(sorted(cells), len(cells)):
            cell = editor.net.cells[name]
            for pin in cell["outputs"]:
                bit = cell["pins"][pin]
                if bit in ports:
                    continue
                found = editor.analyse(bit, need, sink_bits)
                if found:
                    results.append((len(found[0]), bit, found))
        if not results:
            break
        results.sort(key=lambda entry: -entry[0])
        best = None
        for gain, bit, (sinks, wanted, care) in results[:30]:
            option = editor.replacement(bit, wanted, care)
            if option and (best is None or (gain, -option[0]) > (best[0], -best[3][0])):
                best = (gain, bit, sinks, option)
        if best is None:
            break
        gain, bit, sinks, (cost, choice, banned) = best
        before = len(editor.added)
        first = len(editor.reused)
        editor.redrive(bit, choice, banned)
        snapshots.append((copy_netlist(editor.net), editor.reused[first:]))
        editor.refresh()
        still = sum(1 for label, (where_a, _) in shared.items()
                    if editor.values[editor.net.sink_bit(where_a)] != need[label])
        if still >= len(failing):
            raise RuntimeError(f"replacing net {bit} put no sink right")
        rounds.append((bit, gain, len(editor.added) - before))
        log(f"round {len(rounds)}: net {a.names.get(bit, bit)} replaced, {gain} sinks put right, "
            f"{len(editor.added) - before} cells added")

    # what no single net puts right gets B's cone whole
    left = [label for label, (where_a, _) in shared.items()
            if editor.values[editor.net.sink_bit(where_a)] != need[label]]
    first = len(editor.reused)
    for label in left:
        where_a, where_b = shared[label]
        if where_a[0] == "port":
            raise RuntimeError(f"output port {where_a[1]} would need a new driver")
        editor.net.cells[where_a[0]]["pins"][where_a[1]] = editor.realize(b.sink_bit(where_b), set(), {})
    for b_cell in b_only:
        editor.net.cells[b_cell]["pins"]["D"] = editor.realize(b.cells[b_cell]["pins"]["D"], set(), {})
    snapshots.append((copy_netlist(editor.net), editor.reused[first:]))
    editor.refresh()
    log(f"{len(left)} sinks given B's cone, {len(editor.added)} cells added in all")

    # A later round can move loads in the cone of a net that an earlier round
    # reused, which strings one replacement behind another (run 36: three on
    # the way to the write data, 1.80 ns at SS). Where a sink ends up deeper
    # than in A and in B, a net in its cone that has the function of one of
    # B's nets gets its loads moved to B's cone of that net, built again on
    # shallow nets. The net that most deep sinks share goes first.
    limit = {}
    a_depth = a.depths()
    for label, (where_a, where_b) in shared.items():
        limit[label] = max(a_depth.get(a.sink_bit(where_a), 0), editor.b_depth.get(b.sink_bit(where_b), 0)) + DEPTH_SLACK
    b_by_signature = {}
    for b_bit, value in sig_b.items():
        if isinstance(b_bit, int) and b.leaf(b_bit) is None:
            if value not in b_by_signature or editor.b_depth[b_bit] < editor.b_depth[b_by_signature[value]]:
                b_by_signature[value] = b_bit
    while True:
        deep = {}
        for label, (where_a, _) in shared.items():
            bit = editor.net.sink_bit(where_a)
            if editor.depth.get(bit, 0) > limit[label]:
                deep.setdefault(bit, []).append(label)
        if not deep:
            break
        edited = set()
        for name in editor.added:
            for pin in editor.net.cells[name]["outputs"]:
                edited |= editor.fanout(editor.net.cells[name]["pins"][pin])[1]
        best = None
        # in name order, since nets of equal gain and cost must go the same way every run
        for bit in sorted(edited, key=str):
            b_bit = b_by_signature.get(editor.values.get(bit))
            if b_bit is None or editor.net.leaf(bit) is not None or editor.shallow(bit, b_bit):
                continue
            _, banned = editor.fanout(bit)
            gain = sum(len(deep[net]) for net in banned if net in deep)
            if not gain:
                continue
            cost = editor.cost(b_bit, banned)
            if best is None or (gain, -cost) > (best[0], -best[1]):
                best = (gain, cost, bit, b_bit, banned)
        if best is None:
            break
        gain, cost, bit, b_bit, banned = best
        first = len(editor.reused)
        before = len(editor.added)
        net = editor.realize(b_bit, banned, {})
        for name, pin in list(editor.net.loads.get(bit, [])):
            editor.net.cells[name]["pins"][pin] = net
        snapshots.append((copy_netlist(editor.net), editor.reused[first:] + [(b_bit, net)]))
        editor.refresh()
        log(f"net {editor.net.names.get(bit, bit)} built again from B's net {b.names.get(b_bit, b_bit)} for depth, "
            f"{gain} deep sinks behind it, {len(editor.added) - before} cells added")
    return editor, rounds, left, snapshots


# Proof with z3: the miter of two nets over shared leaves, one query each

class Prover:
    def __init__(self, netlists):
        self.netlists = netlists
        self.defined = set()
        self.lines = ["(set-option :produce-models false)"]
        self.leaves = set()

    def term(self, side, bit):
        netlist = self.netlists[side]
        if bit == "0":
            return "false"
        if bit == "1":
            return "true"
        label = netlist.leaf(bit)
        if label is not None:
            symbol = "|" + label + "|"
            if symbol not in self.leaves:
                self.leaves.add(symbol)
                self.lines.append(f"(declare-const {symbol} Bool)")
            return symbol
        return f"{side}_{bit}"

    def define(self, side, bit):
        netlist = self.netlists[side]
        stack = [bit]
        pending = []
        while stack:
            current = stack.pop()
            if (side, current) in self.defined or netlist.leaf(current) is not None:
                continue
            self.defined.add((side, current))
            pending.append(current)
            name = netlist.driver[current][0]
            cell = netlist.cells[name]
            stack += [b for p, b in cell["pins"].items() if p not in cell["outputs"]]
        position = {name: index for index, name in enumerate(self.netlists[side + "_order"])}
        pending.sort(key=lambda current: position[netlist.driver[current][0]])
        for current in pending:
            name, pin = netlist.driver[current]
            cell = netlist.cells[name]
            names = {p: self.term(side, b) for p, b in cell["pins"].items() if p not in cell["outputs"]}
            tree = netlist.library_tree(cell["type"], pin)
            self.lines.append(f"(define-fun {side}_{current} () Bool {smt(tree, names)})")

    def run(self, claims, timeout):
        queries = []
        for side_x, bit_x, side_y, bit_y in claims:
            self.define(side_x, bit_x)
            self.define(side_y, bit_y)
            left = self.term(side_x, bit_x)
            right = self.term(side_y, bit_y)
            queries.append(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(self.lines + queries) + "\n")
            path = handle.name
        try:
            result = subprocess.run(["z3", f"-T:{timeout}", path], capture_output=True, text=True)
        finally:
            os.unlink(path)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        answers += ["timeout"] * (len(claims) - len(answers))
        return answers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("a_netlist", help="revision A's routed netlist")
    parser.add_argument("b_netlist", help="revision B's synthesized netlist")
    parser.add_argument("edits", help="edit list to write")
    parser.add_argument("--table", help="table of changed sinks to write as well")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--seed", type=int, default=0, help="order in which nets of equal gain are tried")
    parser.add_argument("--work", help="folder for the netlists in JSON, kept between runs")
    parser.add_argument("--z3-timeout", type=int, default=900, help="seconds for all proofs")
    options = parser.parse_args()

    def log(text):
        print("lane_patch: " + text, flush=True)

    paths = liberty_files(options.flow_home)
    library = read_liberty(paths)
    with tempfile.TemporaryDirectory() as scratch:
        work = options.work or scratch
        os.makedirs(work, exist_ok=True)
        a = Netlist(yosys_json(options.a_netlist, paths, False, work), library)
        b = Netlist(yosys_json(options.b_netlist, paths, True, work), library)
    log(f"A {len(a.cells)} cells, B {len(b.cells)} cells")

    sig_a = a.simulate(leaf_random)
    sig_b = b.simulate(leaf_random)
    sinks_a, sinks_b = a.sinks(), b.sinks()
    only_a = sorted(set(sinks_a) - set(sinks_b))
    only_b = sorted(set(sinks_b) - set(sinks_a))
    shared = {label: (sinks_a[label], sinks_b[label]) for label in sorted(sinks_b) if label in sinks_a}
    changed = [label for label, (where_a, where_b) in shared.items()
               if sig_a[a.sink_bit(where_a)] != sig_b[b.sink_bit(where_b)]]
    groups = defaultdict(int)
    for label in changed:
        groups[re.sub(r"\[\d+\]", "[]", label)] += 1
    for group, count in sorted(groups.items()):
        log(f"changed {count:4d} x {group}")
    log(f"{len(sinks_b)} sinks in B, {len(changed)} changed, {len(only_b)} only in B, {len(only_a)} only in A")
    strange = only_a + [label for label in only_b if not (label.startswith("reg:") and label.endswith("/D"))]
    if strange:
        sys.exit("lane_patch: the netlists do not share these sinks: " + ", ".join(strange[:10]))
    b_only = [sinks_b[label][0] for label in only_b]
    for name in b_only:
        log(f"new flop {name}")

    editor, rounds, left, snapshots = build_patch(a, b, sig_b, shared, b_only, log, options.seed)
    result = editor.net
    idle = sweep(copy_netlist(a), set())
    # new cells that a later net built again has left without a load go as well
    swept = sweep(result, protected=set(idle))
    removed = [name for name in swept if name in a.cells]
    added = [name for name in result.cells if name not in a.cells]
    log(f"{len(added)} cells added ({len(b_only)} flops), {len(removed)} cells of A swept, "
        f"{len(swept) - len(removed)} new cells left without a load")

    # every sink by simulation, then proofs of the sinks that the edit reaches
    sig_p = result.simulate(leaf_random)
    places = {label: (where_a, where_b) for label, (where_a, where_b) in shared.items()}
    places.update({label: ((sinks_b[label][0], "D"), sinks_b[label]) for label in only_b})
    wrong = [label for label, (where_p, where_b) in places.items()
             if sig_p[result.sink_bit(where_p)] != sig_b[b.sink_bit(where_b)]]
    if wrong:
        sys.exit("lane_patch: the patched netlist differs from B at " + ", ".join(wrong[:10]))
    log(f"all {len(places)} sinks agree with B in {WIDTH} random patterns")

    edited = set(added)
    for name, cell in result.cells.items():
        if name in a.cells and cell["pins"] != a.cells[name]["pins"]:
            edited.add(name)
    reached = [label for label, (where_p, _) in places.items()
               if result.cone([result.sink_bit(where_p)])[0] & edited or where_p[0] in edited]
    prover = Prover({"p": result, "b": b, "p_order": result.order(), "b_order": b.order()})
    claims, labels = [], []
    for label in reached:
        where_p, where_b = places[label]
        claims.append(("p", result.sink_bit(where_p), "b", b.sink_bit(where_b)))
        labels.append(f"sink {label}")
    reuses = []
    for index, (snapshot, pairs) in enumerate(snapshots):
        prover.netlists[f"s{index}"] = snapshot
        prover.netlists[f"s{index}_order"] = snapshot.order()
        for b_bit, net in dict(pairs).items():
            reuses.append((b_bit, net))
            claims.append((f"s{index}", net, "b", b_bit))
            labels.append(f"reuse of {result.names.get(net, net)} for B net {b.names.get(b_bit, b_bit)} in round {index + 1}")
    answers = prover.run(claims, options.z3_timeout)
    proven_sinks = sum(1 for label, answer in zip(labels, answers) if label.startswith("sink") and answer == "unsat")
    proven_reuses = sum(1 for label, answer in zip(labels, answers) if label.startswith("reuse") and answer == "unsat")
    log(f"z3: {proven_sinks} of {len(reached)} sinks reached by the edit proven equal to B, "
        f"{proven_reuses} of {len(reuses)} reused nets proven equal to their B nets")
    failed = [(label, answer) for label, answer in zip(labels, answers) if answer != "unsat"]
    for label, answer in failed:
        log(f"not proven ({answer}): {label}")

    write_edits(options, a, result, removed, added)
    write_table(options, a, b, result, changed, only_b, places, rounds, left, len(added), len(removed))
    if failed:
        sys.exit(1)


def db_name(name):
    """Instance names in the database escape their brackets."""
    return name.replace("[", "\\[").replace("]", "\\]")


def net_reference(netlist, bit, added):
    """How the ECO script finds a net: a new net, a driver pin or an input port."""
    source = netlist.driver.get(bit)
    if source is None:
        raise RuntimeError(f"net {bit} has no driver")
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] in added:
        return f"new {bit}"
    return f"pin {{{db_name(source[0])}}} {source[1]}"


def write_edits(options, a, result, removed, added):
    lines = [f"# Generated by eco/lane_patch.py from {options.a_netlist} and {options.b_netlist}",
             "# add CELL MASTER, output CELL PIN NET, connect CELL PIN (new NET | pin CELL PIN | port NAME), remove CELL"]
    added = set(added)
    for name in sorted(added):
        lines.append(f"add {{{name}}} {result.cells[name]['type']}")
    for name in sorted(added):
        cell = result.cells[name]
        for pin in cell["outputs"]:
            lines.append(f"output {{{name}}} {pin} {cell['pins'][pin]}")
    for name in sorted(result.cells):
        cell = result.cells[name]
        for pin in sorted(cell["pins"]):
            if pin in cell["outputs"]:
                continue
            if name in added or cell["pins"][pin] != a.cells[name]["pins"].get(pin):
                lines.append(f"connect {{{db_name(name)}}} {pin} {net_reference(result, cell['pins'][pin], added)}")
    for name in sorted(removed):
        lines.append(f"remove {{{db_name(name)}}}")
    with open(options.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(options, a, b, result, changed, only_b, places, rounds, left, added, removed):
    rows = ["| sink | A driver | B driver | patched driver |", "|---|---|---|---|"]
    for label in changed + only_b:
        where_p, where_b = places[label]
        a_source = a.driver.get(a.sink_bit(where_p), ("(new)",))[0] if label not in only_b else "(new)"
        b_source = b.driver.get(b.sink_bit(where_b), ("-",))[0]
        p_source = result.driver.get(result.sink_bit(where_p), ("-",))[0]
        rows.append(f"| {label} | {a_source} | {b_source} | {p_source} |")
    text = "\n".join(rows)
    print(text)
    if options.table:
        with open(options.table, "w") as handle:
            handle.write("Generated by eco/lane_patch.py: the sinks of revision B that differ from revision A\n\n")
            handle.write(f"{len(changed)} changed and {len(only_b)} new sinks, {len(rounds)} nets replaced, "
                         f"{len(left)} sinks given B's cone, {added} cells added, {removed} removed\n\n{text}\n")


if __name__ == "__main__":
    main()
