#!/usr/bin/env python3
"""Check the hand-off views of the routed loess_tpg against its DEF, each read back by an open tool."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "handoff_views.tcl"
TOP = "loess_tpg"
# Absolute paths, the environment and calls out of the timer
MACHINE = re.compile(r"(^|[\s{\"\[])/[A-Za-z]|\benv\(|\$::env|\[\s*(exec|open|file|glob)\b")
MESSAGE = re.compile(r"\[(WARNING|ERROR|CRITICAL)\b|^(Error|Warning)\b")
OUTPUT_FIGURES = ("clk_core", "trig_valid")
SCAN_CLOCK = "clk_scan"
# An opening in an obstruction may reach this far (um) from the pin it serves
OPENING_MARGIN = 12.0


# Inputs

class Inputs:
    def __init__(self, args):
        self.dir = Path(args.dir)
        self.def_path = Path(args.def_path)
        self.corners = args.corners.split()
        self.modes = args.modes.split()
        self.untimed = args.untimed.split()
        self.sram_lib = Path(args.sram_lib)
        self.sources = Path(args.sources)
        self.tech_lef = Path(args.tech_lef)
        self.lib_dir = Path(args.lib_dir)
        self.openroad = args.openroad
        self.sta = args.sta
        self.jobs = args.jobs
        self.timeout = args.timeout
        if not self.corners or not self.modes:
            raise SystemExit("hand-off check: give at least one corner and one mode")

    def views(self, folder=None):
        """Every view by its key: gds, lef, netlist, pg_netlist, liberty:CORNER, shift_liberty:CORNER, spef:CORNER,
        sdc:MODE."""
        folder = Path(folder or self.dir)
        found = {"gds": folder / f"{TOP}.gds", "lef": folder / f"{TOP}.lef",
                 "netlist": folder / f"{TOP}.v", "pg_netlist": folder / f"{TOP}.pg.v"}
        for corner in self.corners:
            found[f"liberty:{corner}"] = folder / f"{TOP}_{corner}.lib"
            found[f"shift_liberty:{corner}"] = folder / f"{TOP}_shift_{corner}.lib"
            found[f"spef:{corner}"] = folder / f"{TOP}_{corner}.spef"
        for mode in self.modes:
            found[f"sdc:{mode}"] = folder / f"{TOP}_{mode}.sdc"
        return found


ORIENTATIONS = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
                "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x),
                "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x)}


def pin_boxes(entry, dbu):
    """[(layer, x1, y1, x2, y2)] in um of each port of one DEF pin entry."""
    boxes = []
    for port in entry.split("+ PORT")[1:] or [entry]:
        placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if placed is None:
            continue
        ox, oy, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, *corners in re.findall(r"\+ LAYER (\w+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          port):
            x1, y1, x2, y2 = map(int, corners)
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            boxes.append((layer, (ox + min(ax, bx)) / dbu, (oy + min(ay, by)) / dbu,
                          (ox + max(ax, bx)) / dbu, (oy + max(ay, by)) / dbu))
    return boxes


def read_def(path):
    """Die outline, signal pins {name: (direction, layers, shapes)} and supply pins {name: use} of the DEF."""
    die, signals, supplies = None, {}, {}
    with open(path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("PINS"):
                break
        text = []
        for line in file:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if die is None:
        raise SystemExit(f"hand-off check: {path} has no DIEAREA")
    for entry in "".join(text).split(";"):
        match = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        layers = sorted(set(re.findall(r"\+ LAYER (\w+)", entry)))
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1)
        else:
            signals[name] = ((direction.group(1) if direction else "-"), layers, sorted(pin_boxes(entry, dbu)))
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return [(x / dbu, y / dbu) for x, y in die], signals, supplies


def bands(polygon):
    """Disjoint rectangles covering a rectilinear polygon, one band between neighbouring y values."""
    ys = sorted({y for _, y in polygon})
    found = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(ax for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1])
                           if ax == bx and (ay < middle) != (by < middle))
        found += [(left, low, right, high) for left, right in zip(crossings[0::2], crossings[1::2])]
    return found


def common_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def placement(box, outline):
    """Area of box in the notch (inside the bounding box, outside the outline) and beyond the bounding box."""
    bounds = (min(b[0] for b in outline), min(b[1] for b in outline),
              max(b[2] for b in outline), max(b[3] for b in outline))
    inside_bounds = common_area(box, bounds)
    inside_outline = sum(common_area(box, band) for band in outline)
    return inside_bounds - inside_outline, common_area(box, box) - inside_bounds


# Sessions

def run_session(inputs, part, view, work, name, extra=None, plain=False):
    """One openroad or sta session; returns its exit status, log and result. A plain session gets no
    environment beyond the search path and its own settings."""
    work.mkdir(parents=True, exist_ok=True)
    log, result = work / f"{name}.log", work / f"{name}.tsv"
    result.unlink(missing_ok=True)
    env = {"PATH": os.environ.get("PATH", "")} if plain else dict(os.environ)
    env.update({
        "HANDOFF_CHECK_PART": part,
        "HANDOFF_CHECK_VIEW": str(Path(view).resolve()),
        "HANDOFF_CHECK_RESULT": str(result),
        "HANDOFF_CHECK_TOP": TOP,
        "HANDOFF_CHECK_TECH_LEF": str(inputs.tech_lef),
        "HANDOFF_CHECK_LIB_DIR": str(inputs.lib_dir),
        "HANDOFF_CHECK_SRAM_LIB": str(inputs.sram_lib.resolve()),
    })
    env.update(extra or {})
    tool = inputs.openroad if part == "lef" else inputs.sta
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=inputs.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            status = f"cannot start {tool}: {error}"
    rows, complete = [], False
    if result.is_file():
        for line in result.read_text().splitlines():
            row = line.split("\t")
            if row[0] == "end":
                complete = True
            else:
                rows.append(row)
    problems = []
    if status != 0:
        problems.append(f"{Path(tool).name} ended with {status}, see {log}")
    elif not complete:
        problems.append(f"the session wrote no complete result, see {log}")
    messages = [line.strip() for line in log.read_text(errors="replace").splitlines() if MESSAGE.search(line)]
    if messages:
        problems.append(f"{len(messages)} warnings or errors, first: {messages[0]}")
    return rows, problems


# Judgement

def check_files(inputs, views, design, work):
    failures = []
    for key, path in views.items():
        if not path.is_file():
            failures.append(("files", f"{key}: {path} is missing"))
        elif path.stat().st_size == 0:
            failures.append(("files", f"{key}: {path} is empty"))
    return failures, []


def nanometres(box):
    return kdb.Box(*(round(value * 1000) for value in box))


def header(path, failures, kind):
    """The view's first line must say that it is generated and by which script."""
    with open(path, errors="replace") as file:
        first = file.readline()
    if not re.search(r"Generated by \S+/\S+", first):
        failures.append((kind, f"header: the first line of {Path(path).name} names no generator: {first.strip()!r}"))


