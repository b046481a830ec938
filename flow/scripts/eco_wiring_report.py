#!/usr/bin/env python3
"""Report what a metal-only ECO changed between two routed DEFs of one design: wire and via cuts per layer, the nets
whose wiring changed, the layers that changed, and the spares that the plan used."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

LAYERS = ("li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")
VIA_CUT = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(text):
    print(f"eco wiring report: {text}", file=sys.stderr)
    sys.exit(1)


def read_nets(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not units or not start or end < 0:
        fail(f"{path} has no UNITS or NETS section")
    via_cuts = {}
    for name, rule in re.findall(r"^\s*- (\S+) \+ VIARULE (\w+)", text, re.M):
        via_cuts[name] = VIA_CUT.get(rule.split("_")[0])
    nets = {}
    for block in re.split(r"\n\s*- ", text[start.end():end])[1:]:
        name = block.split()[0]
        nets[name] = block
    return int(units.group(1)), via_cuts, nets


def wiring(block, via_cuts, path):
    """Wire length per layer (in database units), via cuts per cut layer and the set of drawn items."""
    length = Counter()
    cuts = Counter()
    items = set()
    for segment in re.findall(r"(?:ROUTED|NEW)\s+(.*?)(?=\s(?:ROUTED|NEW)\s|\s\+\s|;|$)", block, re.S):
        words = segment.split()
        if not words or words[0] not in LAYERS:
            fail(f"{path}: cannot read wiring '{segment[:60]}'")
        layer = words[0]
        items.add(" ".join(words))
        rest = segment[len(words[0]):]
        if "RECT" in rest:
            continue
        previous = None
        for match in POINT.finditer(rest):
            x, y = match.groups()
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                length[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        for via in re.findall(r"\)\s+([A-Za-z][\w]*)", rest):
            if via in ("RECT", "MASK", "VIRTUAL"):
                continue
            cut = via_cuts.get(via) or VIA_CUT.get(via.split("_")[0])
            if not cut:
                fail(f"{path}: unknown via {via}")
            cuts[cut] += 1
    return length, cuts, items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF before the ECO")
    parser.add_argument("--final", required=True, help="routed DEF after the ECO")
    parser.add_argument("--plan", required=True, help="the planner's used-spare list (JSON)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, start_vias, start_nets = read_nets(args.start)
    final_units, final_vias, final_nets = read_nets(args.final)
    if units != final_units:
        fail("the two DEFs have different database units")
    plan = json.load(open(args.plan))

    added, removed = Counter(), Counter()
    cuts_added, cuts_removed = Counter(), Counter()
    changed_by_layer = defaultdict(set)
    rerouted = []
    for name in sorted(set(start_nets) | set(final_nets)):
        before = wiring(start_nets.get(name, ""), start_vias, args.start)
        after = wiring(final_nets.get(name, ""), final_vias, args.final)
        if before[2] == after[2]:
            continue
        rerouted.append(name)
        for layer in LAYERS:
            drawn_before = {item for item in before[2] if item.split()[0] == layer}
            drawn_after = {item for item in after[2] if item.split()[0] == layer}
            if drawn_before != drawn_after or before[1][layer] != after[1][layer]:
                changed_by_layer[layer].add(name)
        added.update(after[0])
        removed.update(before[0])
        cuts_added.update(after[1])
        cuts_removed.update(before[1])

    used = Counter((item["type"], item["cluster"]) for item in plan["used"])
    lines = [f"ECO wiring report: {args.start} to {args.final}", ""]
    lines.append("Spares used, by type and cluster")
    clusters = sorted({cluster for _, cluster in used})
    lines.append(f"{'Type':8s}" + "".join(f"{cluster:>7s}" for cluster in clusters) + f"{'Total':>7s}")
    for kind in sorted({kind for kind, _ in used}):
        counts = [used[(kind, cluster)] for cluster in clusters]
        lines.append(f"{kind:8s}" + "".join(f"{count:7d}" for count in counts) + f"{sum(counts):7d}")
    kinds = sorted({kind for kind, _ in used})
    lines.append(f"{'total':8s}" + "".join(f"{sum(used[(kind, cluster)] for kind in kinds):7d}" for cluster in clusters)
                 + f"{sum(used.values()):7d}")
    lines.append("")
    lines.append(f"Nets cut: {len(plan['nets_cut'])}, nets joined: {len(plan['nets_joined'])}, "
                 f"of which new: {len(plan['new_nets'])}")
    lines.append(f"Nets whose wiring changed: {len(rerouted)}")
    lines.append("")
    lines.append("Layer    Wire before (um)  Wire after (um)  Added (um)  Cuts before  Cuts after  Nets changed")
    for layer in LAYERS:
        lines.append(f"{layer:8s} {removed[layer] / units:16.1f} {added[layer] / units:16.1f} "
                     f"{(added[layer] - removed[layer]) / units:11.1f} {cuts_removed[layer]:12d} "
                     f"{cuts_added[layer]:11d} {len(changed_by_layer[layer]):13d}")
    lines.append("")
    lines.append("Layers that changed: " + (" ".join(l for l in LAYERS if changed_by_layer[l]) or "none"))
    lines.append("Layers unchanged: " + (" ".join(l for l in LAYERS if not changed_by_layer[l]) or "none"))
    for layer in LAYERS:
        if changed_by_layer[layer] and len(changed_by_layer[layer]) <= 5:
            lines.append(f"Nets changed on {layer}: {' '.join(sorted(changed_by_layer[layer]))}")
    lines.append("")
    lines.append("Nets whose wiring changed")
    lines.extend(f"  {name}" for name in rerouted)
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("Nets whose wiring changed")]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
