#!/usr/bin/env python3
"""Write the pin, supply strap and scan chain tables of the integration notes from a routed loess_tpg DEF."""

import argparse
import hashlib
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$", re.M)
BUFFER_MASTERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)\w*_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
NEAR = 0.005


class TableError(Exception):
    pass


# Ports of the RTL top

def rtl_ports(path):
    header = Path(path).read_text().split(");", 1)[0]
    ports = {}
    for direction, msb, lsb, name in PORT_DECLARATION.findall(header):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise TableError(f"{path} declares no ports")
    return ports


# DEF reading

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise TableError(f"the DEF has no {name} section")
    return match.group(1)


def oriented(rect, origin):
    x1, y1, x2, y2 = rect
    ox, oy, orient = origin
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(x1, y1), turn(x2, y2)]
    return (min(c[0] for c in corners) + ox, min(c[1] for c in corners) + oy,
            max(c[0] for c in corners) + ox, max(c[1] for c in corners) + oy)


def read_pins(text, units):
    pins = {}
    for statement in re.split(r";\s*\n", section(text, "PINS")):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        boxes = []
        for port in statement.split("+ PORT")[1:]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            shapes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if placed is None:
                continue
            origin = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            for layer, *corners in shapes:
                box = oriented(tuple(int(value) for value in corners), origin)
                boxes.append((layer, tuple(value / units for value in box)))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "boxes": boxes,
        }
    return pins


def read_masters(text):
    masters = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        masters[match.group(1)] = match.group(2)
    return masters


def read_nets(text):
    """Connections of every net, and the net on each instance pin."""
    connections = {}
    net_of = {}
    name = None
    for line in section(text, "NETS").splitlines():
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            connections[name] = []
            stripped = stripped[2 + len(name):]
        elif name is None or not stripped.startswith("("):
            name = None
            continue
        wiring = re.search(r"(^|\s)[+;]", stripped)
        for inst, pin in CONNECTION.findall(stripped[:wiring.start()] if wiring else stripped):
            connections[name].append((inst, pin))
            net_of[(inst, pin)] = name
        if wiring:
            name = None
    return connections, net_of


def die_edges(text, units):
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    if not die:
        raise TableError("the DEF has no DIEAREA")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    west = min(x for x, _ in points)
    east = max(x for x, _ in points)
    south = min(y for _, y in points)
    north = max(y for _, y in points)
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            name = {west: "west", east: "east"}.get(x1, "notch, west-facing")
            edges.append({"name": name, "vertical": True, "at": x1, "low": min(y1, y2), "high": max(y1, y2)})
        else:
            name = {south: "south", north: "north"}.get(y1, "notch, north-facing")
            edges.append({"name": name, "vertical": False, "at": y1, "low": min(x1, x2), "high": max(x1, x2)})
    return edges, (west, south, east, north)


def pin_edge(box, edges):
    x1, y1, x2, y2 = box
    for edge in edges:
        if edge["vertical"]:
            touches = abs(x1 - edge["at"]) < NEAR or abs(x2 - edge["at"]) < NEAR
            along = (y1 + y2) / 2
        else:
            touches = abs(y1 - edge["at"]) < NEAR or abs(y2 - edge["at"]) < NEAR
            along = (x1 + x2) / 2
        if touches and edge["low"] <= along <= edge["high"]:
            width, length = (y2 - y1, x2 - x1) if edge["vertical"] else (x2 - x1, y2 - y1)
            return edge, along, width, length
    return None


# Pins