def read_sources(path):
    """{net: [(layer, x, y)]} of the IR-drop feed points."""
    power = tomllib.loads(Path(path).read_text()).get("power", {})
    return {net: [tuple(point) for point in points] for net, points in power.get("sources", {}).items()}


def check_lef(inputs, views, design, work):
    die, signals, supplies = design
    path = views["lef"]
    rows, problems = run_session(inputs, "lef", path, work, "lef")
    failures = [("lef", f"openroad: {problem}") for problem in problems]
    header(path, failures, "lef")
    masters = [row for row in rows if row[0] == "master"]
    if not masters:
        return failures + [("lef", f"no macro {TOP} read")], []
    _, _, kind, width, height = masters[0]
    xs, ys = [x for x, _ in die], [y for _, y in die]
    if kind != "BLOCK":
        failures.append(("lef", f"{TOP} is of class {kind}, not BLOCK"))
    if abs(float(width) - (max(xs) - min(xs))) > 1e-3 or abs(float(height) - (max(ys) - min(ys))) > 1e-3:
        failures.append(("lef", f"SIZE {width} by {height} differs from the die's bounding box"))

    # Pins
    pins = {row[1]: row[2:] for row in rows if row[0] == "pin"}
    shapes = {}
    for row in rows:
        if row[0] == "shape":
            shapes.setdefault(row[1], []).append((row[2], *(float(value) for value in row[3:7])))
    read = {name: values for name, values in pins.items() if values[0] not in ("POWER", "GROUND")}
    missing, extra = sorted(set(signals) - set(read)), sorted(set(read) - set(signals))
    if missing:
        failures.append(("lef", f"pins: {len(missing)} signal pins of the DEF missing, first {missing[0]}"))
    if extra:
        failures.append(("lef", f"pins: {len(extra)} signal pins not in the DEF, first {extra[0]}"))
    outline = kdb.Region(kdb.Polygon([kdb.Point(round(x * 1000), round(y * 1000)) for x, y in die]))
    edges = outline.edges()
    sides = {}
    for name in sorted(set(read) & set(signals)):
        _, direction, layers = read[name]
        if direction != signals[name][0]:
            failures.append(("lef", f"pins: {name} is {direction}, the DEF says {signals[name][0]}"))
        if layers.split(",") != signals[name][1]:
            failures.append(("lef", f"pins: {name} is on {layers}, the DEF on {','.join(signals[name][1])}"))
            continue
        placed = sorted(shapes.get(name, []))
        if len(placed) != len(signals[name][2]) or any(
                first[0] != second[0] or max(abs(a - b) for a, b in zip(first[1:], second[1:])) > 1e-3
                for first, second in zip(placed, signals[name][2])):
            failures.append(("lef", f"pins: {name} is at {placed}, the DEF places it at {signals[name][2]}"))
            continue
        touching = edges.interacting(kdb.Region([nanometres(box[1:]) for box in placed]))
        if touching.is_empty():
            failures.append(("lef", f"pins: {name} does not reach the die's edge"))
        for edge in touching.each():
            side = (f"x = {edge.p1.x / 1000:g}" if edge.p1.x == edge.p2.x else f"y = {edge.p1.y / 1000:g}")
            sides[side] = sides.get(side, 0) + 1

    # Supply pins at the feed points
    feeds = read_sources(inputs.sources)
    supply_shapes = {}
    for name, use in supplies.items():
        if name not in pins or pins[name][0] != use:
            failures.append(("lef", f"supplies: {name} ({use}) missing or not of USE {use}"))
            continue
        layers = sorted({shape[0] for shape in shapes.get(name, [])})
        if layers != ["met5"]:
            failures.append(("lef", f"supplies: {name} is on {','.join(layers)}, not on met5 alone"))
        supply_shapes[name] = [shape for shape in shapes.get(name, []) if shape[0] == "met5"]
    for name, points in feeds.items():
        boxes = supply_shapes.get(name, [])
        outside = [point for point in points if not any(
            point[0] == "met5" and box[1] <= point[1] <= box[3] and box[2] <= point[2] <= box[4] for box in boxes)]
        unfed = [box for box in boxes if not any(
            box[1] <= point[1] <= box[3] and box[2] <= point[2] <= box[4] for point in points)]
        if outside:
            failures.append(("lef", f"supplies: {len(outside)} feed points of {name} lie on no {name} pin, "
                                    f"first {outside[0]}"))
        if unfed:
            failures.append(("lef", f"supplies: {len(unfed)} {name} pin shapes hold no feed point, first {unfed[0]}"))
    if not feeds:
        failures.append(("lef", f"supplies: {inputs.sources} names no feed points"))

    # Obstructions
    obstructions = [(row[1], *map(float, row[2:6])) for row in rows if row[0] == "obstruction"]
    if not obstructions:
        failures.append(("lef", "no obstructions"))
    band_boxes = bands(die)
    in_notch, beyond = [], []
    for layer, *box in obstructions:
        notch_area, outer_area = placement(box, band_boxes)
        if notch_area > 1e-6:
            in_notch.append(f"{layer} {box} ({notch_area:.0f} um2)")
        if outer_area > 1e-6:
            beyond.append(f"{layer} {box}")
    if in_notch:
        failures.append(("lef", f"notch: {len(in_notch)} obstructions reach into the notch, first {in_notch[0]}"))
    if beyond:
        failures.append(("lef", f"{len(beyond)} obstructions beyond the die, first {beyond[0]}"))

    # Every routing layer up to met5 is blocked over the L but for openings at its own pins, and no
    # obstruction touches a pin.
    openings = []
    for layer in ("met1", "met2", "met3", "met4", "met5"):
        blocked = kdb.Region([nanometres(box) for name, *box in obstructions if name == layer])
        pin_region = kdb.Region([nanometres(shape[1:]) for name in pins for shape in shapes.get(name, [])
                                 if shape[0] == layer])
        covered = (blocked & pin_region)
        if not covered.is_empty():
            failures.append(("lef", f"obstruction: {layer} obstructions cover pins, first at "
                                    f"{next(covered.each()).bbox().to_dtype(0.001)}"))
        open_area = outline - blocked
        stray = open_area - open_area.interacting(pin_region)
        far = open_area - pin_region.sized(OPENING_MARGIN * 1000)
        if not stray.is_empty() or not far.is_empty():
            where = next((stray + far).each()).bbox().to_dtype(0.001)
            failures.append(("lef", f"obstruction: {layer} leaves {(stray + far).area() / 1e6:.1f} um2 of the L open "
                                    f"away from its pins, first at {where}"))
        openings.append(f"{layer} {open_area.count()}")
    layers = sorted({layer for layer, *_ in obstructions})
    notes = [f"LEF: {len(read)} signal pins (DEF {len(signals)}) at their DEF shapes, on the edges "
             f"{', '.join(f'{side} ({count})' for side, count in sorted(sides.items()))}",
             f"LEF: supplies {', '.join(f'{name} {len(boxes)} met5 pins' for name, boxes in sorted(supply_shapes.items()))}"
             f" over {sum(len(points) for points in feeds.values())} feed points; SIZE {float(width):g} x "
             f"{float(height):g} um, {len(obstructions)} obstructions on {','.join(layers)}, {len(in_notch)} of "
             f"them in the notch, openings at pins {', '.join(openings)}"]

    # Second reader
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return failures + [("lef", f"KLayout cannot read it: {error}")], notes
    cells = [cell.name for cell in layout.top_cells()]
    labels = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".LABEL"):
            for cell in layout.top_cells():
                labels |= {shape.text.string for shape in cell.shapes(index).each() if shape.is_text()}
    if cells != [TOP]:
        failures.append(("lef", f"KLayout reads the cells {cells}"))
    elif set(signals) - labels:
        failures.append(("lef", f"pins: KLayout finds no label for {len(set(signals) - labels)} signal pins"))
    notes.append(f"LEF in KLayout: cell {', '.join(cells)}, {len(labels)} pin labels")
    return failures, notes


