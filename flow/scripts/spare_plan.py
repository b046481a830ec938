#!/usr/bin/env python3
"""Place spare-cell clusters over the logic of a routed layout.

Clusters cover the logic cells from the densest tile outwards: each new cluster goes to the cell farthest from the
clusters so far, until every cell is within the distance rule. Each cluster then moves to the mean of the cells it
serves while the cover still holds, and then to the nearest free space. One that serves many cells gets a second
unit, and one near a flip-flop clock leaf gets the flip-flop part of its units. The result is a Tcl list for the ECO
stage and a JSON copy for the spare-cell check.
"""
import argparse
import json
import re
import sys
import tomllib
from collections import Counter

NOT_LOGIC = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|tap)|sky130_sram_")
FILL = re.compile(r"sky130_fd_sc_hd__fill_(\d+)$")
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df")
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def read_def(path):
    units = 1000
    die = []
    cells = []
    macros = []
    flops = []
    free = Counter()
    places = {}
    leaf_drivers = set()
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("COMPONENTS") or line.startswith("NETS"):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "NETS":
                # Clock leaf nets: a clock buffer or inverter driving flip-flop clock pins
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
                statement = ""
                if any(pin == "CLK" and places.get(inst, ("", None))[0] == "flop" for inst, pin in pins):
                    for inst, pin in pins:
                        if pin in ("X", "Y") and inst in places:
                            leaf_drivers.add(places[inst][1])
            elif section == "COMPONENTS":
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if words[0] != "-":
                    continue
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                if not place:
                    raise SystemExit(f"spare plan: {words[1]} is not placed")
                point = (int(place.group(2)) / units, int(place.group(3)) / units)
                places[words[1]] = ("flop" if FLOP.match(words[2]) else "cell", point)
                if FLOP.match(words[2]):
                    flops.append(point)
                fill = FILL.match(words[2])
                if fill:
                    free[(int(point[0] // 10), int(point[1] // 10))] += int(fill.group(1)) * SITE_WIDTH * ROW_HEIGHT
                elif words[2].startswith("sky130_sram_"):
                    macros.append(point)
                elif not NOT_LOGIC.match(words[2]):
                    cells.append(point)
    if len(die) < 6 or not cells or not macros or not flops or not leaf_drivers:
        raise SystemExit(f"spare plan: {path} lacks an L outline, logic cells, macros, flip-flops or clock leaves")
    return die, cells, macros, free, flops, sorted(leaf_drivers)


def macro_height(lef_path):
    text = open(lef_path).read()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not match:
        raise SystemExit(f"spare plan: no SIZE in {lef_path}")
    return float(match.group(2))


def notch_corner(die):
    xs = {x for x, _ in die}
    ys = {y for _, y in die}
    inner = [(x, y) for x, y in die if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
    if len(inner) != 1:
        raise SystemExit(f"spare plan: the outline {die} has no single inner corner")
    return inner[0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(cells, clusters):
    owner = []
    reach = []
    for cell in cells:
        best = min(range(len(clusters)), key=lambda index: distance(cell, clusters[index]))
        owner.append(best)
        reach.append(distance(cell, clusters[best]))
    return owner, reach


def cover(cells, limit):
    tiles = Counter((int(x // 100), int(y // 100)) for x, y in cells)
    tile = max(sorted(tiles), key=lambda key: tiles[key])
    in_tile = [cell for cell in cells if (int(cell[0] // 100), int(cell[1] // 100)) == tile]
    start = (sum(x for x, _ in in_tile) / len(in_tile), sum(y for _, y in in_tile) / len(in_tile))
    clusters = [start]
    reach = [distance(cell, start) for cell in cells]
    while max(reach) > limit:
        farthest = max(range(len(cells)), key=lambda index: reach[index])
        clusters.append(cells[farthest])
        reach = [min(old, distance(cell, cells[farthest])) for cell, old in zip(cells, reach)]
    return clusters


def settle(cells, clusters, limit, rounds=10):
    for _ in range(rounds):
        owner, _ = nearest(cells, clusters)
        moved = []
        for index, old in enumerate(clusters):
            members = [cell for cell, own in zip(cells, owner) if own == index]
            if members:
                moved.append((sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members)))
            else:
                moved.append(old)
        _, reach = nearest(cells, moved)
        if max(reach) > limit or moved == clusters:
            break
        clusters = moved
    return clusters


def free_place(point, free, need, reach):
    """The nearest point within reach whose 40 x 40 um window has the free area needed, on a 10 um grid."""
    column, row = int(point[0] // 10), int(point[1] // 10)
    steps = int(reach // 10)
    candidates = []
    for dx in range(-steps, steps + 1):
        for dy in range(-steps, steps + 1):
            if abs(dx) + abs(dy) > steps:
                continue
            area = sum(free[(column + dx + i, row + dy + j)] for i in range(-2, 2) for j in range(-2, 2))
            candidates.append((abs(dx) + abs(dy), -area, dx, dy))
    enough = [item for item in candidates if -item[1] >= need]
    best = min(enough) if enough else min(candidates, key=lambda item: item[1])
    return ((column + best[2]) * 10 + 5.0, (row + best[3]) * 10 + 5.0)


def region(point, corner, rows, rules):
    x, y = point
    bottom_top, top_bottom, top_top = rows
    if distance(point, corner) <= rules["corner_um"]:
        return "inner_corner"
    if y >= top_top:
        if x < rules["west_edge_um"]:
            return "west_edge"
        return "west_arm" if x < corner[0] else "under_notch"
    if bottom_top <= y <= top_bottom:
        return "middle_channel"
    return "band"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM macro's LEF, for its height")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    rules = tomllib.load(open(args.rules, "rb"))
    die, cells, macros, free, flops, leaf_drivers = read_def(args.def_path)
    height = macro_height(args.lef)
    corner = notch_corner(die)
    row_bottoms = sorted({y for _, y in macros})
    if len(row_bottoms) != 2:
        raise SystemExit(f"spare plan: expected two macro rows, found bottoms at {row_bottoms}")
    rows = (row_bottoms[0] + height, row_bottoms[1], row_bottoms[1] + height)

    # The cover leaves room for each cluster to move to the free space nearest to it.
    limit = rules["distance_um"]
    margin = rules["free_search_um"]
    clusters = settle(cells, cover(cells, limit - margin), limit - margin)
    owner, _ = nearest(cells, clusters)
    served = Counter(owner)
    unit_area = rules["unit_area_um2"]
    clusters = [free_place(point, free, 2 * unit_area * (2 if served[index] > rules["second_unit_above"] else 1),
                           margin) for index, point in enumerate(clusters)]
    owner, reach = nearest(cells, clusters)
    served = Counter(owner)
    if max(reach) > limit:
        raise SystemExit(f"spare plan: a logic cell lies {max(reach):.1f} um from every cluster, over {limit} um")

    # Flop parts where a clock leaf is near
    with_flops = [min(distance(point, driver) for driver in leaf_drivers) <= rules["flop_clock_reach_um"]
                  for point in clusters]
    flop_clusters = [point for point, near in zip(clusters, with_flops) if near]
    _, flop_reach = nearest(flops, flop_clusters)
    if max(flop_reach) > rules["flop_distance_um"] - margin:
        raise SystemExit(f"spare plan: a flip-flop lies {max(flop_reach):.1f} um from every cluster with spare "
                         f"flip-flops, over {rules['flop_distance_um'] - margin} um")

    # West to east within bands of 300 um from the south, so that neighbouring ids sit close
    order = sorted(range(len(clusters)), key=lambda index: (int(clusters[index][1] // 300), clusters[index][0]))
    entries = []
    for number, index in enumerate(order):
        point = clusters[index]
        units = 2 if served[index] > rules["second_unit_above"] else 1
        entries.append({
            "id": f"{number:02d}",
            "region": region(point, corner, rows, rules),
            "units": units,
            "flop_units": units if with_flops[index] else 0,
            "x": round(point[0], 2),
            "y": round(point[1], 2),
            "served": served[index],
        })

    with open(args.json, "w") as out:
        json.dump({"distance_um": limit, "largest_distance_um": round(max(reach), 2),
                   "flop_distance_um": rules["flop_distance_um"],
                   "largest_flop_distance_um": round(max(flop_reach), 2), "clusters": entries}, out, indent=1)
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by flow/scripts/spare_plan.py from {args.def_path}. Do not edit.\n")
        out.write("set spare_clusters {\n")
        for entry in entries:
            out.write(f"  {{{entry['id']} {entry['region']} {entry['units']} {entry['flop_units']} {entry['x']} "
                      f"{entry['y']}}}\n")
        out.write("}\n")
        out.write(f"set spare_tie_master {rules['tie_master']}\n")
        out.write("set spare_unit {\n")
        for item in rules["unit"]:
            out.write(f"  {{{item['type']} {item['master']} {item['count']} {1 if item.get('flop') else 0}}}\n")
        out.write("}\n")

    units = Counter()
    flop_units = Counter()
    for entry in entries:
        units[entry["region"]] += entry["units"]
        flop_units[entry["region"]] += entry["flop_units"]
    print(f"spare plan: {len(entries)} clusters, {sum(units.values())} gate parts, {sum(flop_units.values())} flop "
          f"parts, largest distance {max(reach):.1f} um of {limit:.0f} from a logic cell, "
          f"{max(flop_reach):.1f} um of {rules['flop_distance_um']:.0f} from a flip-flop")
    for name in sorted(units):
        print(f"  {name:16s} {sum(1 for entry in entries if entry['region'] == name):3d} clusters "
              f"{units[name]:3d} gate parts {flop_units[name]:3d} flop parts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
