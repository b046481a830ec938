#!/usr/bin/env python3
"""Plan a functional ECO on a routed layout from the newly synthesized netlist.

Every net of both netlists gets a signature by random simulation, with the registers, latches, macro outputs and
ports as inputs of the same name in both. A register of the new netlist that the layout lacks is new, and one whose
input nets changed signature is changed. The fan-in cones of their inputs are copied from the new netlist until they
reach a net whose signature the layout already has, which is then used as it is. Registers that only the layout has
are removed, and their place in a scan chain is bridged. Given the scan chains of the layout, each added register
becomes its scan twin and joins a chain of its clock. The plan is written as a Tcl script of database edits.
"""
import argparse
import fnmatch
import hashlib
import itertools
import re
import sys
from collections import Counter, defaultdict

import numpy as np

WORDS = 8
SCAN_PINS = ("SCD", "SCE")
SCAN_HELD = {"scan_en": 0}

# Netlist reading


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def unescape_verilog(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def split_concat(expr):
    expr = expr.strip()
    if expr.startswith("{") and expr.endswith("}"):
        parts = re.findall(r"\\\S+\s|[^,\s{}]+", expr[1:-1])
        return [unescape_verilog(part) for part in parts]
    return [unescape_verilog(expr)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.read(path)

    def read(self, path):
        text = strip_comments(open(path).read())
        body = text[text.index(";", text.index("module")) + 1:]
        widths = {}
        for statement in self.statements(body):
            words = statement.strip()
            if not words or words.startswith("endmodule"):
                continue
            head = words.split(None, 1)[0]
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", words, re.S)
                names = [unescape_verilog(n) for n in re.findall(r"\\\S+\s|[^,\s]+", match.group(5))]
                for name in names:
                    bits = [name]
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                        widths[name] = bits
                    if head == "input":
                        self.inputs.extend(bits)
                    elif head == "output":
                        self.outputs.extend(bits)
                continue
            if head == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", words, re.S)
                self.assigns.append((unescape_verilog(match.group(1)), unescape_verilog(match.group(2))))
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", words, re.S)
            if not match:
                raise SystemExit(f"eco plan: cannot read '{words[:120]}' in {path}")
            master, name, pins = match.group(1), unescape_verilog(match.group(2)), match.group(3)
            connections = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, re.S):
                nets = split_concat(expr)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    width = len(nets)
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{width - 1 - index}]"] = net
            self.cells[name] = (master, connections)
        self.widths = widths

    @staticmethod
    def statements(body):
        statement = []
        index = 0
        length = len(body)
        start = 0
        while index < length:
            char = body[index]
            if char == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield body[start:index]
                start = index + 1
            index += 1
        if body[start:].strip():
            yield body[start:]


# Cell functions


class Library:
    def __init__(self, paths, lefs):
        self.cells = {}
        for path in paths:
            self.read_liberty(path)
        for path in lefs:
            self.read_lef(path)

    def read_liberty(self, path):
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = self.block(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = self.block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = self.block(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1) + "[*]"] = (direction.group(1) if direction else None, None)
            self.cells[name] = {"sequential": sequential, "pins": pins}

    def read_lef(self, path):
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if macro.group(1) in self.cells:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1).lower() if direction else None, None)
            self.cells[macro.group(1)] = {"sequential": True, "pins": pins}

    @staticmethod
    def block(text, open_index):
        depth = 0
        for index in range(open_index, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[open_index + 1:index]
        raise SystemExit("eco plan: unbalanced Liberty group")

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"eco plan: no view of {master}")
        entry = cell["pins"].get(pin)
        if entry is None:
            entry = cell["pins"].get(re.sub(r"\[\d+\]$", "", pin) + "[*]")
        if entry is None:
            base = re.sub(r"\[\d+\]$", "", pin)
            entry = cell["pins"].get(base)
        if entry is None:
            raise SystemExit(f"eco plan: {master} has no pin {pin}")
        return entry[0]