def check_gds(inputs, views, design, work):
    die = design[0]
    layout = kdb.Layout()
    try:
        layout.read(str(views["gds"]))
    except RuntimeError as error:
        return [("gds", f"KLayout cannot read it: {error}")], []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        return [("gds", f"top cells {tops}, not {TOP}")], []
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        return [("gds", f"{len(empty)} cells hold no shapes (not merged), first {empty[0]}")], []
    box = layout.top_cells()[0].dbbox()
    xs, ys = [x for x, _ in die], [y for _, y in die]
    if (abs(box.left - min(xs)) > 1e-3 or abs(box.bottom - min(ys)) > 1e-3
            or abs(box.right - max(xs)) > 1e-3 or abs(box.top - max(ys)) > 1e-3):
        return [("gds", f"bounding box {box} differs from the die's")], []
    return [], [f"GDS: top cell {TOP}, {box.width():g} x {box.height():g} um, {len(layout.layer_indexes())} layers, "
                f"{layout.cells()} cells, none empty"]


def instances(path):
    """{master: count} of a flat netlist written by the router."""
    counted = {}
    for match in re.finditer(r"^ (sky130_\w+) ", Path(path).read_text(), re.M):
        counted[match.group(1)] = counted.get(match.group(1), 0) + 1
    return counted


