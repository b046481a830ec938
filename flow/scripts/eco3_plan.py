#!/usr/bin/env python3
"""Map a gate-level fix onto the spare cells of a routed layout, for an ECO in metal alone.

Each flip-flop and gate of the fix takes a spare of its type in the clusters that the fix names, chosen to make the
least wire: a first pick near the cells that it connects to, then moves and swaps while they shorten the wire. Each
spare flip-flop joins the nearest clock leaf net and reset tree net of its domain and copy, and the scan chain link of
its clock tree where it adds the least wire, with the core chains kept within one flip-flop of each other. The result
is the list of pin moves for the ECO stage, the table of used spares for the spare-cell check, and the map from the
fix's register names to the layout's cells.
"""
import argparse
import itertools
import json
import math
import random
import re
import sys
import tomllib
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
CLOCK_BUFFER = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv|bufinv|clkdlybuf|bufbuf)_")
INVERTER = re.compile(r"sky130_fd_sc_hd__(clkinv|inv|bufinv)_")
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df")
RESET_PINS = ("RESET_B", "SET_B")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_MASTERS = {
    "sdfrtp": "sky130_fd_sc_hd__sdfrtp_1", "sdfstp": "sky130_fd_sc_hd__sdfstp_1", "maj3": "sky130_fd_sc_hd__maj3_1",
    "xor2": "sky130_fd_sc_hd__xor2_1", "mux2": "sky130_fd_sc_hd__mux2_1", "nand2": "sky130_fd_sc_hd__nand2_1",
    "nor2": "sky130_fd_sc_hd__nor2_1", "inv": "sky130_fd_sc_hd__inv_2", "a21oi": "sky130_fd_sc_hd__a21oi_1",
    "o21ai": "sky130_fd_sc_hd__o21ai_1", "buf": "sky130_fd_sc_hd__buf_4",
}
OUTPUT_OF = {"sdfrtp": "Q", "sdfstp": "Q", "maj3": "X", "xor2": "X", "mux2": "X", "nand2": "Y", "nor2": "Y",
             "inv": "Y", "a21oi": "Y", "o21ai": "Y", "buf": "X"}


def fail(message):
    raise SystemExit(f"patch plan: {message}")


# Layout reading

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    units = 1000
    cells = {}
    nets = {}
    upper = set()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            if section is None:
                if line.startswith("COMPONENTS") or line.startswith("NETS"):
                    section = line.split()[0]
                continue
            if line.startswith(f"END {section}"):
                section = None
                statement = ""
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                words = text.split()
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if words[0] != "-" or not place:
                    fail(f"cannot read component {' '.join(words[:3])}")
                master = words[2]
                width, height = sizes.get(master, (0.0, 0.0))
                cells[words[1]] = (master, int(place.group(1)) / units + width / 2,
                                                      int(place.group(2)) / units + height / 2)
            else:
                head = text.split("+")[0]
                words = head.split()
                if not words or words[0] != "-":
                    fail(f"cannot read net {text[:60]}")
                name = words[1]
                nets[name] = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if re.search(r"\bmet4\b|M3M4", text):
                    upper.add(name)
    if not cells or not nets:
        fail(f"{path} has no components or nets")
    return cells, nets, upper


class Layout:
    def __init__(self, cells, nets, upper):
        self.cells = cells
        self.nets = nets
        self.upper = upper
        self.net_of = {}
        self.driver = {}
        for name, members in nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = name
                if pin in OUTPUT_PINS and inst != "PIN":
                    self.driver[name] = (inst, pin)

    def place(self, inst):
        if inst not in self.cells:
            fail(f"no cell {inst} in the layout")
        return self.cells[inst][1:]

    def master(self, inst):
        return self.cells[inst][0]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if pin not in OUTPUT_PINS and inst != "PIN"]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Clock leaf nets: from a reference flip-flop's clock up through buffers to the root, then down to every net with
# flip-flop clock pins at the same inversion.
def clock_leaves(layout, reference):
    net = layout.net_of.get((reference, "CLK"))
    if net is None:
        fail(f"{reference} has no clock net")
    parity = 0
    while net in layout.driver and CLOCK_BUFFER.match(layout.master(layout.driver[net][0])):
        inst = layout.driver[net][0]
        parity ^= bool(INVERTER.match(layout.master(inst)))
        net = layout.net_of[(inst, "A")]
    root, root_parity = net, parity
    leaves = []
    stack = [(root, 0)]
    while stack:
        net, depth_parity = stack.pop()
        loads = layout.loads(net)
        if any(pin == "CLK" and FLOP.match(layout.master(inst)) for inst, pin in loads) and depth_parity == root_parity:
            leaves.append(net)
        for inst, pin in loads:
            if pin == "A" and CLOCK_BUFFER.match(layout.master(inst)):
                out = [layout.net_of[(inst, p)] for p in ("X", "Y") if (inst, p) in layout.net_of]
                for child in out:
                    stack.append((child, depth_parity ^ bool(INVERTER.match(layout.master(inst)))))
    if not leaves:
        fail(f"no clock leaf nets below {root}")
    return root, sorted(leaves)


# Reset tree nets: forward from the synchronizer's last stage through logic cells to every net with clear or set pins
def reset_tree(layout, sync_stage):
    start = layout.net_of.get((sync_stage, "Q"))
    if start is None:
        fail(f"no reset synchronizer {sync_stage}")
    seen = {start}
    stack = [start]
    tree = []
    while stack:
        net = stack.pop()
        loads = layout.loads(net)
        if any(pin in RESET_PINS for _, pin in loads):
            tree.append(net)
        for inst, pin in loads:
            master = layout.master(inst)
            if FLOP.match(master) or not master.startswith("sky130_fd_sc_hd__"):
                continue
            for out in ("X", "Y"):
                child = layout.net_of.get((inst, out))
                if child and child not in seen:
                    seen.add(child)
                    stack.append(child)
    if not tree:
        fail(f"no reset pins below {sync_stage}")
    return sorted(tree)