def compile_function(expression):
    """Turn a Liberty function into a Python expression over numpy words."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^*+()']", expression)
    output = []
    pins = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_]\w*|[01]|\(|!", token)
        if previous in ("operand", ")") and operand_start:
            output.append("&")
        if token in ("!",):
            output.append("~")
            previous = "op"
        elif token in ("&", "*"):
            output.append("&")
            previous = "op"
        elif token in ("|", "+"):
            output.append("|")
            previous = "op"
        elif token == "^":
            output.append("^")
            previous = "op"
        elif token == "(":
            output.append("(")
            previous = "op"
        elif token == ")":
            output.append(")")
            previous = ")"
        elif token == "'":
            raise SystemExit(f"eco plan: postfix negation in '{expression}' is not read")
        elif token == "0":
            output.append("ZERO")
            previous = "operand"
        elif token == "1":
            output.append("ONE")
            previous = "operand"
        else:
            output.append(f"v[{token!r}]")
            pins.append(token)
            previous = "operand"
    return eval("lambda v, ZERO, ONE: " + " ".join(output)), sorted(set(pins))


# Signatures


def leaf_value(key):
    digest = hashlib.blake2b(key.encode(), digest_size=8 * WORDS).digest()
    return np.frombuffer(digest, dtype=np.uint64).copy()


ZERO = np.zeros(WORDS, dtype=np.uint64)
ONE = ~ZERO


LEAVES = {}


def leaf_bit(key):
    if key not in LEAVES:
        LEAVES[key] = 1 << len(LEAVES)
    return LEAVES[key]


class Signatures:
    """Random-simulation signature and support (the set of inputs and register outputs) of every net."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.supports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.functions = {}
        self.compute()

    def compute(self):
        netlist, library = self.netlist, self.library
        for port in netlist.inputs:
            self.values[port] = ZERO.copy() if port in SCAN_HELD else leaf_value("port:" + port)
            self.supports[port] = 0 if port in SCAN_HELD else leaf_bit("port:" + port)
            self.drivers[port] = ("port", port)
        self.values["1'b0"] = ZERO
        self.values["1'b1"] = ONE
        self.values["1'h0"] = ZERO
        self.values["1'h1"] = ONE
        pending = []
        for name, (master, connections) in netlist.cells.items():
            cell = library.cells.get(master)
            if cell is None:
                raise SystemExit(f"eco plan: no view of {master} ({name})")
            for pin, net in connections.items():
                direction = library.direction(master, pin)
                if direction == "output":
                    if net in self.drivers:
                        raise SystemExit(f"eco plan: net {net} has two drivers in {netlist.path}")
                    self.drivers[net] = (name, pin)
                    if cell["sequential"]:
                        self.values[net] = leaf_value(f"reg:{register_key(name)}:{pin}")
                        self.supports[net] = leaf_bit(f"reg:{register_key(name)}:{pin}")
                else:
                    self.loads[net].append((name, pin))
            if not cell["sequential"]:
                pending.append(name)
        for target, source in netlist.assigns:
            self.drivers[target] = ("assign", source)
        self.evaluate(pending)

    def cell_function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            entry = self.library.cells[master]["pins"][pin]
            if entry[1] is None:
                raise SystemExit(f"eco plan: {master}/{pin} has no function")
            self.functions[key] = compile_function(entry[1])
        return self.functions[key]

    def evaluate(self, pending):
        netlist = self.netlist
        order = []
        state = {}

        def visit(root):
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    continue
                state[name] = 1
                stack.append((name, True))
                master, connections = netlist.cells[name]
                for pin, net in connections.items():
                    if self.library.direction(master, pin) == "output":
                        continue
                    driver = self.drivers.get(net)
                    while driver is not None and driver[0] == "assign":
                        driver = self.drivers.get(driver[1])
                    if driver is None or driver[0] == "port":
                        continue
                    driver_name = driver[0]
                    if self.library.cells[netlist.cells[driver_name][0]]["sequential"]:
                        continue
                    if state.get(driver_name) == 1:
                        raise SystemExit(f"eco plan: combinational loop through {driver_name}")
                    if state.get(driver_name) != 2:
                        stack.append((driver_name, False))

        for name in pending:
            if state.get(name) != 2:
                visit(name)
        for name in order:
            master, connections = netlist.cells[name]
            values = {}
            supports = {}
            outputs = []
            for pin, net in connections.items():
                if self.library.direction(master, pin) == "output":
                    outputs.append((pin, net))
                else:
                    values[pin] = self.value(net)
                    supports[pin] = self.support(net)
            for pin, net in outputs:
                function, inputs = self.cell_function(master, pin)
                support = 0
                for input_pin in inputs:
                    if input_pin not in values:
                        values[input_pin] = ZERO
                    else:
                        support |= supports[input_pin]
                self.values[net] = function(values, ZERO, ONE)
                self.supports[net] = support

    def value(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.drivers.get(net)
        if driver is not None and driver[0] == "assign":
            value = self.value(driver[1])
            self.values[net] = value
            return value
        # An undriven net reads 0, as in the sign-off comparison.
        return ZERO

    def cone_value(self, net, overrides, memo=None):
        """The value of a net with some register outputs given other values, re-evaluating only its cone."""
        if memo is None:
            memo = {}
        if net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "port" or net.startswith("1'"):
            return self.value(net)
        if driver[0] == "assign":
            memo[net] = self.cone_value(driver[1], overrides, memo)
            return memo[net]
        master, connections = self.netlist.cells[driver[0]]
        if self.library.cells[master]["sequential"]:
            return self.value(net)
        function, inputs = self.cell_function(master, driver[1])
        values = {}
        for pin in inputs:
            values[pin] = self.cone_value(connections[pin], overrides, memo) if pin in connections else ZERO
        memo[net] = function(values, ZERO, ONE)
        return memo[net]

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        driver = self.drivers.get(net)
        if driver is not None and driver[0] == "assign":
            support = self.support(driver[1])
            self.supports[net] = support
            return support
        return 0

    def key(self, net):
        return self.value(net).tobytes()


def register_key(name):
    """A register's name without the suffix that synthesis appends to its cell."""
    return re.sub(r"\$_\w+$", "", name)


# Planning


def read_locations(def_path):
    locations = {}
    units = 1000
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout (cell places)")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", default="eco1_", help="prefix of the names of copied gates and nets")
    parser.add_argument("--out", required=True, help="Tcl script of the edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cells-out", help="names of the new cells, one a line")
    parser.add_argument("--keep", action="append", default=[],
                        help="pattern of layout registers that the new netlist lacks and that stay as they are")
    parser.add_argument("--chains", help="scan chains of the layout, one 'chain flip-flop' a line")
    parser.add_argument("--chains-out", help="scan chains after the ECO, with the added registers")
    args = parser.parse_args()
    if bool(args.chains) != bool(args.chains_out):
        raise SystemExit("eco plan: --chains and --chains-out go together")

    library = Library(args.liberty, args.lef)
    layout = Netlist(args.layout)
    new = Netlist(args.new)
    layout_sig = Signatures(layout, library)
    new_sig = Signatures(new, library)
    locations = read_locations(args.def_path)

    def is_register(netlist, name):
        return library.cells[netlist.cells[name][0]]["sequential"]

    layout_registers = {register_key(n): n for n in layout.cells if is_register(layout, n)
                        and not any(fnmatch.fnmatchcase(n, pattern) for pattern in args.keep)}
    new_registers = {register_key(n): n for n in new.cells if is_register(new, n)}

    # Layout nets by signature, with their driver and load places
    by_signature = defaultdict(list)
    for net in layout_sig.values:
        if net.startswith("1'"):
            continue
        by_signature[layout_sig.key(net)].append(net)

    def net_place(net):
        points = []
        driver = layout_sig.drivers.get(net)
        if driver and driver[0] in locations:
            points.append(locations[driver[0]])
        for cell, _ in layout_sig.loads.get(net, [])[:20]:
            if cell in locations:
                points.append(locations[cell])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def net_kind(net):
        pins = {pin for _, pin in layout_sig.loads.get(net, [])}
        return pins

    def flop_clock(net):
        """A clock net that reaches flip-flop clock pins, not only a clock gate or the tree's own buffers."""
        return any(pin == "CLK" and re.match(r"sky130_fd_sc_hd__s?e?df", layout.cells[cell][0])
                   for cell, pin in layout_sig.loads.get(net, []))

    def pick(candidates, near, pin):
        """Choose the layout net that carries a signal, nearest the new cell, and a leaf of a tree for clocks."""
        if pin in ("CLK", "GATE", "clk0", "clk1"):
            leaves = [net for net in candidates if flop_clock(net)]
            candidates = leaves or candidates
        elif pin in ("RESET_B", "SET_B"):
            leaves = [net for net in candidates if net_kind(net) & {"RESET_B", "SET_B"}]
            candidates = leaves or candidates
        else:
            # Clock tree and reset nets are never taken for data.
            plain = [net for net in candidates if not (net_kind(net) & {"CLK", "RESET_B", "SET_B"})]
            candidates = plain or candidates
        best = None
        for net in candidates:
            place = net_place(net)
            if place is None or near is None:
                distance = 1e9
            else:
                distance = abs(place[0] - near[0]) + abs(place[1] - near[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    # Registers: new, changed, removed
    added = sorted(key for key in new_registers if key not in layout_registers)
    removed = sorted(key for key in layout_registers if key not in new_registers)
    # Leaves that only one side has: the outputs of added and of removed registers
    only_new = 0
    for key in added:
        for pin in ("Q", "Q_N"):
            only_new |= LEAVES.get(f"reg:{key}:{pin}", 0)
    only_layout = 0
    for key in removed:
        for pin in ("Q", "Q_N"):
            only_layout |= LEAVES.get(f"reg:{key}:{pin}", 0)

    # A pin has changed when its signature differs, or when its cone reads an added register. The layout's cones
    # may read more than the new ones (redundant logic that one synthesis kept), so a larger support alone is
    # no change.
    changed = {}
    for key, name in new_registers.items():
        if key not in layout_registers:
            continue
        layout_name = layout_registers[key]
        new_master, new_pins = new.cells[name]
        layout_master, layout_pins = layout.cells[layout_name]
        for pin, net in new_pins.items():
            if library.direction(new_master, pin) == "output":
                continue
            layout_net = layout_pins.get(pin)
            if layout_net is None:
                raise SystemExit(f"eco plan: {layout_name} has no pin {pin}")
            if new_sig.key(net) != layout_sig.key(layout_net) or new_sig.support(net) & only_new:
                changed.setdefault(key, []).append(pin)

    # Substitutions
    # A changed pin whose layout cone reads one removed register, and whose new cone reads one added register in
    # its place, keeps its layout cone when the two give the same signature with the added register's output in
    # place of the removed one's. The added register then drives the removed one's output net, and nothing is
    # copied for that pin.
    substitutions = {}
    for key in list(changed):
        name = new_registers[key]
        layout_name = layout_registers[key]
        new_master, new_pins = new.cells[name]
        layout_pins = layout.cells[layout_name][1]
        kept = []
        for pin in changed[key]:
            new_net, layout_net = new_pins[pin], layout_pins[pin]
            removed_read = [k for k in removed
                            if layout_sig.support(layout_net) & LEAVES.get(f"reg:{k}:Q", 0)]
            added_read = [k for k in added if new_sig.support(new_net) & LEAVES.get(f"reg:{k}:Q", 0)]
            if len(removed_read) != 1 or len(added_read) != 1:
                kept.append(pin)
                continue
            old_key, new_key = removed_read[0], added_read[0]
            old_q = layout.cells[layout_registers[old_key]][1]["Q"]
            new_q = new.cells[new_registers[new_key]][1]["Q"]
            value = layout_sig.cone_value(layout_net, {old_q: new_sig.value(new_q)})
            if value.tobytes() == new_sig.value(new_net).tobytes() and substitutions.get(old_key, new_key) == new_key:
                substitutions[old_key] = new_key
            else:
                kept.append(pin)
        if kept:
            changed[key] = kept
        else:
            del changed[key]

    # Anchor: the layout cells that the new registers' cones touch, found as we go
    anchor = None
    anchor_points = []
    for key in removed:
        name = layout_registers[key]
        if name in locations:
            anchor_points.append(locations[name])
    for key in changed:
        name = layout_registers[key]
        if name in locations:
            anchor_points.append(locations[name])
    if anchor_points:
        anchor = (sum(p[0] for p in anchor_points) / len(anchor_points),
                  sum(p[1] for p in anchor_points) / len(anchor_points))

    edits = []
    tree_candidates = {}

    def tree_nets(candidates, pin):
        """Every net of a clock or reset tree that reaches pins of this kind: the ECO picks the nearest."""
        if pin == "CLK":
            return sorted(net for net in candidates if flop_clock(net))
        return sorted(net for net in candidates if net_kind(net) & {"RESET_B", "SET_B"})

    created_cells = {}
    created_nets = {}
    reused_nets = {}

    def new_net_name(net):
        return args.prefix + re.sub(r"[^\w.]", "_", net)

    tie_count = [0]

    def resolve(net, near, pin):
        """The layout net that carries a net of the new netlist, copying its driver when there is none."""
        if net in created_nets:
            return created_nets[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise SystemExit(f"eco plan: a constant reaches the copied logic at {pin}")
        driver = new_sig.drivers.get(net)
        # A constant gets a tie cell of its own beside each pin, since a tie net of the layout may lie far away.
        if driver and driver[0] not in ("port", "assign") and \
                re.match(r"sky130_fd_sc_hd__conb_", new.cells[driver[0]][0]):
            tie_count[0] += 1
            tie = f"{args.prefix}tie_{tie_count[0]}"
            tie_net = f"{tie}_{driver[1].lower()}"
            created_cells[tie] = (tie, new.cells[driver[0]][0], {driver[1]: tie_net})
            created_nets[tie_net] = tie_net
            return tie_net
        candidates = []
        support = new_sig.support(net)
        if not support & only_new:
            # A layout net that reads a removed register never stands for a net of the new design. Among the
            # others, one that reads the same registers and ports comes first.
            candidates = [candidate for candidate in by_signature.get(new_sig.key(net), [])
                          if not layout_sig.support(candidate) & only_layout]
            same = [candidate for candidate in candidates if layout_sig.support(candidate) == support]
            # With another support, only a signature that varies is trusted: a wide OR or AND reads all ones or
            # all zeros under random inputs and would match nets of other functions.
            signature = new_sig.value(net)
            varies = signature.any() and (~signature).any()
            wider = [candidate for candidate in candidates
                     if layout_sig.support(candidate) & support == support] if varies else []
            candidates = same or wider
        copy_driver = driver is not None and driver[0] not in ("port", "assign") and \
            register_key(driver[0]) in added
        if candidates and not copy_driver:
            chosen = pick(candidates, near, pin)
            reused_nets[net] = chosen
            if pin in ("CLK", "RESET_B", "SET_B"):
                tree_candidates[chosen] = tree_nets(candidates, pin)
            return chosen
        if driver is None:
            raise SystemExit(f"eco plan: net {net} of the new netlist has no driver and no match")
        if driver[0] == "assign":
            return resolve(driver[1], near, pin)
        if driver[0] == "port":
            raise SystemExit(f"eco plan: port {net} has no net in the layout")
        cell_name, out_pin = driver
        layout_net = new_net_name(net)
        created_nets[net] = layout_net
        copy_cell(cell_name, near)
        return layout_net

    def copy_cell(cell_name, near):
        if cell_name in created_cells:
            return
        master, connections = new.cells[cell_name]
        sequential = library.cells[master]["sequential"]
        if sequential:
            target = cell_name
        else:
            target = args.prefix + re.sub(r"[^\w.]", "_", cell_name)
        created_cells[cell_name] = (target, master, {})
        for pin, net in connections.items():
            if library.direction(master, pin) == "output":
                if net not in created_nets:
                    created_nets[net] = new_net_name(net)
                created_cells[cell_name][2][pin] = created_nets[net]
        for pin, net in connections.items():
            if library.direction(master, pin) != "output":
                created_cells[cell_name][2][pin] = resolve(net, near, pin)

    # New registers first, so that loops between them close on the created nets. A substituted register drives the
    # output net of the register it replaces.
    substituted_nets = {}
    for old_key, new_key in substitutions.items():
        new_q = new.cells[new_registers[new_key]][1]["Q"]
        substituted_nets[new_q] = layout.cells[layout_registers[old_key]][1]["Q"]
    for key in added:
        name = new_registers[key]
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if library.direction(master, pin) == "output":
                created_nets[net] = substituted_nets.get(net, new_net_name(net))
    for key in added:
        copy_cell(new_registers[key], anchor)

    # Changed inputs of kept registers
    reconnect = []
    for key, pins in sorted(changed.items()):
        name = new_registers[key]
        layout_name = layout_registers[key]
        master, connections = new.cells[name]
        near = locations.get(layout_name, anchor)
        for pin in pins:
            reconnect.append((layout_name, pin, resolve(connections[pin], near, pin)))

    # Outputs whose function changed: the layout's port buffer takes the new cone
    changed_ports = []
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if port not in layout_sig.values:
            raise SystemExit(f"eco plan: the layout has no output {port}")
        if new_sig.key(port) == layout_sig.key(port) and not new_sig.support(port) & only_new:
            continue
        driver = layout_sig.drivers.get(port)
        if not driver or driver[0] in ("port", "assign") or \
                not re.match(r"sky130_fd_sc_hd__(buf|clkbuf)_", layout.cells[driver[0]][0]):
            raise SystemExit(f"eco plan: output {port} has no port buffer in the layout")
        reconnect.append((driver[0], "A", resolve(port, locations.get(driver[0], anchor), "A")))
        changed_ports.append(port)

    # Scan chain bridges around removed registers
    bridges = []
    for key in removed:
        name = layout_registers[key]
        master, connections = layout.cells[name]
        scan_in = connections.get("SCD")
        output = connections.get("Q")
        if scan_in is None or output is None:
            continue
        frontier = [output]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in layout_sig.loads.get(net, []):
                cell_master = layout.cells[cell][0]
                if pin == "SCD":
                    bridges.append((cell, pin, scan_in))
                elif re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)", cell_master):
                    frontier.append(layout.cells[cell][1]["X"])

    # Scan
    # Each added register becomes its scan twin and joins a chain of its clock at the link that adds the least wire,
    # with the chains of one clock kept within one flip-flop of each other. A register's place is estimated as the
    # stage places it, from the cells on its nets. The new register takes the scan input of the flip-flop that
    # follows it, buffers included, and its scan enable.
    scan_plan = []
    orders = {}
    if args.chains:
        chains = defaultdict(list)
        for line in open(args.chains):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                raise SystemExit(f"eco plan: cannot read scan chain line '{line.strip()}'")
            chains[int(words[0])].append(words[1].replace("\\", ""))
        removed_names = {layout_registers[key] for key in removed}
        orders = {chain: [flop for flop in flops if flop not in removed_names] for chain, flops in chains.items()}
        bridged = {cell for cell, _, _ in bridges}

        def clock_root(net):
            for _ in range(64):
                driver = layout_sig.drivers.get(net)
                if not driver or driver[0] in ("port", "assign"):
                    return net
                master = layout.cells[driver[0]][0]
                if not re.match(r"sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv|clkdlybuf4s)", master):
                    return net
                net = layout.cells[driver[0]][1]["A"]
            raise SystemExit(f"eco plan: clock net {net} does not reach a root")

        chain_domain = {}
        root_chains = defaultdict(Counter)
        for chain, flops in orders.items():
            roots = Counter()
            for flop in flops:
                if flop not in layout.cells:
                    raise SystemExit(f"eco plan: scan chain flip-flop {flop} is not in the layout")
                root = clock_root(layout.cells[flop][1]["CLK"])
                roots[root] += 1
                root_chains[root][chain] += 1
            chain_domain[chain] = roots.most_common(1)[0][0]

        def cell_points(cell_name, estimates):
            points = []
            for pin, net in created_cells[cell_name][2].items():
                if net in reused_nets.values() or net in layout_sig.loads or net in layout_sig.drivers:
                    members = [layout_sig.drivers.get(net)] if len(layout_sig.loads.get(net, [])) > 12 else \
                        [layout_sig.drivers.get(net)] + layout_sig.loads.get(net, [])
                    points += [locations[m[0]] for m in members if m and m[0] in locations]
                for other, (_, _, other_pins) in created_cells.items():
                    if other != cell_name and net in other_pins.values() and other in estimates:
                        points.append(estimates[other])
            return points

        estimates = {name: anchor for name in created_cells}
        for _ in range(4):
            for name in created_cells:
                points = cell_points(name, estimates)
                if points:
                    estimates[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        def place_of(flop):
            if flop in locations:
                return locations[flop]
            return estimates[flop]

        scan_in = {}
        scan_enable = {}
        for flop in (f for flops in orders.values() for f in flops):
            pins = layout.cells[flop][1]
            if "SCD" not in pins or "SCE" not in pins:
                raise SystemExit(f"eco plan: chain flip-flop {flop} has no scan pins")
            scan_in[flop] = pins["SCD"]
            scan_enable[flop] = pins["SCE"]
        layout_reconnect = {(cell, pin): index for index, (cell, pin, _) in enumerate(reconnect)}
        def link_cost(chain, index, point):
            previous, following = place_of(orders[chain][index - 1]), place_of(orders[chain][index])
            return abs(previous[0] - point[0]) + abs(previous[1] - point[1]) + \
                abs(point[0] - following[0]) + abs(point[1] - following[1]) - \
                abs(previous[0] - following[0]) - abs(previous[1] - following[1])

        def best_link(chain, point):
            links = [(link_cost(chain, index, point), index) for index in range(1, len(orders[chain]))
                     if orders[chain][index] not in bridged]
            return min(links)

        # Chains for the added registers of each clock: the split over the chains that keeps them within one
        # flip-flop and adds the least wire, judged on each register's best link in each chain
        new_by_domain = defaultdict(list)
        for key in added:
            name = new_registers[key]
            target, master, pins = created_cells[name]
            scan_master = re.sub(r"__df(rtp|stp|xtp|rbp|sbp|rtn)_", r"__sdf\1_", master)
            if scan_master == master or scan_master not in library.cells:
                raise SystemExit(f"eco plan: added register {name} ({master}) has no scan twin")
            root = clock_root(pins["CLK"]) if pins["CLK"] in layout_sig.drivers else None
            domains = root_chains.get(root)
            if not domains:
                raise SystemExit(f"eco plan: the clock of added register {name} reaches no scan chain")
            created_cells[name] = (target, scan_master, pins)
            new_by_domain[chain_domain[domains.most_common(1)[0][0]]].append(name)
        assignment = {}
        for domain, names in sorted(new_by_domain.items()):
            domain_chains = sorted(chain for chain in orders if chain_domain[chain] == domain)
            costs = {(name, chain): best_link(chain, estimates[name])[0] for name in names for chain in domain_chains}
            total = sum(len(orders[chain]) for chain in domain_chains) + len(names)
            low = total // len(domain_chains)
            best = None
            for highs in itertools.combinations(domain_chains, total - low * len(domain_chains)):
                room = {chain: low + (chain in highs) - len(orders[chain]) for chain in domain_chains}
                if any(value < 0 for value in room.values()):
                    continue
                order = sorted(names, key=lambda n: -(max(costs[(n, c)] for c in domain_chains)
                                                      - min(costs[(n, c)] for c in domain_chains)))
                found = {}

                def search(index, spent, chosen):
                    if best is not None and spent >= best[0]:
                        return
                    if found and spent >= found["cost"]:
                        return
                    if index == len(order):
                        found["cost"] = spent
                        found["split"] = dict(chosen)
                        return
                    name = order[index]
                    for chain in sorted(domain_chains, key=lambda c: costs[(name, c)]):
                        if room[chain] > 0:
                            room[chain] -= 1
                            chosen[name] = chain
                            search(index + 1, spent + costs[(name, chain)], chosen)
                            del chosen[name]
                            room[chain] += 1

                search(0, 0.0, {})
                if found and (best is None or found["cost"] < best[0]):
                    best = (found["cost"], found["split"])
            if best is None:
                raise SystemExit(f"eco plan: the chains of clock {domain} cannot be balanced within one flip-flop")
            assignment.update(best[1])

        for key in added:
            name = new_registers[key]
            target, master, pins = created_cells[name]
            chain = assignment[name]
            added_um, index = best_link(chain, estimates[name])
            following = orders[chain][index]
            pins["SCD"] = scan_in[following]
            pins["SCE"] = scan_enable[following]
            scan_in[name] = pins["SCD"]
            scan_enable[name] = pins["SCE"]
            own_output = pins["Q"]
            scan_in[following] = own_output
            if following in created_cells:
                created_cells[following][2]["SCD"] = own_output
            elif (following, "SCD") in layout_reconnect:
                reconnect[layout_reconnect[(following, "SCD")]] = (following, "SCD", own_output)
            else:
                layout_reconnect[(following, "SCD")] = len(reconnect)
                reconnect.append((following, "SCD", own_output))
            orders[chain].insert(index, name)
            scan_plan.append((name, chain, added_um))

        # The added registers of each scan-enable net take it through buffers of their own, at most eight neighbours
        # on each, so that the net of the start gains few loads and each new branch stays short.
        by_enable = defaultdict(list)
        for name, _, _ in scan_plan:
            by_enable[created_cells[name][2]["SCE"]].append(name)
        index = 0
        for enable, names in sorted(by_enable.items()):
            names = sorted(names, key=lambda n: (estimates[n][0], estimates[n][1], n))
            for start in range(0, len(names), 8):
                index += 1
                buffer = f"{args.prefix}scan_enable_{index}"
                branch = f"{buffer}_x"
                created_cells[buffer] = (buffer, "sky130_fd_sc_hd__buf_4", {"A": enable, "X": branch})
                created_nets[branch] = branch
                for name in names[start:start + 8]:
                    created_cells[name][2]["SCE"] = branch
        with open(args.chains_out, "w") as out:
            for chain in sorted(orders):
                out.writelines(f"{chain} {def_name(flop)}\n" for flop in orders[chain])

    # Tcl edits
    lines = ["# Generated by flow/scripts/eco_plan.py from the routed layout and the new netlist. Do not edit."]
    lines.append(f"set eco_anchor {{{anchor[0]:.3f} {anchor[1]:.3f}}}" if anchor else "set eco_anchor {}")
    lines.append("set eco_new_nets {")
    for net in sorted(set(created_nets.values()) - set(substituted_nets.values())):
        lines.append(f"  {tcl_quote(net)}")
    lines.append("}")
    lines.append("set eco_new_cells {")
    for cell_name, (target, master, pins) in sorted(created_cells.items(), key=lambda item: item[1][0]):
        pin_list = " ".join(f"{pin} {tcl_quote(def_name(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl_quote(def_name(target))} {master} {{{pin_list}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    for cell, pin, net in reconnect:
        lines.append(f"  {{{tcl_quote(def_name(cell))} {pin} {tcl_quote(def_name(net))}}}")
    lines.append("}")
    lines.append("set eco_tree_nets {")
    for chosen, nets in sorted(tree_candidates.items()):
        lines.append(f"  {tcl_quote(def_name(chosen))} {{{' '.join(tcl_quote(def_name(n)) for n in nets)}}}")
    lines.append("}")
    lines.append("set eco_removed {")
    for key in removed:
        lines.append(f"  {tcl_quote(def_name(layout_registers[key]))}")
    lines.append("}")
    lines.append("set eco_bridges {")
    for cell, pin, net in bridges:
        lines.append(f"  {{{tcl_quote(def_name(cell))} {pin} {tcl_quote(def_name(net))}}}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    if args.cells_out:
        with open(args.cells_out, "w") as out:
            out.writelines(f"{target}\n" for target, _, _ in sorted(created_cells.values()))

    with open(args.report, "w") as report:
        print(f"layout netlist {args.layout}: {len(layout.cells)} cells, {len(layout_registers)} registers",
              file=report)
        print(f"new netlist {args.new}: {len(new.cells)} cells, {len(new_registers)} registers", file=report)
        print(f"registers added {len(added)}, removed {len(removed)}, changed {len(changed)}", file=report)
        for key in added:
            print(f"  added    {key}", file=report)
        for key in removed:
            print(f"  removed  {key}", file=report)
        for key, pins in sorted(changed.items()):
            print(f"  changed  {key} ({', '.join(pins)})", file=report)
        for old_key, new_key in sorted(substitutions.items()):
            print(f"  {new_key} takes the output net of {old_key}", file=report)
        gates = [c for c in created_cells if not library.cells[created_cells[c][1]]["sequential"]]
        print(f"gates copied {len(gates)}, nets created {len(set(created_nets.values()))}, "
              f"layout nets used {len(reused_nets)}", file=report)
        for cell_name in sorted(created_cells):
            target, master, pins = created_cells[cell_name]
            print(f"  cell {target} {master}", file=report)
        for net, layout_net in sorted(reused_nets.items()):
            print(f"  uses {layout_net} for {net}", file=report)
        for cell, pin, net in bridges:
            print(f"  scan bridge {cell}/{pin} to {net}", file=report)
        print(f"outputs changed {len(changed_ports)}: {' '.join(changed_ports) or 'none'}", file=report)
        if args.chains:
            print(f"scan: {len(scan_plan)} added registers in the chains", file=report)
            for name, chain, added_um in scan_plan:
                print(f"  chain {chain} {name} {added_um:.1f} um", file=report)
            for chain in sorted(orders):
                print(f"  chain {chain} {len(orders[chain])} flip-flops", file=report)
    print(open(args.report).read().split("\n  ")[0])


if __name__ == "__main__":
    main()