def check_netlist(inputs, views, design, work):
    failures = []
    flow = instances(inputs.flow_netlist)
    plain, powered = instances(views["netlist"]), instances(views["pg_netlist"])
    added = {master: plain.get(master, 0) - flow.get(master, 0) for master in set(plain) | set(flow)}
    added = {master: count for master, count in added.items() if count}
    if set(added) - {"sky130_fd_sc_hd__diode_2"} or any(count < 0 for count in added.values()):
        failures.append(("netlist", f"the cells differ from the flow's routed netlist by more than antenna "
                                    f"diodes: {dict(sorted(added.items())[:4])}"))
    if powered != plain:
        failures.append(("netlist", "the power-aware netlist holds other cells than the plain one"))
    text = Path(views["pg_netlist"]).read_text()
    header = text[:text.find("\n sky130_")]
    if not re.search(r"\binout\s+VDD\b", header) or not re.search(r"\binout\s+VSS\b", header):
        failures.append(("netlist", "the power-aware netlist has no VDD and VSS ports"))
    total = sum(plain.values())
    return failures, [f"netlist: {total} cells, the flow's routed netlist plus "
                      f"{added.get('sky130_fd_sc_hd__diode_2', 0)} antenna diodes; power-aware copy alike"]


def corner_conditions(corner):
    """Temperature and voltage from a name such as ff_n40C_1v95."""
    match = re.fullmatch(r"[a-z]+_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not match:
        raise SystemExit(f"hand-off check: cannot read the conditions of corner {corner}")
    temperature = float(match.group(2)) * (-1 if match.group(1) else 1)
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


def group_spans(text, head):
    """(start, end) of each group whose header matches head, from the header to its closing brace."""
    spans = []
    for match in re.finditer(head, text):
        depth = 0
        for at in range(text.index("{", match.start()), len(text)):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
                if depth == 0:
                    spans.append((match.start(), at + 1))
                    break
        else:
            raise ValueError(f"unbalanced braces after {match.group(0)!r}")
    return spans


def groups(text, head):
    return [text[start:end] for start, end in group_spans(text, head)]


def first_value(body, table):
    values = re.search(rf"{table}\s*\(\w+\)\s*\{{\s*values\s*\(\s*\"([-\d.eE]+)", body)
    return float(values.group(1)) if values else None


def output_figures(text, clock=OUTPUT_FIGURES[0], output=OUTPUT_FIGURES[1]):
    """Clock-to-output of clock to output at the smallest clock slew and load, early and late."""
    found = {}
    for pin in groups(text, rf'pin\("?{re.escape(output)}"?\)\s*\{{'):
        for arc in groups(pin, r"timing\s*\(\)\s*\{"):
            if f'related_pin : "{clock}"' not in arc or "rising_edge" not in arc:
                continue
            side = "early" if "sdf_cond" in arc else "late"
            for edge in ("rise", "fall"):
                found[f"{side}_{edge}"] = first_value(arc, f"cell_{edge}")
    period = None
    for pin in groups(text, rf'pin\("?{re.escape(clock)}"?\)\s*\{{'):
        for arc in groups(pin, r"timing\s*\(\)\s*\{"):
            if "minimum_period" in arc:
                period = float(re.search(r'values\s*\(\s*"([-\d.eE]+)', arc).group(1))
    return found, period


def constraint_figures(text, pin, clock):
    """Setup and hold of pin to clock at the smallest slews, the larger of rise and fall."""
    found = {}
    for group in groups(text, rf'pin\("?{re.escape(pin)}"?\)\s*\{{'):
        for arc in groups(group, r"timing\s*\(\)\s*\{"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if f'related_pin : "{clock}"' not in arc or not kind:
                continue
            values = [first_value(arc, table) for table in ("rise_constraint", "fall_constraint")]
            values = [value for value in values if value is not None]
            if values:
                found[kind.group(1)] = max(values)
    return found


def read_liberty_view(inputs, path, work, corner, library, kind, failures):
    """Common part of a timing view: library, cell, corner and ports; returns the session's rows and text."""
    signals_read, problems = run_session(inputs, "liberty", path, work, f"{kind}_{corner}")
    failures += [(kind, f"{corner}: sta: {problem}") for problem in problems]
    header(path, failures, kind)
    text = Path(path).read_text()
    if "on-chip derate" not in text[:text.find("library")]:
        failures.append((kind, f"{corner}: header: the notes do not say where the on-chip derate stands"))
    libraries = [row[1] for row in signals_read if row[0] == "library"]
    cells = [row[1] for row in signals_read if row[0] == "cell"]
    if libraries != [library] or cells != [TOP]:
        failures.append((kind, f"{corner}: libraries {libraries} with cells {cells}, not {library} with {TOP}"))
        return None, text

    # Corner
    temperature, voltage = corner_conditions(corner)
    stated = {key: re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M) for key in ("nom_temperature",
                                                                                      "nom_voltage")}
    if not all(stated.values()) or abs(float(stated["nom_temperature"].group(1)) - temperature) > 1e-6 \
            or abs(float(stated["nom_voltage"].group(1)) - voltage) > 1e-6:
        failures.append((kind, f"{corner}: corner: the view states "
                               f"{ {key: value and value.group(1) for key, value in stated.items()} }"))
    return signals_read, text


def check_ports(kind, corner, ports, signals, failures):
    missing, extra = sorted(set(signals) - set(ports)), sorted(set(ports) - set(signals))
    if missing:
        failures.append((kind, f"{corner}: ports: {len(missing)} ports of the DEF missing, first {missing[0]}"))
    if extra:
        failures.append((kind, f"{corner}: ports: {len(extra)} pins not in the DEF, first {extra[0]}"))
    for name in sorted(set(ports) & set(signals)):
        if ports[name] != signals[name][0].lower():
            failures.append((kind, f"{corner}: ports: {name} is {ports[name]}, the DEF says {signals[name][0]}"))


def check_liberty(inputs, views, design, work, corner):
    signals = design[1]
    path = views[f"liberty:{corner}"]
    failures = []
    rows, text = read_liberty_view(inputs, path, work, corner, f"{TOP}_{corner}", "liberty", failures)
    if rows is None:
        return failures, []
    ports = {row[1]: row[2] for row in rows if row[0] == "port"}
    check_ports("liberty", corner, ports, signals, failures)

    # Arcs
    arcs = [row[1:] for row in rows if row[0] == "arc"]
    timed = {name for source, target, _ in arcs for name in (source, target)}
    untimed = sorted(name for name in ports if name not in timed
                     and not any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name)
                                 for pattern in inputs.untimed))
    if untimed:
        failures.append(("liberty", f"{corner}: arcs: {len(untimed)} ports without arcs, first {untimed[0]}"))
    figures, period = output_figures(text)
    clock, output = OUTPUT_FIGURES
    if len([value for value in figures.values() if value is not None]) != 4:
        failures.append(("liberty", f"{corner}: arcs: no early and late {clock} to {output} arcs"))
    roles = {}
    for _, _, role in arcs:
        roles[role] = roles.get(role, 0) + 1
    notes = [f"Liberty {corner}: {len(ports)} pins, {len(timed & set(ports))} with arcs, "
             f"arc sets {', '.join(f'{role} {count}' for role, count in sorted(roles.items()))}"]
    if len(figures) == 4 and None not in figures.values():
        notes.append(f"Liberty {corner}: {clock} to {output} late rise {figures['late_rise']:.3f} fall "
                     f"{figures['late_fall']:.3f} ns, early rise {figures['early_rise']:.3f} fall "
                     f"{figures['early_fall']:.3f} ns; {clock} minimum period {period} ns")
    return failures, notes