def pin_points(layout, nets, pins):
    """Pins on the nets, leaving out nets wired on met4 where others serve: a net that gains a pin is routed again,
    and the fix keeps met4 as it is."""
    lower = [net for net in nets if net not in layout.upper]
    points = []
    for net in lower or nets:
        for inst, pin in layout.loads(net):
            if pin in pins:
                points.append((layout.place(inst), net))
    return points


def nearest(point, candidates):
    return min(candidates, key=lambda item: distance(point, item[0]))


def read_chains(path, layout, domain_of_flop):
    chains = defaultdict(list)
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            fail(f"cannot read scan chain line: {line.strip()}")
        chains[int(words[0])].append(words[1])
    if not chains:
        fail(f"{path} lists no chains")
    domains = {}
    for chain, flops in chains.items():
        kinds = Counter(domain_of_flop(flop) for flop in flops)
        kinds.pop(None, None)
        domains[chain] = kinds.most_common(1)[0][0] if kinds else None
    return dict(chains), domains


# Liberty: input pin capacitance and the output transition tables

def read_liberty(path, masters):
    cells = {}
    stack = []
    cell = pin = timing = table = None
    depth = 0
    pending = ""
    for line in open(path):
        text = line.strip()
        if pending:
            pending += text
            if not text.endswith(";"):
                continue
            text, pending = pending, ""
        group = re.match(r"(\w+)\s*\((.*)\)\s*\{\s*$", text)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {}) if name in masters else None
                depth = len(stack)
            elif cell is not None and kind == "pin" and len(stack) == depth + 1:
                pin = cell.setdefault(name, {"arcs": []})
            elif pin is not None and kind == "timing":
                timing = {}
                pin["arcs"].append(timing)
            elif timing is not None and kind in ("rise_transition", "fall_transition"):
                table = timing.setdefault(kind, {})
            continue
        if text.startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "cell":
                cell = None
            elif kind == "pin" and len(stack) == depth:
                pin = None
            elif kind == "timing":
                timing = None
            elif kind in ("rise_transition", "fall_transition"):
                table = None
            continue
        if cell is None:
            continue
        if re.match(r"(values|index_\d)\s*\(", text) and not text.endswith(";"):
            pending = text
            continue
        if table is not None:
            values = re.match(r"(index_1|index_2|values)\s*\((.*)\)\s*;", text)
            if values:
                table[values.group(1)] = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", values.group(2))]
            continue
        attribute = re.match(r"(capacitance|max_capacitance|direction|timing_type)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if attribute and pin is not None:
            if timing is not None:
                timing[attribute.group(1)] = attribute.group(2)
            elif len(stack) == depth + 1:
                pin[attribute.group(1)] = attribute.group(2)
    return cells


def table_value(table, slew, load):
    def bracket(axis, value):
        index = max(1, min(len(axis) - 1, next((i for i, a in enumerate(axis) if a >= value), len(axis) - 1)))
        return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])

    rows, columns = table["index_1"], table["index_2"]
    values = table["values"]
    a, b, t = bracket(rows, slew)
    c, d, u = bracket(columns, load)

    def row(i):
        return values[i * len(columns) + c] * (1 - u) + values[i * len(columns) + d] * u

    return row(a) * (1 - t) + row(b) * t


class Electrical:
    """Load of a net against what its driver takes at the target transition, at the corner of the Liberty file."""

    def __init__(self, liberty, setting):
        self.cells = liberty
        self.target = setting["target_ns"]
        self.input_slew = setting["input_ns"]
        self.wire_per_um = setting["wire_ff_per_um"]
        self.wire_fixed = setting["wire_ff"]
        self.limits = {}

    def pin_ff(self, master, pin):
        return float(self.cells.get(master, {}).get(pin, {}).get("capacitance", 0.0)) * 1000

    def limit_ff(self, master, pin):
        key = (master, pin)
        if key not in self.limits:
            self.limits[key] = self.find_limit(master, pin)
        return self.limits[key]

    def find_limit(self, master, pin):
        arcs = [arc for arc in self.cells.get(master, {}).get(pin, {}).get("arcs", [])
                if arc.get("timing_type", "combinational") in ("combinational", "rising_edge", "falling_edge")]
        tables = [arc[k] for arc in arcs for k in ("rise_transition", "fall_transition") if k in arc]
        if not tables:
            return None
        ceiling = float(self.cells[master][pin].get("max_capacitance", 1.0))

        def worst(load):
            return max(table_value(t, self.input_slew, load) for t in tables)

        low, high = 0.0, ceiling
        if worst(high) <= self.target:
            return high * 1000
        for _ in range(40):
            middle = (low + high) / 2
            if worst(middle) <= self.target:
                low = middle
            else:
                high = middle
        return low * 1000

    def wire_ff(self, points):
        return self.wire_fixed + self.wire_per_um * tree_um(points) if len(points) > 1 else 0.0


def tree_um(points):
    """Rectilinear spanning tree over the pins, a little above the Steiner length that the router makes."""
    if len(points) < 2:
        return 0.0
    first, rest = points[0], list(points[1:])
    reach = [distance(first, p) for p in rest]
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=reach.__getitem__)
        total += reach[index]
        joined = rest.pop(index)
        reach.pop(index)
        reach = [min(r, distance(joined, p)) for r, p in zip(reach, rest)]
    return total


