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

    # Roles of the fix
    roles = []
    for flop in patch["flop"]:
        roles.append({"name": flop["register"], "type": flop["type"], "kind": "flop", "domain": flop["domain"],
                      "letter": flop["letter"], "pins": {"D": flop["d"]}, "output": flop["q"]})
    for gate in patch["gate"]:
        roles.append({"name": gate["output"], "type": gate["type"], "kind": "gate", "pins": dict(gate["pins"]),
                      "output": gate["output"]})
    need = Counter(role["type"] for role in roles)
    for kind, count in need.items():
        if len(spares.get(kind, [])) < count:
            fail(f"the fix needs {count} {kind} and the clusters hold {len(spares.get(kind, []))}")

    # Signals: where each one is driven and loaded
    made = {role["output"]: role for role in roles}

    def signal_point(signal, assignment):
        if signal in ("HI", "LO"):
            return None
        if signal in made:
            return layout.place(assignment[made[signal]["name"]])
        inst, _, pin = signal.rpartition("/")
        if not inst:
            fail(f"signal {signal} is neither made by the fix nor a pin")
        return layout.place(inst)

    nets_of_fix = defaultdict(list)
    for role in roles:
        nets_of_fix[role["output"]].append(("driver", role["name"]))
        for pin, signal in role["pins"].items():
            nets_of_fix[signal].append(("role", role["name"]))
    for cell in patch.get("existing", []):
        for pin, signal in cell["pins"].items():
            nets_of_fix[signal].append(("cell", cell["instance"]))
    for signal in nets_of_fix:
        if signal not in ("HI", "LO") and signal not in made:
            inst, _, pin = signal.rpartition("/")
            if not inst or inst not in layout.cells or (inst, pin) not in layout.net_of:
                fail(f"signal {signal} has no driver in the layout")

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

    def wire(assignment):
        total = 0.0
        for signal, members in nets_of_fix.items():
            points = []
            source = signal_point(signal, assignment)
            if source is not None:
                points.append(source)
            for kind, name in members:
                if kind == "cell":
                    points.append(layout.place(name))
                elif kind == "role":
                    points.append(layout.place(assignment[name]))
            if len(points) > 1:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                total += max(xs) - min(xs) + max(ys) - min(ys)
        for role in roles:
            total += attach[(role["name"], assignment[role["name"]])]
        return total

    # First pick: roles by type, each to the free spare nearest the fix's existing cells
    anchor_points = [layout.place(cell["instance"]) for cell in patch["existing"] if "register" in cell]
    anchor = (sum(p[0] for p in anchor_points) / len(anchor_points), sum(p[1] for p in anchor_points) / len(anchor_points))
    assignment = {}
    for kind in sorted(need):
        free = sorted(spares[kind], key=lambda inst: (distance(layout.place(inst), anchor), inst))
        for role in [r for r in roles if r["type"] == kind]:
            assignment[role["name"]] = free.pop(0)

    # Wire with each clock tap counted once
    def plain_wire(assignment):
        extra = planner["clock"]["tap_weight"] - 1.0
        return wire(assignment) - extra * sum(clock_tap.get((r["name"], assignment[r["name"]]), 0.0) for r in roles)

    # Moves and swaps while the wire shortens
    best = wire(assignment)
    improved = True
    rounds = 0
    while improved and rounds < 50:
        improved = False
        rounds += 1
        for role in roles:
            kind = role["type"]
            used = {assignment[r["name"]]: r["name"] for r in roles if r["type"] == kind}
            for candidate in sorted(spares[kind]):
                if candidate == assignment[role["name"]]:
                    continue
                trial = dict(assignment)
                other = used.get(candidate)
                if other:
                    trial[other] = assignment[role["name"]]
                trial[role["name"]] = candidate
                cost = wire(trial)
                if cost < best - 1e-6:
                    assignment, best = trial, cost
                    used = {assignment[r["name"]]: r["name"] for r in roles if r["type"] == kind}
                    improved = True

    # Pin moves
    moves = []

    def net_name(signal, role_cluster=None):
        if signal in made:
            return signal
        if signal in ("HI", "LO"):
            tie = ties[role_cluster]
            net = layout.net_of.get((tie, signal))
            return net or f"{tie}_{signal.lower()}"
        inst, _, pin = signal.rpartition("/")
        return layout.net_of[(inst, pin)]

    def cluster_of(inst):
        match = SPARE.match(inst)
        return f"{match.group(1)}_{match.group(2)}" if match else None

    def nearest_cluster(inst):
        point = layout.place(inst)
        return min(sorted(ties), key=lambda cluster: distance(point, layout.place(ties[cluster])))

    def move(inst, pin, net, reason):
        old = layout.net_of.get((inst, pin))
        if old == net:
            return
        moves.append({"instance": inst, "pin": pin, "from": old, "to": net, "reason": reason})

    ties_used = set()
    for role in roles:
        inst = assignment[role["name"]]
        cluster = cluster_of(inst)
        for pin, signal in role["pins"].items():
            if signal in ("HI", "LO"):
                ties_used.add((ties[cluster], signal))
            move(inst, pin, net_name(signal, cluster), "fix")
        move(inst, OUTPUT_OF[role["type"]], role["output"], "fix")
    for cell in patch.get("existing", []):
        cluster = nearest_cluster(cell["instance"])
        for pin, signal in cell["pins"].items():
            if signal in ("HI", "LO"):
                ties_used.add((ties[cluster], signal))
            move(cell["instance"], pin, net_name(signal, cluster), "fix")
    for tie, signal in sorted(ties_used):
        move(tie, signal, layout.net_of.get((tie, signal)) or f"{tie}_{signal.lower()}", "tie")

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

    attachments = []
    for inst, register, domain_name, letter, kind in flops + kept:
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
            reset_point, reset_net = nearest(point, domain["reset_pins"][letter])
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
    chains, chain_domains = read_chains(args.chains, layout, domain_of_flop)
    spare_flops = [(inst, register, domain_name) for inst, register, domain_name, _, _ in flops]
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

        def link_cost(chain, index, point, order):
            previous, following = order[chain][index - 1], order[chain][index]
            a, b = layout.place(previous), layout.place(following)
            return distance(a, point) + distance(point, b) - distance(a, b)

        # Each spare's best link in each chain, then the cheapest split between the chains that the balance allows,
        # then the insertions in that split, each into the best link of the order as it then stands
        solo = {}
        for inst, register, _ in members:
            point = layout.place(inst)
            for chain in domain_chains:
                solo[(inst, chain)] = min(link_cost(chain, index, point, chains) for index in links(chain, chains))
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
            index = min(links(chain, order), key=lambda i: (link_cost(chain, i, point, order), i))
            added = link_cost(chain, index, point, order)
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

    used = []
    for role in roles:
        inst = assignment[role["name"]]
        pins = {m["pin"]: m["to"] for m in moves if m["instance"] == inst}
        used.append({"role": role["name"], "kind": role["kind"], "type": role["type"], "instance": inst,
                     "master": layout.master(inst), "cluster": cluster_of(inst), "pins": dict(sorted(pins.items()))})
    register_map = {cell["register"]: cell["instance"] for cell in patch["existing"] if "register" in cell}
    register_map.update({r["name"]: assignment[r["name"]] for r in roles if r["kind"] == "flop"})

    cut = sorted({m["from"] for m in moves if m["from"]})
    joined = sorted({m["to"] for m in moves})
    available = Counter()
    for kind, insts in spares.items():
        available[kind] = len(insts)
    result = {"start": args.def_path, "clusters": sorted(clusters), "wire_um": round(plain_wire(assignment), 1),
              "cost": round(best, 1), "excluded": excluded, "chains": chain_lengths, "used": used,
              "moves": moves, "attachments": attachments, "scan": scan, "ties": sorted(f"{t}/{s}" for t, s in ties_used),
              "clock_estimate": clock_estimate, "need": dict(sorted(need.items())), "available": dict(sorted(available.items())),
              "nets_cut": cut, "nets_joined": joined,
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
        out.write(f"\n{len(moves)} pin moves, {len(cut)} nets cut, {len(joined)} nets joined, "
                  f"{len(result['new_nets'])} new nets\n")
    print(f"patch plan: {len(used)} spares, {len(moves)} pin moves, estimated wire {result['wire_um']:.1f} um, "
          f"cost {best:.1f} um")


if __name__ == "__main__":
    main()