def bus_name(bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def pin_rows(ports, pins, edges):
    placed = {}
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None:
            raise TableError(f"port {name} has no pin in the DEF")
        if not pin["boxes"]:
            raise TableError(f"port {name} has no placed pin shape")
        if pin["direction"] != direction:
            raise TableError(f"port {name} is {direction} in the RTL but {pin['direction']} in the DEF")
        layer, box = pin["boxes"][0]
        found = pin_edge(box, edges)
        if found is None:
            raise TableError(f"pin {name} lies on no edge of the die")
        placed[name] = (layer, *found)
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL" and name not in ports:
            raise TableError(f"the DEF has a pin {name} that the RTL top does not declare")

    groups = defaultdict(list)
    for name, (layer, edge, along, width, length) in placed.items():
        base, bit = bus_name(name)
        key = (base, ports[name], edge["name"], layer, round(width, 3), round(length, 3))
        groups[key].append((bit, along))
    edge_order = [edge["name"] for edge in edges]
    rows = []
    for (base, direction, edge_name, layer, width, length), bits in groups.items():
        bits.sort(key=lambda item: -1 if item[0] is None else item[0])
        if bits[0][0] is None:
            label = base
        else:
            label = f"{base}[{bits[-1][0]}:{bits[0][0]}]" if len(bits) > 1 else f"{base}[{bits[0][0]}]"
        centres = [along for _, along in bits]
        steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        if any(step <= 0 for step in steps) and any(step >= 0 for step in steps):
            raise TableError(f"the bits of {base} are not in order along the {edge_name} edge")
        edge = next(edge for edge in edges if edge["name"] == edge_name)
        rows.append({
            "port": label,
            "direction": direction,
            "edge": f"{edge_name} ({'x' if edge['vertical'] else 'y'} = {edge['at']:g})",
            "layer": layer,
            "centre": f"{centres[0]:.2f}" if len(centres) == 1 else f"{centres[0]:.2f} to {centres[-1]:.2f}",
            "pitch": "" if not steps else (f"{abs(steps[0]):.2f}" if len(steps) == 1
                                           else f"{min(abs(s) for s in steps):.2f} to {max(abs(s) for s in steps):.2f}"),
            "size": f"{width:.2f} x {length:.2f}",
            "order": (edge_order.index(edge_name), min(centres)),
        })
    rows.sort(key=lambda row: row["order"])
    return rows


# Supply straps

def strap_rows(pins, bounds):
    west, _, east, _ = bounds
    rows = []
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = [box for layer, box in pin["boxes"] if layer == "met5"]
        if not straps:
            raise TableError(f"supply {name} has no met5 strap")
        centres = sorted((y1 + y2) / 2 for _, y1, _, y2 in straps)
        steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        west_ends = sorted({round(x1, 2) for x1, _, _, _ in straps})
        east_ends = defaultdict(int)
        for _, _, x2, _ in straps:
            east_ends[round(x2, 2)] += 1
        rows.append({
            "net": name,
            "straps": str(len(straps)),
            "centres": f"{centres[0]:.2f} to {centres[-1]:.2f}",
            "pitch": ", ".join(f"{step:.2f}" for step in steps),
            "width": ", ".join(sorted({f"{y2 - y1:.2f}" for _, y1, _, y2 in straps})),
            "west": ", ".join(f"{x:.2f}" for x in west_ends),
            "east": ", ".join(f"{x:.2f} ({count})" for x, count in sorted(east_ends.items(), reverse=True)),
        })
    if not rows:
        raise TableError("the DEF has no supply pin")
    rows.sort(key=lambda row: row["net"])
    return rows


# Scan chains

def clock_domain(flop, connections, net_of, masters):
    """The clock root that a flop's clock pin traces back to, through the buffers of the tree."""
    net = net_of.get((flop, "CLK")) or net_of.get((flop, "CLK_N"))
    for _ in range(32):
        if net is None:
            break
        drivers = [(inst, pin) for inst, pin in connections[net] if inst != "PIN" and pin in OUTPUT_PINS]
        if len(drivers) != 1:
            break
        driver = drivers[0][0]
        root = re.match(r"u_root_([a-z]+)\.", driver)
        if root:
            return f"clk_{root.group(1)}"
        net = net_of.get((driver, "A"))
    raise TableError(f"the clock pin of {flop} traces back to no clock root")


def next_link(start_nets, connections, net_of, masters):
    """Scan inputs (SCD) and chain output pins reached from the given nets through buffers only."""
    found = set()
    queue = list(start_nets)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in connections[net]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.add((inst, pin))
            elif pin == "SCD":
                found.add((inst, pin))
            elif pin == "A" and BUFFER_MASTERS.match(masters.get(inst, "")):
                for output in ("X", "Y"):
                    if (inst, output) in net_of:
                        queue.append(net_of[(inst, output)])
    return found


def chain_rows(ports, connections, net_of, masters):
    pin_net = {}
    for net, members in connections.items():
        for inst, pin in members:
            if inst == "PIN":
                pin_net[pin] = net
    chains = sorted(int(bus_name(name)[1]) for name in ports if name.startswith("scan_in["))
    if not chains:
        raise TableError("the RTL top has no scan_in port")
    rows = []
    for chain in chains:
        source = pin_net.get(f"scan_in[{chain}]")
        if source is None:
            raise TableError(f"scan_in[{chain}] drives no net")
        flops = []
        nets = [source]
        while True:
            links = next_link(nets, connections, net_of, masters)
            if len(links) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                raise TableError(f"chain {chain} forks or breaks after {where} ({len(links)} next links)")
            inst, pin = links.pop()
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    raise TableError(f"chain {chain} ends at {pin}")
                break
            if inst in flops:
                raise TableError(f"chain {chain} loops at {inst}")
            flops.append(inst)
            nets = [net_of[(inst, output)] for output in ("Q", "Q_N") if (inst, output) in net_of]
        if not flops:
            raise TableError(f"chain {chain} holds no flip-flop")
        domains = {clock_domain(flop, connections, net_of, masters) for flop in flops}
        if len(domains) != 1:
            raise TableError(f"chain {chain} mixes the clocks {sorted(domains)}")
        rows.append({"chain": str(chain), "ports": f"scan_in[{chain}] to scan_out[{chain}]",
                     "clock": domains.pop(), "length": f"{len(flops):,}"})
    return rows


# Output

def list_table(header, widths, rows, keys):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for cells in [header] + [[row[key] for key in keys] for row in rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines


def generate(text, def_label, ports):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if design is None or design.group(1) != "loess_tpg":
        raise TableError("the DEF is not a loess_tpg layout")
    edges, bounds = die_edges(text, units)
    pins = read_pins(text, units)
    masters = read_masters(text)
    connections, net_of = read_nets(text)

    first = f".. Generated by checks/pin_table.py from the routed layout {def_label}. Do not edit."
    pin_text = [first, ""]
    pin_text += list_table(
        ["Port", "Dir", "Edge", "Layer", "Centre along the edge (um)", "Pitch (um)", "Width x length (um)"],
        [20, 7, 22, 7, 20, 11, 13], pin_rows(ports, pins, edges),
        ["port", "direction", "edge", "layer", "centre", "pitch", "size"])
    pin_text += [""]
    pin_text += list_table(
        ["Supply", "met5 straps", "Centres, y (um)", "Pitch (um)", "Width (um)", "West ends, x (um)",
         "East ends, x (um) (straps)"],
        [10, 10, 18, 10, 10, 14, 28], strap_rows(pins, bounds),
        ["net", "straps", "centres", "pitch", "width", "west", "east"])

    chain_text = [first, ""]
    chain_text += list_table(["Chain", "Ports", "Clock tree", "Flip-flops"], [10, 40, 20, 30],
                             chain_rows(ports, connections, net_of, masters),
                             ["chain", "ports", "clock", "length"])
    return "\n".join(pin_text) + "\n", "\n".join(chain_text) + "\n"


def layout_label(path, run):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    label = f"{path} (sha256 {digest.hexdigest()[:12]})"
    return f"of run {run}, {label}" if run else label


def self_test(case_dir, text, ports):
    try:
        generate(text, "self-test", ports)
    except TableError as error:
        print(f"self-test: the unmutated layout fails ({error}), so the mutations prove nothing")
        return 1
    cases = tomllib.loads((Path(case_dir) / "mutations.toml").read_text())["mutation"]
    missed = 0
    for case in cases:
        mutated, count = re.subn(case["find"], case["replace"], text, count=1, flags=re.M)
        if count == 0:
            print(f"self-test {case['name']}: the pattern matches nothing")
            missed += 1
            continue
        try:
            generate(mutated, "self-test", ports)
        except TableError as error:
            if re.search(case["expect"], str(error)):
                print(f"self-test {case['name']}: fails as expected ({error})")
                continue
            print(f"self-test {case['name']}: fails for another reason ({error})")
        else:
            print(f"self-test {case['name']}: NOT caught")
        missed += 1
    print(f"self-test: {len(cases) - missed} of {len(cases)} bad layouts caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--rtl", default=ROOT / "rtl" / "loess_tpg.sv")
    parser.add_argument("--run", default="", help="run name of the layout, for the tables' first line")
    parser.add_argument("--pins-out", default=ROOT / "doc" / "pin_table.rst")
    parser.add_argument("--chains-out", default=ROOT / "doc" / "scan_chains.rst")
    parser.add_argument("--self-test", metavar="CASES")
    args = parser.parse_args()

    def_path = Path(args.def_path)
    if not def_path.is_file():
        print(f"pin table: no layout at {def_path}", file=sys.stderr)
        return 1
    text = def_path.read_text()
    try:
        ports = rtl_ports(args.rtl)
        if args.self_test:
            return self_test(args.self_test, text, ports)
        pin_text, chain_text = generate(text, layout_label(args.def_path, args.run), ports)
    except TableError as error:
        print(f"pin table: FAIL, {error}", file=sys.stderr)
        return 1

    # Write both tables or neither, so that a failure leaves the committed pair as it was.
    outputs = [(Path(args.pins_out), pin_text), (Path(args.chains_out), chain_text)]
    for path, body in outputs:
        path.with_name(path.name + ".new").write_text(body)
    for path, _ in outputs:
        path.with_name(path.name + ".new").replace(path)
        print(f"pin table: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