def check_shift_liberty(inputs, views, design, work, corner):
    """The shift view must time every scan input (setup and hold) and scan output on the scan clock."""
    signals = design[1]
    path = views[f"shift_liberty:{corner}"]
    failures = []
    rows, text = read_liberty_view(inputs, path, work, corner, f"{TOP}_shift_{corner}", "shift_liberty", failures)
    if rows is None:
        return failures, []
    ports = {row[1]: row[2] for row in rows if row[0] == "port"}
    check_ports("shift_liberty", corner, ports, signals, failures)
    if not re.search(r"scan_mode and scan_en at 1", text[:text.find("library")]):
        failures.append(("shift_liberty", f"{corner}: header: the notes do not state the scan_mode and scan_en "
                                          f"condition"))

    arcs = {(source, target, role) for source, target, role in (row[1:] for row in rows if row[0] == "arc")}
    inputs_scan = sorted(name for name in signals if re.fullmatch(r"scan_in\[\d+\]", name))
    outputs_scan = sorted(name for name in signals if re.fullmatch(r"scan_out\[\d+\]", name))
    if not inputs_scan or not outputs_scan:
        failures.append(("shift_liberty", f"{corner}: the DEF has no scan_in or scan_out ports"))
    setups, holds, delays = [], [], []
    for name in inputs_scan:
        for role in ("setup", "hold"):
            if (SCAN_CLOCK, name, role) not in arcs:
                failures.append(("shift_liberty", f"{corner}: arcs: {name} has no {role} arc to {SCAN_CLOCK}"))
        found = constraint_figures(text, name, SCAN_CLOCK)
        setups += [found["setup_rising"]] if "setup_rising" in found else []
        holds += [found["hold_rising"]] if "hold_rising" in found else []
    for name in outputs_scan:
        if (SCAN_CLOCK, name, "Reg Clk to Q") not in arcs:
            failures.append(("shift_liberty", f"{corner}: arcs: {name} has no clock-to-output arc from {SCAN_CLOCK}"))
        figures, _ = output_figures(text, SCAN_CLOCK, name)
        delays += [value for value in figures.values() if value is not None]
    notes = []
    if setups and holds and delays:
        notes.append(f"Liberty shift {corner}: scan_in setup to {SCAN_CLOCK} up to {max(setups):.3f} ns, hold up to "
                     f"{max(holds):.3f} ns; {SCAN_CLOCK} to scan_out {min(delays):.3f} to {max(delays):.3f} ns; "
                     f"{len(arcs)} arc sets")
    return failures, notes


