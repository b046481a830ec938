#!/usr/bin/env python3
"""Hold a placed loess_tpg layout and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import sys
import tempfile
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"}
BUFFER_MASTERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)\w*_\d+$")
SCAN_MASTERS = re.compile(r"sky130_fd_sc_hd__(sdf|sedf)\w+$")
SPARE = re.compile(r"spare_\d+_\d+_")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"


class Failure(list):
    def add(self, rule, text):
        self.append((rule, text))


# DEF reading

def statements(section_text):
    """Split a DEF section body into its '- name ... ;' statements."""
    body = re.sub(r"#.*", "", section_text)
    for item in re.split(r";\s*\n", body):
        item = item.strip()
        if item.startswith("-"):
            yield item[1:].split()


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"floorplan check: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not die:
        raise SystemExit("floorplan check: the DEF has no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        name, master = words[0], words[1]
        place = None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[i + 2]) / units, int(words[i + 3]) / units, words[i + 5])
        components[unescape(name)] = (master, place)

    pins = {}
    for words in statements(section(text, "PINS")):
        name = words[0]
        joined = " ".join(words)
        use = re.search(r"\+ USE (\w+)", joined)
        shapes = [(layer, int(a) / units, int(b) / units, int(c) / units, int(d) / units)
                  for layer, a, b, c, d in re.findall(
                      r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", joined)
        origin = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3)) if placed else None
        pins[name] = (use.group(1) if use else "SIGNAL", shapes, origin)

    special = parse_wiring(section(text, "SPECIALNETS"), units)
    nets = {}
    net_wires = []
    for words in statements(section(text, "NETS")):
        name = words[0]
        joined = " ".join(words)
        connections = re.findall(r"\( (\S+) (\S+) \)", joined.split(" + ")[0])
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in connections]
        net_wires.extend(parse_wiring_text(joined, units))
    return dict(points=points, rows=rows, components=components, pins=pins,
                special=special, nets=nets, net_wires=net_wires)


def unescape(name):
    return name.replace("\\", "")


def parse_wiring(section_text, units):
    shapes = []
    for words in statements(section_text):
        shapes.extend(parse_wiring_text(" ".join(words), units))
    return shapes


def parse_wiring_text(text, units):
    """Return (layer, x1, y1, x2, y2) boxes of the routed wires and vias in a net statement."""
    shapes = []
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        width = 0.0
        if len(tokens) > 1 and re.fullmatch(r"\d+", tokens[1]):
            width = int(tokens[1]) / units
        points = []
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            px = last[0] if x == "*" else int(x) / units
            py = last[1] if y == "*" else int(y) / units
            last = (px, py)
            points.append(last)
        half = width / 2
        if len(points) == 1:
            px, py = points[0]
            shapes.append(("via" if re.search(r"\)\s+\S*via", part) else layer, px - half, py - half, px + half, py + half))
            continue
        if "+ SHAPE DRCFILL" in part:
            layer = "via"
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            shapes.append((layer, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
    return shapes


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                macro = None
    return sizes


# Geometry

def outline(points, targets, failures):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    notch_x = width - targets["notch_width_um"]
    notch_y = height - targets["notch_height_um"]
    expected = {(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)}
    if len(points) != 6 or set(points) != expected:
        failures.add("outline", f"die area {points} is not the L with a {targets['notch_width_um']} x "
                                f"{targets['notch_height_um']} um northeast notch")
    if not (math.isclose(width, targets["width_um"]) and math.isclose(height, targets["height_um"])):
        failures.add("outline", f"bounding box {width} x {height} um, expected "
                                f"{targets['width_um']} x {targets['height_um']} um")
    return width, height, (notch_x, notch_y)


def in_notch(box, notch, tolerance=1e-6):
    _, x1, y1, x2, y2 = box if len(box) == 5 else (None, *box)
    return x2 > notch[0] + tolerance and y2 > notch[1] + tolerance


def oriented(rect, origin):
    """Turn a pin or cell rectangle by a DEF orientation about the origin, then move it."""
    x1, y1, x2, y2 = rect
    ox, oy, orient = origin
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(x1, y1), turn(x2, y2)]
    return (min(c[0] for c in corners) + ox, min(c[1] for c in corners) + oy,
            max(c[0] for c in corners) + ox, max(c[1] for c in corners) + oy)


def cell_box(master, place, sizes):
    width, height = sizes[master]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Checks

def check_notch(design, sizes, notch, failures):
    for row_x, row_y in design["rows"]:
        if row_x > notch[0] and row_y >= notch[1]:
            failures.add("notch", f"row at ({row_x}, {row_y}) um lies in the notch")
    for name, (master, place) in design["components"].items():
        if place is None:
            failures.add("placement", f"{name} is not placed")
            continue
        if master not in sizes:
            failures.add("placement", f"{name}: no LEF size for {master}")
            continue
        if in_notch(cell_box(master, place, sizes), notch):
            failures.add("notch", f"{name} ({master}) lies in the notch")
    for name, (use, shapes, origin) in design["pins"].items():
        for layer, *rect in shapes:
            box = oriented(rect, origin) if origin else tuple(rect)
            if in_notch(box, notch):
                failures.add("notch", f"pin {name} shape on {layer} lies in the notch")
    for layer, *rect in design["special"] + design["net_wires"]:
        if in_notch(rect, notch):
            failures.add("notch", f"wire or via on {layer} at {rect} lies in the notch")


FILL_MASTERS = re.compile(r"__(fill|decap)_")


def check_utilization(design, sizes, width, height, notch, targets, failures):
    # Fill and decap cells of a routed layout only occupy the rest of the rows
    area = sum(sizes[master][0] * sizes[master][1]
               for master, place in design["components"].values()
               if master in sizes and not FILL_MASTERS.search(master))
    l_area = width * height - (width - notch[0]) * (height - notch[1])
    percent = 100.0 * area / l_area
    low = targets["target_pct"] - targets["tolerance_pct"]
    high = targets["target_pct"] + targets["tolerance_pct"]
    print(f"utilization on the L: {percent:.2f}% ({area / 1e6:.3f} of {l_area / 1e6:.3f} mm2)")
    if not low <= percent <= high:
        failures.add("utilization", f"{percent:.2f}% lies outside {low}% to {high}%")


def pin_edge(box, width, height, notch):
    x1, y1, x2, y2 = box
    near = 0.5
    if x1 <= near:
        return "west"
    if y1 <= near:
        return "south"
    if x2 >= width - near:
        return "east"
    if y2 >= height - near:
        return "north"
    if abs(x2 - notch[0]) <= near and y1 >= notch[1] - near:
        return "notch_west"
    if abs(y2 - notch[1]) <= near and x1 >= notch[0] - near:
        return "notch_north"
    return "inside"


def check_pins(design, width, height, notch, rules, failures):
    for name, (use, shapes, origin) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        wanted = None
        for rule in rules:
            patterns = rule["pattern"] if isinstance(rule["pattern"], list) else [rule["pattern"]]
            if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns):
                wanted = rule["edge"]
                break
        if wanted is None:
            failures.add("pins", f"pin {name} has no edge in the targets")
            continue
        if not shapes or origin is None:
            failures.add("pins", f"pin {name} is not placed")
            continue
        edge = pin_edge(oriented(shapes[0][1:], origin), width, height, notch)
        if edge != wanted:
            failures.add("pins", f"pin {name} is on the {edge} edge, expected {wanted}")


def check_macros(design, targets, failures):
    settings = targets["macros"]
    macros = {name: place for name, (master, place) in design["components"].items() if master == settings["master"]}
    if len(macros) != settings["count"]:
        failures.add("macros", f"{len(macros)} macros of {settings['master']}, expected {settings['count']}")
    columns = sorted({round(place[0], 3) for place in macros.values() if place})
    rows = sorted({round(place[1], 3) for place in macros.values() if place})
    core_west = min(x for x, _ in design["rows"])
    if columns and not math.isclose(columns[0], core_west + settings["west_strip_um"], abs_tol=0.01):
        failures.add("macros", f"column 1 at x = {columns[0]} um is not {settings['west_strip_um']} um east of the "
                               f"core's west edge {core_west} um")
    gaps = settings["gap_um"]
    if len(columns) != len(gaps) + 1:
        failures.add("macros", f"{len(columns)} columns, expected {len(gaps) + 1}")
    for index, (left, right) in enumerate(zip(columns, columns[1:])):
        gap = right - left - 683.1
        if index >= len(gaps) or abs(gap - gaps[index]) > 0.5:
            failures.add("macros", f"gap of {gap:.2f} um between columns at {left} and {right} um")
    for entry in targets["macro"]:
        place = macros.get(entry["name"])
        if place is None:
            failures.add("macros", f"{entry['name']} is missing")
            continue
        x, y, orient = place
        if orient != entry["orient"]:
            failures.add("macros", f"{entry['name']} has orientation {orient}, expected {entry['orient']}")
        column = columns.index(round(x, 3)) + 1
        row = "bottom" if round(y, 3) == rows[0] else "top"
        if (column, row) != (entry["column"], entry["row"]):
            failures.add("macros", f"{entry['name']} is in column {column}, {row} row; expected column "
                                   f"{entry['column']}, {entry['row']} row")
        for value in (x, y):
            if abs(round(value / 0.005) * 0.005 - value) > 1e-6:
                failures.add("macros", f"{entry['name']} at ({x}, {y}) um is off the manufacturing grid")
        if abs(round((x - core_west) / 0.46) * 0.46 - (x - core_west)) > 1e-6:
            failures.add("macros", f"{entry['name']} at x = {x} um is off the site grid")
    if len(rows) != 2:
        failures.add("macros", f"macros stand in {len(rows)} rows, expected 2")


def check_chains(design, targets, failures, balance=None):
    components = design["components"]
    lengths = {}
    pin_net = {}
    net_driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN" or pin in OUTPUT_PINS:
                if inst != "PIN" or not pin.startswith("scan_out"):
                    net_driver.setdefault(net, (inst, pin))

    def sinks(net, seen):
        """Scan flops whose SCD the net reaches, directly or through buffers, and output ports on the way."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = components.get(inst, ("", None))[0]
            if pin == "SCD" and SCAN_MASTERS.match(master):
                found.append((inst, pin))
            elif pin == "A" and BUFFER_MASTERS.match(master) and inst not in seen:
                seen.add(inst)
                found.extend(sinks(pin_net.get((inst, "X")) or pin_net.get((inst, "Y")), seen))
        return found

    def domain(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            driver = net_driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst.startswith("u_root_"):
                return inst.split(".")[0]
            if inst == "PIN":
                return pin
            master = components.get(inst, ("", None))[0]
            if not BUFFER_MASTERS.match(master):
                return inst
            net = pin_net.get((inst, "A"))
        return None

    first_stage = re.compile(targets["first_stage"])
    chained = set()
    per_domain = {}
    for index in range(targets["chains"]):
        port = f"scan_in[{index}]"
        net = pin_net.get(("PIN", port))
        if net is None:
            failures.add("chains", f"{port} drives nothing")
            continue
        flops = []
        current = sinks(net, set())
        ended = False
        while current:
            if len(current) != 1:
                failures.add("chains", f"chain {index} forks after {len(flops)} flops: {current[:3]}")
                break
            inst, pin = current[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    failures.add("chains", f"chain {index} ends on {pin}")
                ended = True
                break
            if inst in chained:
                failures.add("chains", f"chain {index} reaches {inst} twice")
                break
            chained.add(inst)
            flops.append(inst)
            current = sinks(pin_net.get((inst, "Q")), set())
        if not ended:
            failures.add("chains", f"chain {index} does not reach scan_out[{index}]")
        domains = {domain(flop) for flop in flops}
        print(f"chain {index}: {len(flops)} flops, clock {', '.join(sorted(str(d) for d in domains))}")
        if len(domains) != 1:
            failures.add("chains", f"chain {index} spans clocks {sorted(str(d) for d in domains)}")
        elif flops:
            per_domain[next(iter(domains))] = per_domain.get(next(iter(domains)), 0) + 1
            lengths[(next(iter(domains)), index)] = len(flops)
        if flops and first_stage.search(flops[-1]):
            failures.add("chains", f"chain {index} ends on a synchronizer's first stage {flops[-1]}")
    if per_domain != targets["domains"]:
        failures.add("chains", f"chains per clock root {per_domain}, expected {targets['domains']}")
    if balance is not None:
        for root in sorted({d for d, _ in lengths}):
            counts = [count for (d, _), count in lengths.items() if d == root]
            if max(counts) - min(counts) > balance:
                failures.add("chains", f"the chain lengths on {root} differ by {max(counts) - min(counts)}, "
                                       f"more than {balance}: {sorted(counts)}")

    # A spare flip-flop, whose clock pin is held by a tie cell, holds no state of the function and is in no chain.
    unchained = []
    spares = 0
    for name, (master, _) in components.items():
        if not SCAN_MASTERS.match(master) or name in chained:
            continue
        clock_driver = net_driver.get(pin_net.get((name, "CLK")), ("", ""))[0]
        if SPARE.match(name) and components.get(clock_driver, ("", None))[0] == TIE_MASTER:
            spares += 1
        else:
            unchained.append(name)
    print(f"scan flops in chains: {len(chained)}, outside them: {len(unchained)}, spare flops: {spares}")
    if unchained:
        failures.add("chains", f"{len(unchained)} scan flops are in no chain, e.g. {unchained[:3]}")


def check_routing(design, config_text, targets, failures):
    setting = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config_text, re.M)
    if not setting or setting.group(1) != targets["max_routing_layer"]:
        failures.add("routing", f"MAX_ROUTING_LAYER is {setting.group(1) if setting else 'unset'}, "
                                f"expected {targets['max_routing_layer']}")
    for layer, *_ in design["special"]:
        if layer.startswith("met") and layer not in targets["supply_layers"]:
            failures.add("routing", f"supply wire on {layer}")
    for layer, *_ in design["net_wires"]:
        if layer.startswith("met") and layer not in targets["signal_layers"]:
            failures.add("routing", f"signal wire on {layer}")
    for name, (use, shapes, _) in design["pins"].items():
        allowed = targets["supply_layers"] if use in ("POWER", "GROUND") else targets["signal_layers"]
        for layer, *_ in shapes:
            if layer not in allowed:
                failures.add("routing", f"pin {name} on {layer}")


def run_checks(def_path, config_path, targets, lefs, balance=None):
    failures = Failure()
    design = read_def(def_path)
    sizes = read_lef_sizes(lefs)
    width, height, notch = outline(design["points"], targets["outline"], failures)
    check_notch(design, sizes, notch, failures)
    check_utilization(design, sizes, width, height, notch, targets["utilization"], failures)
    check_pins(design, width, height, notch, targets["pins"], failures)
    check_macros(design, targets, failures)
    check_chains(design, targets["scan"], failures, balance)
    check_routing(design, Path(config_path).read_text(), targets["routing"], failures)
    return failures


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return [f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
            f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]


def self_test(case_dir, def_path, config_path, targets, lefs):
    """Every mutation of a passing layout must fail the rule that it names."""
    cases = tomllib.loads((Path(case_dir) / "mutations.toml").read_text())["mutation"]
    good = run_checks(def_path, config_path, targets, lefs)
    if good:
        print("self-test: the unmutated layout fails, so the mutations prove nothing")
        return 1
    def_text = Path(def_path).read_text()
    config_text = Path(config_path).read_text()
    missed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for case in cases:
            source = def_text if case["file"] == "def" else config_text
            changed, count = re.subn(case["find"], case["replace"], source, count=1, flags=re.M)
            if count != 1:
                print(f"self-test {case['name']}: the pattern matches nothing")
                missed += 1
                continue
            bad_def = Path(scratch) / "bad.def"
            bad_config = Path(scratch) / "bad.mk"
            bad_def.write_text(changed if case["file"] == "def" else def_text)
            bad_config.write_text(changed if case["file"] == "config" else config_text)
            failures = run_checks(bad_def, bad_config, targets, lefs)
            rules = {rule for rule, _ in failures}
            hits = [text for rule, text in failures if rule == case["expect"] and case.get("where", "") in text]
            if hits:
                print(f"self-test {case['name']}: fails as expected ({case['expect']}), {hits[0]}")
            else:
                print(f"self-test {case['name']}: NOT caught, rules failed: {sorted(rules)}")
                for rule, text in failures:
                    print(f"    FAIL {rule}: {text}")
                missed += 1
    print(f"self-test: {len(cases) - missed} of {len(cases)} mutations caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--targets", default=HERE / "floorplan_targets.toml")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--self-test", metavar="CASES")
    parser.add_argument("--chain-balance", type=int, metavar="N",
                        help="the chains of one clock root may differ in length by N flops at most")
    args = parser.parse_args()
    targets = tomllib.loads(Path(args.targets).read_text())
    lefs = args.lef or default_lefs()
    for lef in lefs:
        if not Path(lef).is_file():
            raise SystemExit(f"floorplan check: LEF {lef} is missing")
    if args.self_test:
        return self_test(args.self_test, args.def_path, args.config, targets, lefs)
    failures = run_checks(args.def_path, args.config, targets, lefs, args.chain_balance)
    for rule, text in failures:
        print(f"FAIL {rule}: {text}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
