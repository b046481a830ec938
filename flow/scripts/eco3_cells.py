#!/usr/bin/env python3
"""Write release 1.3's gate-level fix as an ECO with new cells on a routed layout, in the edit form of the ECO stage
(flow/scripts/eco.tcl): the new nets and cells, the reconnected pins of the kept cells, and the tree nets that each
new flip-flop may take. Each new flip-flop also joins the scan chain of its clock tree, at the link nearest to where
the stage will place it, with the core chains kept within one flip-flop of each other."""
import argparse
import itertools
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco3_plan import (Layout, clock_leaves, distance, fail, nearest, pin_points, read_chains, read_def,  # noqa: E402
                       read_lef_sizes, reset_tree)

MASTERS = {
    "sdfrtp": "sky130_fd_sc_hd__sdfrtp_1", "sdfstp": "sky130_fd_sc_hd__sdfstp_1", "maj3": "sky130_fd_sc_hd__maj3_1",
    "xor2": "sky130_fd_sc_hd__xor2_1", "mux2": "sky130_fd_sc_hd__mux2_1", "nand2": "sky130_fd_sc_hd__nand2_1",
    "nor2": "sky130_fd_sc_hd__nor2_1", "inv": "sky130_fd_sc_hd__inv_2", "a21oi": "sky130_fd_sc_hd__a21oi_1",
    "o21ai": "sky130_fd_sc_hd__o21ai_1", "buf": "sky130_fd_sc_hd__buf_4",
}
OUTPUT_OF = {"sdfrtp": "Q", "sdfstp": "Q", "maj3": "X", "xor2": "X", "mux2": "X", "nand2": "Y", "nor2": "Y",
             "inv": "Y", "a21oi": "Y", "o21ai": "Y", "buf": "X"}