def check_spef(inputs, views, design, work, corner):
    path = views[f"spef:{corner}"]
    rows, problems = run_session(inputs, "spef", path, work, f"spef_{corner}",
                                 {"HANDOFF_CHECK_NETLIST": str(views["netlist"].resolve()),
                                  "HANDOFF_CHECK_CORNER": corner})
    failures = [("spef", f"{corner}: sta: {problem}") for problem in problems]
    loaded = [row[1] for row in rows if row[0] == "unannotated" and int(row[2]) > 0]
    if loaded:
        failures.append(("spef", f"{corner}: {len(loaded)} nets with loads have no parasitics, first {loaded[0]}"))
    drivers = [row[1] for row in rows if row[0] == "drivers"]
    nets = len(re.findall(rb"^\*D_NET ", Path(path).read_bytes(), re.M))
    return failures, [f"SPEF {corner}: {nets} nets, {drivers[0] if drivers else '?'} unannotated drivers, "
                      f"{len(loaded)} of them with loads"]


def check_sdc(inputs, views, design, work, mode):
    path = views[f"sdc:{mode}"]
    corner = inputs.corners[0]
    failures = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.match(r"\s*(source|read_sdc|include)\s", code) or "at_mean_arrival" in code:
            failures.append(("sdc", f"{mode}: line {number} depends on another file: {line.strip()}"))
        elif MACHINE.search(code):
            failures.append(("sdc", f"{mode}: line {number} depends on this machine: {line.strip()}"))
    rows, problems = run_session(inputs, "sdc", path, work, f"sdc_{mode}",
                                 {"HANDOFF_CHECK_NETLIST": str(views["netlist"].resolve()),
                                  "HANDOFF_CHECK_SPEF": str(views[f"spef:{corner}"].resolve()),
                                  "HANDOFF_CHECK_CORNER": corner}, plain=True)
    failures += [("sdc", f"{mode}: sta: {problem}") for problem in problems]
    clocks = [f"{row[1]} {float(row[2]):g} ns" for row in rows if row[0] == "clock"]
    if not clocks:
        failures.append(("sdc", f"{mode}: no clock defined"))
    slack = [row[1:] for row in rows if row[0] == "slack"]
    figures = f", worst setup slack {float(slack[0][0]):.3f} ns, hold {float(slack[0][1]):.3f} ns" if slack else ""
    return failures, [f"SDC {mode} at {corner}: clocks {', '.join(clocks)}{figures}"]