# Assignment

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout of the start")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True, help="the fix at gate level")
    parser.add_argument("--chains", required=True, help="scan chains of the start, one 'chain flip-flop' a line")
    parser.add_argument("--tcl", required=True, help="pin moves for the ECO stage")
    parser.add_argument("--json", required=True, help="used spares and pin moves, for the spare-cell check")
    parser.add_argument("--register-map", required=True, help="register name to layout cell")
    parser.add_argument("--report", required=True, help="plain-text plan")
    parser.add_argument("--chains-out", required=True, help="scan chains after the fix, in the form of --chains")
    parser.add_argument("--liberty", help="Liberty file of the corner whose transition limit the plan keeps")
    args = parser.parse_args()

    patch = tomllib.load(open(args.patch, "rb"))
    planner = patch.get("planner")
    if not planner:
        fail(f"{args.patch} has no [planner] table")
    layout = Layout(*read_def(args.def_path, read_lef_sizes(args.lef)))

    # Spares of the named clusters, by type
    clusters = set(planner["clusters"])
    blocked = {item["instance"] for item in planner.get("blocked", [])}
    spares = defaultdict(list)
    excluded = []
    ties = {}
    for inst, (master, x, y) in layout.cells.items():
        match = SPARE.match(inst)
        if match and f"{match.group(1)}_{match.group(2)}" in clusters:
            if inst in blocked:
                pin = next(item["pin"] for item in planner["blocked"] if item["instance"] == inst)
                excluded.append({"instance": inst, "reason": f"pin {pin} has no free met1 track"})
                continue
            tie_nets = {net for (cell, pin), net in layout.net_of.items() if cell == inst} & layout.upper
            if tie_nets:
                noun = "tie net" if len(tie_nets) == 1 else "tie nets"
                excluded.append({"instance": inst, "reason": f"{noun} {', '.join(sorted(tie_nets))} wired on met4"})
            else:
                spares[match.group(3)].append(inst)
        if re.match(r"^spare_\d+_\d+_tie_gates$", inst):
            cluster = "_".join(inst.split("_")[1:3])
            if cluster in clusters:
                ties[cluster] = inst
    excluded.sort(key=lambda item: item["instance"])
    if set(ties) != clusters:
        fail(f"clusters without a gate tie cell: {sorted(clusters - set(ties))}")

    # Domains: clock leaves and reset trees
    domains = {}
    for name, setting in planner["domain"].items():
        root, leaves = clock_leaves(layout, setting["reference_flop"])
        trees = {letter: reset_tree(layout, stage) for letter, stage in setting["reset_sync"].items()}
        domains[name] = {"root": root, "leaves": leaves, "leaf_set": set(leaves),
                         "clock_pins": pin_points(layout, leaves, ("CLK",)),
                         "trees": trees,
                         "reset_pins": {letter: pin_points(layout, nets, RESET_PINS) for letter, nets in trees.items()}}

    def domain_of_flop(flop):
        net = layout.net_of.get((flop, "CLK"))
        for name, domain in domains.items():
            if net in domain["leaf_set"]:
                return name
        return None

    # Roles of the fix. A gate with a bypass may be left out, its loads then taking the bypass signal: a repeater
    # that the search places only where the load needs it.
    roles = []
    for flop in patch["flop"]:
        roles.append({"name": flop["register"], "type": flop["type"], "kind": "flop", "domain": flop["domain"],
                      "letter": flop["letter"], "pins": {"D": flop["d"]}, "output": flop["q"],
                      "cluster": flop.get("cluster")})
    for gate in patch["gate"]:
        roles.append({"name": gate["output"], "type": gate["type"], "kind": "gate", "pins": dict(gate["pins"]),
                      "output": gate["output"], "bypass": gate.get("bypass"), "cluster": gate.get("cluster")})
    made = {role["output"]: role for role in roles}
    required = Counter(role["type"] for role in roles if not role.get("bypass"))
    for kind, count in required.items():
        if len(spares.get(kind, [])) < count:
            fail(f"the fix needs {count} {kind} and the clusters hold {len(spares.get(kind, []))}")
    for role in roles:
        for signal in list(role["pins"].values()) + [role.get("bypass")]:
            if signal and signal not in ("HI", "LO") and signal not in made:
                inst, _, pin = signal.rpartition("/")
                if not inst or inst not in layout.cells or (inst, pin) not in layout.net_of:
                    fail(f"signal {signal} has no driver in the layout")
    for cell in patch.get("existing", []):
        for signal in cell["pins"].values():
            if signal not in ("HI", "LO") and signal not in made:
                inst, _, pin = signal.rpartition("/")
                if not inst or inst not in layout.cells or (inst, pin) not in layout.net_of:
                    fail(f"signal {signal} has no driver in the layout")

    # Electrical model
    setting = planner.get("electrical")
    electrical = None
    if args.liberty:
        if not setting:
            fail(f"{args.patch} has no [planner.electrical] table")
        masters = {cell[0] for cell in layout.cells.values()}
        electrical = Electrical(read_liberty(args.liberty, masters), setting)
    penalty = setting["weight_um_per_ff"] if setting else 0.0

    def cluster_of(inst):
        match = SPARE.match(inst)
        return f"{match.group(1)}_{match.group(2)}" if match else None

    def nearest_cluster(inst):
        point = layout.place(inst)
        return min(sorted(ties), key=lambda cluster: distance(point, layout.place(ties[cluster])))

    def resolve(signal, assignment):
        while signal in made and assignment[made[signal]["name"]] is None:
            signal = made[signal]["bypass"]
        return signal

    def net_name(signal, cluster, assignment):
        signal = resolve(signal, assignment)
        if signal in made:
            return signal
        if signal in ("HI", "LO"):
            tie = ties[cluster]
            return layout.net_of.get((tie, signal)) or f"{tie}_{signal.lower()}"
        inst, _, pin = signal.rpartition("/")
        return layout.net_of[(inst, pin)]

    # Functional pin moves of an assignment: the fix's spares, the existing cells and the tie outputs
    existing_cluster = {cell["instance"]: nearest_cluster(cell["instance"]) for cell in patch.get("existing", [])}

    def functional_moves(assignment):
        moves = []
        ties_used = set()
        for role in roles:
            inst = assignment[role["name"]]
            if inst is None:
                continue
            cluster = cluster_of(inst)
            for pin, signal in role["pins"].items():
                if resolve(signal, assignment) in ("HI", "LO"):
                    ties_used.add((ties[cluster], resolve(signal, assignment)))
                moves.append((inst, pin, net_name(signal, cluster, assignment)))
            moves.append((inst, OUTPUT_OF[role["type"]], role["output"]))
        for cell in patch.get("existing", []):
            cluster = existing_cluster[cell["instance"]]
            for pin, signal in cell["pins"].items():
                if resolve(signal, assignment) in ("HI", "LO"):
                    ties_used.add((ties[cluster], resolve(signal, assignment)))
                moves.append((cell["instance"], pin, net_name(signal, cluster, assignment)))
        for tie, signal in sorted(ties_used):
            moves.append((tie, signal, layout.net_of.get((tie, signal)) or f"{tie}_{signal.lower()}"))
        return moves, ties_used

    def final_members(moves):
        moved = {}
        for inst, pin, net in moves:
            moved[(inst, pin)] = net
        touched = set(moved.values()) | {layout.net_of[key] for key in moved if key in layout.net_of}
        members = {net: [m for m in layout.nets.get(net, []) if m not in moved] for net in touched}
        for key, net in moved.items():
            members[net].append(key)
        return members

    # A spare flip-flop's output will also take the scan input of its chain neighbour: the nearest flip-flop of a
    # chain on its clock stands in for it while the spares are placed.
    chains, chain_domains = read_chains(args.chains, layout, domain_of_flop)
    chain_points = defaultdict(list)
    for chain, flops in chains.items():
        if chain_domains[chain]:
            chain_points[chain_domains[chain]].extend(layout.place(flop) for flop in flops)
    scan_point = {}
    for role in roles:
        if role["kind"] == "flop":
            for inst in spares[role["type"]]:
                point = layout.place(inst)
                scan_point[(role["domain"], inst)] = min(chain_points[role["domain"]], key=lambda p: distance(p, point))
    flop_role = {role["output"]: role for role in roles if role["kind"] == "flop"}
    scan_pin_ff = 1.8

    def net_figures(net, members, extra=()):
        driver = next(((inst, pin) for inst, pin in members if pin in OUTPUT_PINS and inst != "PIN"), None)
        points = [layout.place(inst) for inst, _ in members if inst != "PIN"] + [p for p, _ in extra]
        if driver is None or electrical is None:
            return driver, tree_um(points), None, None
        load = sum(electrical.pin_ff(layout.master(inst), pin) for inst, pin in members
                   if inst != "PIN" and (inst, pin) != driver) + sum(ff for _, ff in extra)
        load += electrical.wire_ff(points)
        return driver, tree_um(points), load, electrical.limit_ff(layout.master(driver[0]), driver[1])

    # The spanning tree overstates a net of many pins that the router has already built, so an existing net is held
    # to its own estimate before the fix where that is above the limit.
    baseline = {}

    def allowed(net, limit):
        if limit is None or net not in layout.nets:
            return limit
        if net not in baseline:
            baseline[net] = net_figures(net, layout.nets[net])[2] or 0.0
        return max(limit, baseline[net])

    def scan_extra(net, assignment):
        role = flop_role.get(net)
        if role is None or assignment.get(role["name"]) is None:
            return ()
        return ((scan_point[(role["domain"], assignment[role["name"]])], scan_pin_ff),)

    # Attachment cost of a flip-flop at a spare: its clock leaf and its reset net
    attach = {}
    clock_tap = {}
    for role in roles:
        for inst in spares[role["type"]]:
            cost = 0.0
            if role["kind"] == "flop":
                point = layout.place(inst)
                domain = domains[role["domain"]]
                clock_tap[(role["name"], inst)] = distance(point, nearest(point, domain["clock_pins"])[0])
                cost = (planner["clock"]["tap_weight"] * clock_tap[(role["name"], inst)]
                        + distance(point, nearest(point, domain["reset_pins"][role["letter"]])[0]))
            attach[(role["name"], inst)] = cost

    net_cache = {}

    def net_cost(net, items, extra):
        key = (net, frozenset(items), extra)
        if key not in net_cache:
            _, length, load, limit = net_figures(net, items, extra)
            limit = allowed(net, limit)
            net_cache[key] = (length, max(0.0, load - limit) if limit is not None else 0.0)
        return net_cache[key]

    def evaluate(assignment):
        moves, _ = functional_moves(assignment)
        members = final_members(moves)
        wire = 0.0
        over = 0.0
        for net, items in members.items():
            if net in layout.nets and len(layout.nets[net]) > 12:
                continue
            length, excess = net_cost(net, items, scan_extra(net, assignment))
            wire += length
            over += excess
        for role in roles:
            if assignment[role["name"]] is not None:
                wire += attach[(role["name"], assignment[role["name"]])]
        return wire, over

    def cost(assignment):
        wire, over = evaluate(assignment)
        return wire + penalty * over

    # First pick: roles by type, each to the free spare nearest the fix's existing cells, the repeaters left out
    anchor_points = [layout.place(cell["instance"]) for cell in patch["existing"] if "register" in cell]
    anchor = (sum(p[0] for p in anchor_points) / len(anchor_points), sum(p[1] for p in anchor_points) / len(anchor_points))
    assignment = {}
    for kind in sorted({role["type"] for role in roles}):
        free = sorted(spares[kind], key=lambda inst: (distance(layout.place(inst), anchor), inst))
        for role in sorted([r for r in roles if r["type"] == kind], key=lambda r: not r.get("cluster")):
            options = [i for i in free if not role.get("cluster") or cluster_of(i) == role["cluster"]]
            if role.get("bypass") or not options:
                if not role.get("bypass"):
                    fail(f"no free {kind} for {role['name']}")
                assignment[role["name"]] = None
                continue
            assignment[role["name"]] = options[0]
            free.remove(options[0])

    # Wire with each clock tap counted once
    def plain_wire(assignment):
        extra = planner["clock"]["tap_weight"] - 1.0
        return evaluate(assignment)[0] - extra * sum(clock_tap.get((r["name"], assignment[r["name"]]), 0.0)
                                                     for r in roles if assignment[r["name"]] is not None)

    def candidates(role):
        if role.get("cluster"):
            return sorted(i for i in spares[role["type"]] if cluster_of(i) == role["cluster"]) + (
                [None] if role.get("bypass") else [])
        return sorted(spares[role["type"]]) + ([None] if role.get("bypass") else [])

    # Whole clusters trade places: every role in one takes the spare of the same type and number in the other, so
    # that a group of connected roles moves together.
    def cluster_swap(assignment, first, second):
        trial = dict(assignment)
        counterpart = {}
        for kind, insts in spares.items():
            here = sorted(i for i in insts if cluster_of(i) == first)
            there = sorted(i for i in insts if cluster_of(i) == second)
            for a, b in zip(here, there):
                counterpart[a], counterpart[b] = b, a
        for name, inst in assignment.items():
            if inst is not None and cluster_of(inst) in (first, second):
                if inst not in counterpart:
                    return None
                trial[name] = counterpart[inst]
        if len({i for i in trial.values() if i is not None}) != len([i for i in trial.values() if i is not None]):
            return None
        return trial

    def trial_of(assignment, role, candidate):
        trial = dict(assignment)
        if candidate is not None:
            other = next((r["name"] for r in roles if r["type"] == role["type"] and assignment[r["name"]] == candidate), None)
            if other:
                if assignment[role["name"]] is None and not made[other].get("bypass"):
                    return None
                trial[other] = assignment[role["name"]]
        trial[role["name"]] = candidate
        return trial

    # Moves and swaps while the cost falls, then a seeded anneal that keeps the best placement it meets
    def descend(assignment, best):
        improved = True
        rounds = 0
        while improved and rounds < 50:
            improved = False
            rounds += 1
            for first, second in itertools.combinations(sorted(clusters), 2):
                trial = cluster_swap(assignment, first, second)
                if trial is None:
                    continue
                value = cost(trial)
                if value < best - 1e-6:
                    assignment, best = trial, value
                    improved = True
            for role in roles:
                for candidate in candidates(role):
                    if candidate == assignment[role["name"]]:
                        continue
                    trial = trial_of(assignment, role, candidate)
                    if trial is None:
                        continue
                    value = cost(trial)
                    if value < best - 1e-6:
                        assignment, best = trial, value
                        improved = True
        return assignment, best

    best = cost(assignment)
    assignment, best = descend(assignment, best)
    search = planner.get("search", {})
    generator = random.Random(search.get("seed", 1))
    current, current_cost = dict(assignment), best
    steps = search.get("steps", 0)
    for step in range(steps):
        temperature = search.get("start_um", 200.0) * (1.0 - step / steps) + 1.0
        if generator.random() < 0.05:
            trial = cluster_swap(current, *generator.sample(sorted(clusters), 2))
        else:
            role = generator.choice(roles)
            candidate = generator.choice(candidates(role))
            if candidate == current[role["name"]]:
                continue
            trial = trial_of(current, role, candidate)
        if trial is None:
            continue
        value = cost(trial)
        if value < current_cost or generator.random() < math.exp((current_cost - value) / temperature):
            current, current_cost = trial, value
            if value < best - 1e-6:
                assignment, best = dict(trial), value
    assignment, best = descend(assignment, best)
    placed = [role for role in roles if assignment[role["name"]] is not None]
    need = Counter(role["type"] for role in placed)

    # Pin moves
    moves = []

    def move(inst, pin, net, reason):
        old = layout.net_of.get((inst, pin))
        if old == net:
            return
        moves.append({"instance": inst, "pin": pin, "from": old, "to": net, "reason": reason})

    functional, ties_used = functional_moves(assignment)
    for inst, pin, net in functional:
        move(inst, pin, net, "tie" if inst in ties.values() and pin in ("HI", "LO") else "fix")

    # Clock and reset of every flip-flop of the fix, spares and kept copies alike
    flops = [(assignment[r["name"]], r["name"], r["domain"], r["letter"], r["type"]) for r in roles if r["kind"] == "flop"]
    kept = [(c["instance"], c["register"], c["domain"], c["letter"], None) for c in patch["existing"] if "register" in c]
    # Each spare flip-flop takes the leaf whose arrival it moves the least, counting what the others already added:
    # one leaf near a cluster would otherwise take every flip-flop there.
    clock = planner["clock"]
    leaf_load = Counter()
    leaf_choice = {}
    by_leaf = {}
    for name, domain in domains.items():
        pins = defaultdict(list)
        for point, net in domain["clock_pins"]:
            pins[net].append(point)
        by_leaf[name] = pins

    def tap_um(inst, net, domain_name):
        point = layout.place(inst)
        return min(distance(point, p) for p in by_leaf[domain_name][net])

    order = sorted(flops, key=lambda item: -min(tap_um(item[0], net, item[2]) for net in by_leaf[item[2]]))
    for inst, register, domain_name, letter, kind in order:
        def added(net):
            return tap_um(inst, net, domain_name) * clock["wire_ff_per_um"] + clock["pin_ff"]
        net = min(sorted(by_leaf[domain_name]), key=lambda n: (leaf_load[n] + added(n), added(n)))
        leaf_choice[inst] = net
        leaf_load[net] += added(net)

    # Reset: the net of the flip-flop's tree and letter with the least wire to it that its driver still carries, with
    # the pins that earlier flip-flops added counted
    reset_added = defaultdict(list)
    reset_options = {}
    for name, domain in domains.items():
        for letter, points in domain["reset_pins"].items():
            reset_options[(name, letter)] = sorted({net for _, net in points})

    def reset_cost(net, inst, pin):
        point = layout.place(inst)
        reach = min(distance(point, p) for p, n in domains_points[net])
        members = [m for m in layout.nets[net] if m[0] != inst] + reset_added[net] + [(inst, pin)]
        _, _, load, limit = net_figures(net, members)
        limit = allowed(net, limit)
        return reach + (penalty * max(0.0, load - limit) if limit is not None else 0.0)

    domains_points = defaultdict(list)
    for domain in domains.values():
        for points in domain["reset_pins"].values():
            for point, net in points:
                domains_points[net].append((point, net))

    flops = [item for item in flops if item[0] is not None]
    attachments = []
    for inst, register, domain_name, letter, kind in sorted(flops, key=lambda item: item[1]) + kept:
        domain = domains[domain_name]
        point = layout.place(inst)
        reset_pin = "SET_B" if layout.master(inst).endswith("sdfstp_1") else "RESET_B"
        if kind is not None:
            clock_net = leaf_choice[inst]
            move(inst, "CLK", clock_net, "clock")
        else:
            clock_net = layout.net_of[(inst, "CLK")]
            if clock_net not in domain["leaf_set"]:
                fail(f"{inst} is not on a clk_{domain_name} leaf")
        current_reset = layout.net_of.get((inst, reset_pin))
        if kind is None and current_reset in domain["trees"][letter]:
            reset_net = current_reset
        else:
            reset_net = min(reset_options[(domain_name, letter)], key=lambda net: reset_cost(net, inst, reset_pin))
            reset_added[reset_net].append((inst, reset_pin))
            move(inst, reset_pin, reset_net, "reset")
        attachments.append({"register": register, "instance": inst, "domain": domain_name, "letter": letter,
                            "clock": clock_net, "reset": reset_net, "reset_pin": reset_pin})

    # Clock load estimate of each leaf that gains a flip-flop (plan, Using a spare flip-flop): the wire from the spare
    # to the nearest clock pin on the leaf, and the spare's own clock pin, at the driver's delay per fF
    clock = planner["clock"]
    leaves = defaultdict(lambda: {"sinks": [], "wire_um": 0.0})
    for inst, register, domain_name, letter, kind in flops:
        point = layout.place(inst)
        net = next(a["clock"] for a in attachments if a["instance"] == inst)
        pins = [layout.place(i) for i, p in layout.loads(net) if p == "CLK"]
        leaves[net]["sinks"].append(register)
        leaves[net]["wire_um"] += min(distance(point, p) for p in pins)
    clock_estimate = []
    for net, item in sorted(leaves.items()):
        load_ff = item["wire_um"] * clock["wire_ff_per_um"] + len(item["sinks"]) * clock["pin_ff"]
        clock_estimate.append({"leaf": net, "sinks": item["sinks"], "wire_um": round(item["wire_um"], 1),
                               "load_ff": round(load_ff, 1), "shift_ps": round(load_ff * clock["ps_per_ff"], 1)})

    # Scan: each spare flip-flop into the link of a chain of its clock tree that adds the least wire. The core chains
    # end within one flip-flop of each other.
    spare_flops = [(inst, register, domain_name) for inst, register, domain_name, _, _ in flops]
    spare_output = {assignment[r["name"]]: r["output"] for r in roles if r["kind"] == "flop"}
    base_members = final_members(functional)
    scan = []
    chain_lengths = {}
    final_orders = {chain: list(flops_of_chain) for chain, flops_of_chain in chains.items()}
    for domain_name in sorted({d for _, _, d in spare_flops}):
        members = [item for item in spare_flops if item[2] == domain_name]
        domain_chains = sorted(c for c, d in chain_domains.items() if d == domain_name)
        if not domain_chains:
            fail(f"no scan chain on clk_{domain_name}")
        lengths = {c: len(chains[c]) for c in domain_chains}
        total = sum(lengths.values()) + len(members)
        if len(domain_chains) > 1:
            low = total // len(domain_chains)
            high_count = total - low * len(domain_chains)
            options = []
            for highs in itertools.combinations(domain_chains, high_count):
                capacity = {c: (low + (c in highs)) - lengths[c] for c in domain_chains}
                if all(v >= 0 for v in capacity.values()):
                    options.append(capacity)
            if not options:
                fail(f"the clk_{domain_name} chains cannot be balanced within one flip-flop")
        else:
            options = [{domain_chains[0]: len(members)}]

        # Links whose net wired on met4 are left out, as a link that takes a spare is routed again.
        def links(chain, order):
            usable = [index for index in range(1, len(order[chain]))
                      if order[chain][index] in inserted_set
                      or (layout.net_of.get((order[chain][index], "SCD")) not in layout.upper
                          and (layout.net_of.get((order[chain][index], "SCE")) not in layout.upper))]
            return usable or list(range(1, len(order[chain])))

        inserted_set = {inst for inst, _, _ in members}

        def link_wire(chain, index, point, order):
            previous, following = order[chain][index - 1], order[chain][index]
            a, b = layout.place(previous), layout.place(following)
            return distance(a, point) + distance(point, b) - distance(a, b)

        # A link's cost is the wire it adds and the load over the limit on the spare's output, which takes the
        # following scan input, and on the link net, which takes the spare's scan input in its place.
        def link_cost(chain, index, point, order, inst=None):
            wire = link_wire(chain, index, point, order)
            if inst is None or electrical is None:
                return wire
            following = order[chain][index]
            link = layout.net_of[(following, "SCD")]
            if order[chain][index - 1] in inserted_set:
                link = spare_output[order[chain][index - 1]]
            over = 0.0
            for net, change in ((spare_output[inst], [(following, "SCD")]), (link, [(inst, "SCD")])):
                items = [m for m in base_members.get(net, layout.nets.get(net, [])) if m != (following, "SCD")] + change
                _, _, load, limit = net_figures(net, items)
                limit = allowed(net, limit)
                if limit is not None:
                    over += max(0.0, load - limit)
            return wire + penalty * over

        def best_link(chain, point, order, inst):
            usable = links(chain, order)
            shortlist = sorted(usable, key=lambda i: (link_wire(chain, i, point, order), i))[:40]
            return min(shortlist, key=lambda i: (link_cost(chain, i, point, order, inst), i))

        # Each spare's best link in each chain, then the cheapest split between the chains that the balance allows,
        # then the insertions in that split, each into the best link of the order as it then stands
        solo = {}
        for inst, register, _ in members:
            point = layout.place(inst)
            for chain in domain_chains:
                index = best_link(chain, point, chains, inst)
                solo[(inst, chain)] = link_cost(chain, index, point, chains, inst)
        best_split = None
        for capacity in options:
            for split in itertools.product(domain_chains, repeat=len(members)):
                counts = Counter(split)
                if any(counts[c] > capacity[c] for c in domain_chains):
                    continue
                if sum(capacity.values()) != len(members):
                    continue
                cost = sum(solo[(member[0], chain)] for member, chain in zip(members, split))
                if best_split is None or cost < best_split[0]:
                    best_split = (cost, split)
        if best_split is None:
            fail(f"no split of the clk_{domain_name} spares keeps the chains balanced")
        order = {c: list(chains[c]) for c in domain_chains}
        plan = []
        for (inst, register, _), chain in sorted(zip(members, best_split[1]), key=lambda item: item[0][0]):
            point = layout.place(inst)
            index = best_link(chain, point, order, inst)
            added = link_wire(chain, index, point, order)
            plan.append((inst, register, chain, order[chain][index - 1], order[chain][index], added))
            order[chain].insert(index, inst)
        best_plan = (sum(item[5] for item in plan), plan, {c: len(order[c]) for c in domain_chains})
        _, plan, final_lengths = best_plan
        inserted = {inst for inst, *_ in plan}
        orders = {c: list(chains[c]) for c in domain_chains}
        for inst, register, chain, previous, following, added in plan:
            orders[chain].insert(orders[chain].index(following), inst)
        output_of = {inst: next(r["output"] for r in roles if r["name"] == register) for inst, register, *_ in plan}
        for chain in domain_chains:
            order = orders[chain]
            for index, inst in enumerate(order):
                if inst not in inserted:
                    if index and order[index - 1] in inserted:
                        move(inst, "SCD", output_of[order[index - 1]], "scan")
                    continue
                following = next(f for f in order[index + 1:] if f not in inserted)
                if order[index - 1] in inserted:
                    link_net = output_of[order[index - 1]]
                else:
                    link_net = layout.net_of[(following, "SCD")]
                enable_net = layout.net_of[(following, "SCE")]
                move(inst, "SCD", link_net, "scan")
                move(inst, "SCE", enable_net, "scan")
                register, added = next((r, a) for i, r, _, _, _, a in plan if i == inst)
                scan.append({"register": register, "instance": inst, "chain": chain, "previous": order[index - 1],
                             "following": order[index + 1], "added_um": round(added, 1), "output": output_of[inst],
                             "link_net": link_net, "enable_net": enable_net})
        final_orders.update(orders)
        for chain in domain_chains:
            chain_lengths[chain] = {"domain": domain_name, "before": lengths[chain], "after": final_lengths[chain]}
            print(f"patch plan: chain {chain} on clk_{domain_name}: {lengths[chain]} -> {final_lengths[chain]}")

    # Moves of one pin are merged: the last one wins, and the first one's source is kept.
    merged = {}
    for item in moves:
        key = (item["instance"], item["pin"])
        if key in merged:
            item = dict(item, **{"from": merged[key]["from"]})
        merged[key] = item
    moves = [m for m in merged.values() if m["from"] != m["to"]]

    # Load of every net that the moves change, against its driver at the target transition
    final = final_members([(m["instance"], m["pin"], m["to"]) for m in moves])
    nets_checked = []
    for net, items in sorted(final.items()):
        driver, length, load, limit = net_figures(net, items)
        if driver is None:
            continue
        limit = allowed(net, limit)
        nets_checked.append({"net": net, "driver": f"{driver[0]}/{driver[1]}", "master": layout.master(driver[0]),
                             "loads": len(items) - 1, "tree_um": round(length, 1),
                             "load_ff": None if load is None else round(load, 1),
                             "limit_ff": None if limit is None else round(limit, 1)})
    over_limit = [item for item in nets_checked if item["limit_ff"] is not None and item["load_ff"] > item["limit_ff"]]
    upper_changed = sorted(net for net in final if net in layout.upper)

    used = []
    for role in placed:
        inst = assignment[role["name"]]
        pins = {m["pin"]: m["to"] for m in moves if m["instance"] == inst}
        used.append({"role": role["name"], "kind": role["kind"], "type": role["type"], "instance": inst,
                     "master": layout.master(inst), "cluster": cluster_of(inst), "pins": dict(sorted(pins.items()))})
    register_map = {cell["register"]: cell["instance"] for cell in patch["existing"] if "register" in cell}
    register_map.update({r["name"]: assignment[r["name"]] for r in placed if r["kind"] == "flop"})

    cut = sorted({m["from"] for m in moves if m["from"]})
    joined = sorted({m["to"] for m in moves})
    available = Counter()
    for kind, insts in spares.items():
        available[kind] = len(insts)
    result = {"start": args.def_path, "clusters": sorted(clusters), "wire_um": round(plain_wire(assignment), 1),
              "cost": round(best, 1), "excluded": excluded, "chains": chain_lengths, "used": used,
              "moves": moves, "attachments": attachments, "scan": scan, "ties": sorted(f"{t}/{s}" for t, s in ties_used),
              "clock_estimate": clock_estimate, "need": dict(sorted(need.items())), "available": dict(sorted(available.items())),
              "nets_cut": cut, "nets_joined": joined, "loads": nets_checked,
              "bypassed": sorted(r["name"] for r in roles if assignment[r["name"]] is None),
              "new_nets": sorted({m["to"] for m in moves if m["to"] not in layout.nets})}
    json.dump(result, open(args.json, "w"), indent=1)
    json.dump(register_map, open(args.register_map, "w"), indent=1, sort_keys=True)

    with open(args.tcl, "w") as out:
        out.write(f"# Written by flow/scripts/eco3_plan.py from {args.patch} and {args.def_path}\n")
        out.write("set eco_pin_moves {\n")
        for m in moves:
            out.write(f"  {{{{{m['instance']}}} {m['pin']} {{{m['from'] or ''}}} {{{m['to']}}}}}\n")
        out.write("}\n")

    with open(args.chains_out, "w") as out:
        for chain in sorted(final_orders):
            out.writelines(f"{chain} {inst}\n" for inst in final_orders[chain])

    with open(args.report, "w") as out:
        out.write(f"Estimated wire of the fix: {result['wire_um']:.1f} um (half perimeter of each net, with the clock and "
                  f"reset taps)\n")
        out.write(f"Cost that the planner minimized: {best:.1f} um, the same with each clock tap counted "
                  f"{planner['clock']['tap_weight']:g} times\n")
        if electrical:
            out.write(f"Nets over the load that their driver takes at {electrical.target:g} ns: {len(over_limit)}\n")
        if upper_changed:
            out.write(f"Changed nets with wiring on met4: {', '.join(upper_changed)}\n")
        out.write("\nSpares of the clusters left out\n")
        for item in excluded:
            out.write(f"{item['instance']:24s} {item['reason']}\n")
        out.write("\nType      need  available\n")
        for kind in sorted(set(need) | set(available)):
            out.write(f"{kind:8s} {need.get(kind, 0):5d} {available.get(kind, 0):10d}\n")
        out.write("\nRole                             Spare                    Cluster\n")
        for item in used:
            out.write(f"{item['role']:32s} {item['instance']:24s} {item['cluster']}\n")
        out.write("\nFlip-flop                        Clock leaf               Reset net\n")
        for item in attachments:
            out.write(f"{item['register']:32s} {item['clock']:24s} {item['reset']} ({item['domain']} {item['letter']})\n")
        out.write("\nClock leaf                 Sinks added  Wire (um)  Load (fF)  Shift (ps)\n")
        for item in clock_estimate:
            out.write(f"{item['leaf']:26s} {len(item['sinks']):11d} {item['wire_um']:10.1f} {item['load_ff']:10.1f} "
                      f"{item['shift_ps']:11.1f}\n")
        out.write("\nChain  Clock     Before  After\n")
        for chain, item in sorted(chain_lengths.items()):
            out.write(f"{chain:5d}  clk_{item['domain']:5s} {item['before']:6d} {item['after']:6d}\n")
        out.write("\nScan\n")
        for item in scan:
            out.write(f"{item['register']:32s} chain {item['chain']} between {item['previous']} and {item['following']}, "
                      f"{item['added_um']} um\n")
        if electrical:
            out.write(f"\nNet loads (tree of the pins at {electrical.wire_per_um:g} fF/um plus {electrical.wire_fixed:g} fF, "
                      f"pin capacitance, limit at {electrical.target:g} ns)\n")
            out.write(f"{'Net':44s} {'Driver':36s} {'Loads':>5s} {'Tree':>7s} {'Load':>6s} {'Limit':>6s}\n")
            for item in sorted(nets_checked, key=lambda i: -(i["load_ff"] or 0) / (i["limit_ff"] or 1e9)):
                if item["limit_ff"] is None:
                    continue
                flag = "  over" if item["load_ff"] > item["limit_ff"] else ""
                out.write(f"{item['net']:44s} {item['driver']:36s} {item['loads']:5d} {item['tree_um']:7.1f} "
                          f"{item['load_ff']:6.1f} {item['limit_ff']:6.1f}{flag}\n")
        out.write(f"\n{len(moves)} pin moves, {len(cut)} nets cut, {len(joined)} nets joined, "
                  f"{len(result['new_nets'])} new nets\n")
    if electrical:
        print(f"patch plan: {len(over_limit)} nets over the load limit at {electrical.target:g} ns"
              + "".join(f"\n  {i['net']} {i['driver']} {i['load_ff']} > {i['limit_ff']} fF" for i in over_limit))
    print(f"patch plan: {len(used)} spares, {len(moves)} pin moves, estimated wire {result['wire_um']:.1f} um, "
          f"cost {best:.1f} um")


if __name__ == "__main__":
    main()