TIE_CELL = "eco3_tie"
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
LARGE_NET = 12
FLOP_MASTER = re.compile(r"sky130_fd_sc_hd__s(?:e)?df")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout of the start")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True, help="the fix at gate level")
    parser.add_argument("--chains", required=True, help="scan chains of the start, one 'chain flip-flop' a line")
    parser.add_argument("--edits", required=True, help="edits for the ECO stage")
    parser.add_argument("--chains-out", required=True, help="scan chains after the fix")
    parser.add_argument("--register-map", required=True, help="register name to layout cell")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cells-out", required=True, help="names of the new cells, one a line")
    args = parser.parse_args()

    patch = tomllib.load(open(args.patch, "rb"))
    layout = Layout(*read_def(args.def_path, read_lef_sizes(args.lef)))

    # Clock leaves and reset trees of each domain
    domains = {}
    for name, setting in patch["planner"]["domain"].items():
        _, leaves = clock_leaves(layout, setting["reference_flop"])
        trees = {letter: reset_tree(layout, stage) for letter, stage in setting["reset_sync"].items()}
        domains[name] = {"leaves": leaves, "leaf_set": set(leaves), "trees": trees,
                         "clock_pins": pin_points(layout, leaves, ("CLK",)),
                         "reset_pins": {letter: pin_points(layout, nets, ("RESET_B", "SET_B"))
                                        for letter, nets in trees.items()}}

    # New cells
    roles = []
    for flop in patch["flop"]:
        suffix = "$_DFF_PP1_" if flop["type"] == "sdfstp" else "$_DFF_PP0_"
        roles.append({"name": flop["register"] + suffix, "register": flop["register"], "type": flop["type"],
                      "domain": flop["domain"], "letter": flop["letter"], "pins": {"D": flop["d"]},
                      "output": flop["q"]})
    for gate in patch["gate"]:
        roles.append({"name": "eco3_" + gate["output"], "type": gate["type"], "pins": dict(gate["pins"]),
                      "output": gate["output"]})
    made = {role["output"] for role in roles}
    for role in roles:
        if role["name"] in layout.cells:
            fail(f"cell {role['name']} already exists")
    if TIE_CELL in layout.cells:
        fail(f"cell {TIE_CELL} already exists")

    def net_of(signal):
        if signal in made:
            return signal
        if signal in ("HI", "LO"):
            return f"{TIE_CELL}_{signal.lower()}"
        inst, _, pin = signal.rpartition("/")
        if (inst, pin) not in layout.net_of:
            fail(f"signal {signal} is neither made by the fix nor a pin of the layout")
        return layout.net_of[(inst, pin)]

    # Where the stage will place each new cell: the mean of what it connects to, as the stage computes it
    anchor_cells = [cell["instance"] for cell in patch["existing"] if "register" in cell]
    anchor = tuple(sum(layout.place(c)[i] for c in anchor_cells) / len(anchor_cells) for i in (0, 1))
    place = {role["name"]: anchor for role in roles}
    members = defaultdict(list)
    for role in roles:
        members[role["output"]].append(role["name"])
        for signal in role["pins"].values():
            members[net_of(signal)].append(role["name"])

    def fixed_points(net):
        cells = [inst for inst, _ in layout.nets.get(net, []) if inst in layout.cells]
        if len(cells) > LARGE_NET:
            driver = layout.driver.get(net)
            cells = [driver[0]] if driver else []
        return [layout.place(inst) for inst in cells]

    for _ in range(8):
        for role in roles:
            points = []
            for net in {role["output"]} | {net_of(s) for s in role["pins"].values()}:
                if net.startswith(TIE_CELL):
                    continue
                points += fixed_points(net)
                points += [place[other] for other in members[net] if other != role["name"]]
            if points:
                place[role["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Connections of the new cells, the tie cell and the kept cells
    new_nets = sorted(made | ({f"{TIE_CELL}_hi", f"{TIE_CELL}_lo"}))
    cells = {}
    for role in roles:
        pins = {pin: net_of(signal) for pin, signal in role["pins"].items()}
        pins[OUTPUT_OF[role["type"]]] = role["output"]
        cells[role["name"]] = [MASTERS[role["type"]], pins]
    cells[TIE_CELL] = [TIE_MASTER, {"HI": f"{TIE_CELL}_hi", "LO": f"{TIE_CELL}_lo"}]
    reconnect = []
    for cell in patch["existing"]:
        for pin, signal in cell["pins"].items():
            reconnect.append((cell["instance"], pin, net_of(signal)))

    # Clock and reset: the nearest leaf and tree net at the estimated place, with every net of the same tree as a
    # candidate for the stage, which picks again once the cell is placed
    tree_nets = {}
    attachments = []
    for role in [r for r in roles if "register" in r]:
        domain = domains[role["domain"]]
        point = place[role["name"]]
        _, leaf = nearest(point, domain["clock_pins"])
        cells[role["name"]][1]["CLK"] = leaf
        tree_nets[leaf] = domain["leaves"]
        reset_pin = "SET_B" if role["type"] == "sdfstp" else "RESET_B"
        _, reset_net = nearest(point, domain["reset_pins"][role["letter"]])
        cells[role["name"]][1][reset_pin] = reset_net
        tree_nets[reset_net] = domain["trees"][role["letter"]]
        attachments.append({"register": role["register"], "instance": role["name"], "domain": role["domain"],
                            "letter": role["letter"], "clock": leaf, "reset": reset_net})
    for cell in [c for c in patch["existing"] if "register" in c]:
        inst = cell["instance"]
        domain = domains[cell["domain"]]
        reset_pin = "SET_B" if layout.master(inst).endswith("sdfstp_1") else "RESET_B"
        current = layout.net_of.get((inst, reset_pin))
        if current not in domain["trees"][cell["letter"]]:
            _, current = nearest(layout.place(inst), domain["reset_pins"][cell["letter"]])
            reconnect.append((inst, reset_pin, current))
        attachments.append({"register": cell["register"], "instance": inst, "domain": cell["domain"],
                            "letter": cell["letter"], "clock": layout.net_of[(inst, "CLK")], "reset": current})

    # Scan: each new flip-flop at the link of a chain of its tree that adds the least wire, with the chains of one
    # tree balanced to within one flip-flop
    def domain_of_flop(flop):
        net = layout.net_of.get((flop, "CLK"))
        return next((name for name, d in domains.items() if net in d["leaf_set"]), None)

    chains, chain_domains = read_chains(args.chains, layout, domain_of_flop)
    orders = {chain: list(flops) for chain, flops in chains.items()}
    scan = []
    for domain_name in sorted({r["domain"] for r in roles if "register" in r}):
        new_flops = sorted(r["name"] for r in roles if r.get("domain") == domain_name)
        domain_chains = sorted(c for c, d in chain_domains.items() if d == domain_name)
        lengths = {c: len(chains[c]) for c in domain_chains}
        total = sum(lengths.values()) + len(new_flops)
        low = total // len(domain_chains)
        high_count = total - low * len(domain_chains)

        def link_cost(chain, index, point, order):
            previous, following = order[chain][index - 1], order[chain][index]
            p, f = (place.get(previous) or layout.place(previous)), (place.get(following) or layout.place(following))
            return distance(p, point) + distance(point, f) - distance(p, f)

        # Each flip-flop's best link in each chain, then the cheapest split over the chains that the balance allows
        solo = {(name, c): min(link_cost(c, i, place[name], orders) for i in range(1, len(orders[c])))
                for name in new_flops for c in domain_chains}
        best = None
        for highs in itertools.combinations(domain_chains, high_count):
            capacity = {c: low + (c in highs) - lengths[c] for c in domain_chains}
            if any(value < 0 for value in capacity.values()):
                continue
            for split in itertools.product(domain_chains, repeat=len(new_flops)):
                counts = Counter(split)
                if any(counts[c] != capacity[c] for c in domain_chains):
                    continue
                cost = sum(solo[(name, c)] for name, c in zip(new_flops, split))
                if best is None or cost < best[0]:
                    best = (cost, split)
        if best is None:
            fail(f"the clk_{domain_name} chains cannot be balanced within one flip-flop")
        trial = {c: list(orders[c]) for c in domain_chains}
        plan = []
        for name, chain in zip(new_flops, best[1]):
            index = min(range(1, len(trial[chain])), key=lambda i: (link_cost(chain, i, place[name], trial), i))
            plan.append((name, chain, link_cost(chain, index, place[name], trial)))
            trial[chain].insert(index, name)
        best = (best[0], trial, plan)
        _, trial, plan = best
        orders.update(trial)
        for name, chain, added in plan:
            scan.append({"instance": name, "chain": chain, "added_um": round(added, 1)})

    # Scan enable nets: those that reach the scan-enable pins of functional scan flip-flops, which the scan-enable
    # tree drives, leaving out the spares' tie nets and the clock gates' scan_mode
    enable_nets = sorted({net for (inst, pin), net in layout.net_of.items()
                          if pin == "SCE" and not inst.startswith("spare_")
                          and FLOP_MASTER.match(layout.master(inst))
                          and not layout.master(layout.driver[net][0]).endswith("conb_1")
                          if net in layout.driver})

    # Scan pins: each new flip-flop takes the output of the one before it and, at first, the enable of the one after
    # it, and the one after it takes the new flip-flop's output. The stage then moves the enable to the nearest
    # enable net, since the one after it may lie far away.
    def output_net(inst):
        return cells[inst][1]["Q"] if inst in cells else layout.net_of[(inst, "Q")]

    for chain, order in orders.items():
        for index, inst in enumerate(order):
            if inst not in cells:
                if index and order[index - 1] in cells:
                    reconnect.append((inst, "SCD", output_net(order[index - 1])))
                continue
            following = next(f for f in order[index + 1:] if f not in cells)
            cells[inst][1]["SCD"] = output_net(order[index - 1])
            cells[inst][1]["SCE"] = layout.net_of[(following, "SCE")]
            tree_nets[layout.net_of[(following, "SCE")]] = enable_nets

    # Edits
    lines = [f"# Generated by flow/scripts/eco3_cells.py from {args.patch} and {args.def_path}. Do not edit."]
    lines.append(f"set eco_anchor {{{anchor[0]:.3f} {anchor[1]:.3f}}}")
    lines.append("set eco_new_nets {")
    lines += [f"  {{{net}}}" for net in new_nets]
    lines.append("}")
    lines.append("set eco_new_cells {")
    for name, (master, pins) in sorted(cells.items()):
        pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{{{name}}} {master} {{{pin_list}}}}}")
    lines.append("}")
    lines.append("set eco_reconnect {")
    lines += [f"  {{{{{inst}}} {pin} {{{net}}}}}" for inst, pin, net in reconnect]
    lines.append("}")
    lines.append("set eco_tree_nets {")
    for chosen, candidates in sorted(tree_nets.items()):
        lines.append(f"  {{{chosen}}} {{{' '.join('{' + n + '}' for n in candidates)}}}")
    lines.append("}")
    lines.append("set eco_removed {}")
    lines.append("set eco_bridges {}")
    open(args.edits, "w").write("\n".join(lines) + "\n")

    with open(args.chains_out, "w") as out:
        for chain in sorted(orders):
            out.writelines(f"{chain} {inst}\n" for inst in orders[chain])
    with open(args.cells_out, "w") as out:
        out.writelines(f"{name}\n" for name in sorted(cells))
    register_map = {c["register"]: c["instance"] for c in patch["existing"] if "register" in c}
    register_map.update({r["register"]: r["name"] for r in roles if "register" in r})
    json.dump(register_map, open(args.register_map, "w"), indent=1, sort_keys=True)

    with open(args.report, "w") as out:
        kinds = Counter(role["type"] for role in roles)
        out.write(f"New cells: {len(roles)} and one tie cell ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})\n")
        out.write(f"Kept cells reconnected: {len(reconnect)} pins\n\nEstimated places (um)\n")
        for role in roles:
            out.write(f"{role['name']:40s} {place[role['name']][0]:8.1f} {place[role['name']][1]:8.1f}\n")
        out.write("\nScan\n")
        for item in scan:
            out.write(f"{item['instance']:40s} chain {item['chain']}, {item['added_um']} um\n")
        out.write("\nChain lengths\n")
        for chain in sorted(orders):
            out.write(f"{chain} {len(chains[chain])} -> {len(orders[chain])}\n")
    print(f"eco cells: {len(roles)} new cells, {len(reconnect)} pins of kept cells reconnected, "
          f"{len(new_nets)} new nets")


if __name__ == "__main__":
    main()