# Each part: its check and the views it reads
PARTS = {
    "lef": (check_lef, lambda inputs, name: ["lef"]),
    "gds": (check_gds, lambda inputs, name: ["gds"]),
    "netlist": (check_netlist, lambda inputs, name: ["netlist", "pg_netlist"]),
    "liberty": (check_liberty, lambda inputs, name: [f"liberty:{name}"]),
    "shift_liberty": (check_shift_liberty, lambda inputs, name: [f"shift_liberty:{name}"]),
    "spef": (check_spef, lambda inputs, name: [f"spef:{name}", "netlist"]),
    "sdc": (check_sdc, lambda inputs, name: [f"sdc:{name}", "netlist", f"spef:{inputs.corners[0]}"]),
}


def check(inputs, folder, work, keys=None):
    """Check the views named by keys (default all) in folder; return the failures and the figures."""
    views = inputs.views(folder)
    design = read_def(inputs.def_path)
    failures, notes = check_files(inputs, views, design, work)
    missing = {key for key, path in views.items() if not path.is_file() or path.stat().st_size == 0}
    parts = []
    for key in keys or views:
        kind, _, name = key.partition(":")
        part = ("netlist" if kind == "pg_netlist" else kind, name)
        if part not in parts:
            parts.append(part)
    runnable = []
    for kind, name in parts:
        absent = sorted(missing & set(PARTS[kind][1](inputs, name)))
        if absent:
            failures.append((kind, f"{name or kind}: not checked, {', '.join(absent)} missing or empty"))
        else:
            runnable.append((kind, name))

    def run(part):
        kind, name = part
        function = PARTS[kind][0]
        return function(inputs, views, design, work, name) if name else function(inputs, views, design, work)

    with ThreadPoolExecutor(max_workers=max(1, inputs.jobs)) as pool:
        for part_failures, part_notes in pool.map(run, runnable):
            failures += part_failures
            notes += part_notes
    return failures, notes


# Self-test

def edit_text(case, text):
    """The view's text after the case's edit: cut_after, drop_group, strip_groups or find and replace."""
    edit = case["edit"]
    if "cut_after" in edit:
        match = re.search(edit["cut_after"], text, re.M)
        if not match:
            raise SystemExit(f"self-test {case['name']}: {edit['cut_after']!r} matches nothing")
        return text[:match.end()]
    if "drop_group" in edit or "strip_groups" in edit:
        head = edit.get("drop_group") or edit["within"]
        spans = group_spans(text, head)
        if not spans:
            raise SystemExit(f"self-test {case['name']}: no group {head!r}")
        start, end = spans[0]
        if "drop_group" in edit:
            return text[:start] + text[end:]
        inner = text[start:end]
        for first, last in reversed(group_spans(inner, edit["strip_groups"])):
            inner = inner[:first] + inner[last:]
        return text[:start] + inner + text[end:]
    changed, count = re.subn(edit["find"], edit["replace"], text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"self-test {case['name']}: the pattern {edit['find']!r} matches nothing")
    return changed


def mutate(inputs, case, work):
    """A folder of links to the real views, with the case's view replaced by its bad copy."""
    folder = work / "views" / case["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    views = inputs.views()
    for key, path in views.items():
        target = inputs.views(folder)[key]
        if key == case["view"] and case["edit"].get("empty"):
            target.write_bytes(b"")
        elif key == case["view"] and "clear_cells" in case["edit"]:
            layout = kdb.Layout()
            layout.read(str(path))
            cleared = [cell for cell in layout.each_cell() if re.fullmatch(case["edit"]["clear_cells"], cell.name)]
            if not cleared:
                raise SystemExit(f"self-test {case['name']}: no cell matches {case['edit']['clear_cells']!r}")
            for cell in cleared:
                cell.prune_subcells()
                cell.clear_shapes()
            layout.write(str(target))
        elif key == case["view"]:
            target.write_text(edit_text(case, path.read_text()))
        else:
            target.symlink_to(path.resolve())
    return folder


def self_test(inputs, case_dir, work):
    """Each bad view must fail for the reason named, which the views as built must not."""
    cases = tomllib.loads((Path(case_dir) / "cases.toml").read_text())["case"]
    baseline, notes = check(inputs, inputs.dir, work / "unchanged")
    for reason, text in baseline:
        print(f"unchanged views: FAIL {reason}: {text}")
    folders = {case["name"]: mutate(inputs, case, work) for case in cases}

    def run(case):
        return check(inputs, folders[case["name"]], work / "sessions" / case["name"], keys=[case["view"]])[0]

    jobs, inputs.jobs = inputs.jobs, 1
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        results = dict(zip([case["name"] for case in cases], pool.map(run, cases)))

    def hits(case, failures):
        return [text for reason, text in failures if reason == case["expect"] and case.get("where", "") in text]

    caught = 0
    for case in cases:
        failures = results[case["name"]]
        if hits(case, baseline):
            print(f"self-test {case['name']}: the unchanged views fail for {case['expect']} already")
        elif hits(case, failures):
            print(f"self-test {case['name']}: fails as expected ({case['expect']}), {hits(case, failures)[0]}")
            caught += 1
        else:
            print(f"self-test {case['name']}: NOT caught")
            for reason, text in failures:
                print(f"    FAIL {reason}: {text}")
    for folder in folders.values():
        shutil.rmtree(folder, ignore_errors=True)
    print(f"self-test: {caught} of {len(cases)} bad views caught")
    passed = caught == len(cases) and not baseline
    print("hand-off self-test: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow-netlist", help="the flow's routed netlist; default 6_final.v beside the DEF")
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--untimed", default="", help="ports that may have no arcs, * allowed")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sources", required=True, help="the IR-drop feed points, where the supply pins must lie")
    parser.add_argument("--tech-lef",
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) /
                        "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
    parser.add_argument("--lib-dir",
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs")
    parser.add_argument("--self-test", metavar="CASES")
    args = parser.parse_args()
    inputs = Inputs(args)
    inputs.flow_netlist = Path(args.flow_netlist or inputs.def_path.with_suffix(".v"))
    out = Path(args.out)
    for tool in (inputs.openroad, inputs.sta):
        if shutil.which(tool) is None:
            raise SystemExit(f"hand-off check: {tool} is not installed")
    for path in (inputs.def_path, inputs.flow_netlist, inputs.sram_lib, inputs.tech_lef, inputs.sources):
        if not Path(path).is_file():
            raise SystemExit(f"hand-off check: {path} is missing")

    if args.self_test:
        return self_test(inputs, args.self_test, out / "self_test")

    failures, notes = check(inputs, inputs.dir, out / "sessions")
    print(f"hand-off check of {inputs.dir}")
    for note in notes:
        print(note)
    for reason, text in failures:
        print(f"FAIL {reason}: {text}")
    print("hand-off check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"FAIL input: {stop.code.removeprefix('hand-off check: ')}")
            print("hand-off " + ("self-test" if "--self-test" in sys.argv else "check") + ": FAIL")
            sys.exit(1)
        raise
