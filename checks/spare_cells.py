#!/usr/bin/env python3
"""Check the spare cells of a routed loess_tpg layout against the spare plan and its rules, and against the spares
that a metal-only fix uses."""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from floorplan_check import unescape
from reset_trees import ASYNC_PINS, CLOCK_PINS, SYNC_NAME, read_lef_pins

REGIONS = ("inner_corner", "west_edge", "west_arm", "under_notch", "middle_channel", "band")
DOMAINS = ("core", "ro", "ref")
LETTERS = "abcd"
NOT_LOGIC = re.compile(r"sky130_fd_sc_hd__(?:fill|decap|tapvpwrvgnd|tap)|sky130_sram_")
DIODE = re.compile(r"sky130_fd_sc_hd__diode_\d+$")
FLOP_MASTER = re.compile(r"sky130_fd_sc_hd__(?:d|ed|sd|sed)f\w*$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
SPARE_GATE_TIE = re.compile(r"spare_(\d\d)_(\d)_tie_gates$")
SPARE_FLOP_TIE = re.compile(r"spare_(\d\d)_(\d)_tie_([a-z0-9]+)_(\d+)$")
SPARE_CELL = re.compile(r"spare_(\d\d)_(\d)_([a-z0-9]+)_(\d+)$")
ROOT_NAME = re.compile(r"u_root_(core|ro|ref)\.")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
COMPONENT = re.compile(r"^[ \t]*- (\S+) (\S+)([^;\n]*);[ \t]*$", re.M)
NET_HEAD = re.compile(r"^[ \t]*- (\S+)((?:\s+\( \S+ \S+ \))*)\s*[+;]", re.M)
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


class ParseError(Exception):
    pass


class CaseError(Exception):
    pass


class Failures(list):
    def add(self, rule, text):
        self.append((rule, text))

    def lines(self):
        return [f"FAIL {rule}: {text}" for rule, text in self]


# Layout reading

def section(text, name):
    start = re.compile(rf"\n{name} (\d+) ;[ \t]*\n").match(text, max(text.find(f"\n{name} "), 0))
    end = text.find(f"\nEND {name}", start.end() - 1) if start else -1
    if not start or end < 0:
        raise ParseError(f"the DEF has no {name} section")
    return int(start.group(1)), text[start.end():end + 1]


def parse_components(body, declared, units):
    components = {}
    for match in COMPONENT.finditer(body):
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = None
        if not NOT_LOGIC.match(master):
            found = PLACEMENT.search(rest)
            place = (int(found.group(1)) / units, int(found.group(2)) / units) if found else None
        components[name] = (master, place)
    lines = sum(1 for line in body.splitlines() if line.strip())
    if len(components) != declared or lines != declared:
        for line in body.splitlines():
            if line.strip() and not COMPONENT.match(line):
                raise ParseError(f"cannot parse the component line {line.strip()[:100]!r}")
        raise ParseError(f"COMPONENTS declares {declared}, {len(components)} read from {lines} lines")
    return components


def parse_nets(body, declared):
    nets = {}
    for match in NET_HEAD.finditer(body):
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(match.group(2))]
    starts = len(re.findall(r"^[ \t]*- ", body, re.M))
    if len(nets) != declared or starts != declared:
        raise ParseError(f"NETS declares {declared}, {starts} statements found and {len(nets)} read")
    return nets


def parse_ports(body, declared):
    ports = {}
    for match in re.finditer(r"^[ \t]*- (\S+)([^;]*);", body, re.M):
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(2))
        ports[unescape(match.group(1))] = direction.group(1) if direction else None
    if len(ports) != declared:
        raise ParseError(f"PINS declares {declared}, {len(ports)} read")
    return ports


def read_layout(path):
    data = Path(path).read_bytes()
    digest = hashlib.sha256(data).hexdigest()[:12]
    text = data.decode("ascii", errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ParseError("the DEF has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    sections = {name: section(text, name) for name in ("COMPONENTS", "PINS", "NETS")}
    return dict(
        sha=digest,
        units=units,
        component_text=sections["COMPONENTS"],
        components=parse_components(sections["COMPONENTS"][1], sections["COMPONENTS"][0], units),
        ports=parse_ports(sections["PINS"][1], sections["PINS"][0]),
        nets=parse_nets(sections["NETS"][1], sections["NETS"][0]),
    )


def read_plan(path):
    plan = json.loads(Path(path).read_text())
    clusters = {}
    for cluster in plan.get("clusters", []):
        missing = {"id", "region", "units", "flop_units", "x", "y", "served"} - cluster.keys()
        if missing:
            raise ParseError(f"plan cluster {cluster} lacks {', '.join(sorted(missing))}")
        ident = str(cluster["id"])
        if not re.fullmatch(r"\d\d", ident) or ident in clusters:
            raise ParseError(f"plan cluster id {ident!r} is not a new two-digit id")
        clusters[ident] = dict(cluster, id=ident)
    if not clusters:
        raise ParseError(f"{path} holds no clusters")
    return dict(distance_um=plan.get("distance_um"), flop_distance_um=plan.get("flop_distance_um"), clusters=clusters)


def read_rules(path):
    rules = tomllib.loads(Path(path).read_text())
    for key in ("distance_um", "flop_distance_um", "flop_clock_reach_um", "spread_um", "second_unit_above",
                "tie_master", "unit"):
        if key not in rules:
            raise ParseError(f"{path} sets no {key}")
    for unit in rules["unit"]:
        if not {"type", "master", "count"} <= unit.keys():
            raise ParseError(f"{path}: unit entry {unit} lacks type, master or count")
        unit.setdefault("flop", False)
    return rules


def read_used(path):
    data = Path(path).read_bytes()
    used = json.loads(data)
    missing = {"used", "moves", "ties", "need", "new_nets"} - used.keys()
    if missing:
        raise ParseError(f"{path} has no {', '.join(sorted(missing))}")
    spares = {}
    for item in used["used"]:
        lacks = {"role", "kind", "type", "instance", "master", "cluster", "pins"} - item.keys()
        if lacks:
            raise ParseError(f"used spare {item} lacks {', '.join(sorted(lacks))}")
        name = unescape(item["instance"])
        if name in spares:
            raise ParseError(f"{name} is used twice, by {spares[name]['role']} and {item['role']}")
        pins = {pin: unescape(net) for pin, net in item["pins"].items()}
        spares[name] = dict(item, instance=name, pins=pins)
    if not spares:
        raise ParseError(f"{path} uses no spare cells")
    moves = []
    for move in used["moves"]:
        if not {"instance", "pin", "from", "to"} <= move.keys() or not move["to"]:
            raise ParseError(f"pin move {move} lacks an instance, pin or net")
        moves.append((unescape(move["instance"]), move["pin"], unescape(move["from"] or ""), unescape(move["to"])))
    constants = set()
    for entry in used["ties"]:
        tie, _, level = entry.rpartition("/")
        if not tie or level not in ("HI", "LO"):
            raise ParseError(f"cannot read the tie output {entry!r}")
        constants.add((unescape(tie), level))
    return dict(path=str(path), sha=hashlib.sha256(data).hexdigest()[:12], spares=spares, moves=moves,
                ties=constants, need=dict(used["need"]),
                new_nets=[unescape(net) for net in used["new_nets"]])


def default_lefs():
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return [f"{pdk_root}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
            f"{pdk_root}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]


# Connectivity

class Netlist:
    def __init__(self, layout, lef_pins, failures):
        self.components = layout["components"]
        self.lef_pins = lef_pins
        self.net_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        unknown_masters, unknown_pins, missing = Counter(), Counter(), Counter()
        for net, members in layout["nets"].items():
            for inst, pin in members:
                if inst != "PIN" and inst not in self.components:
                    missing[inst] += 1
                    continue
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    (self.drivers if layout["ports"].get(pin) == "INPUT" else self.loads)[net].append((inst, pin))
                    continue
                master = self.components[inst][0]
                pins = lef_pins.get(master)
                if pins is None:
                    unknown_masters[master] += 1
                elif pin not in pins:
                    unknown_pins[f"{master} {pin}"] += 1
                if pins and pins.get(pin) == "OUTPUT":
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))
        for inst, count in sorted(missing.items()):
            failures.add("net", f"{inst} ({count} net members) is not a component")
        for master, count in sorted(unknown_masters.items()):
            failures.add("lef", f"{master} ({count} net members) is in no LEF")
        for pin, count in sorted(unknown_pins.items()):
            failures.add("lef", f"{pin} ({count} net members) is not a pin in the LEF")

    def pins(self, inst, direction):
        return [pin for pin, kind in self.lef_pins.get(self.components[inst][0], {}).items() if kind == direction]

    def sequential(self, inst):
        master = self.components[inst][0]
        return master.startswith("sky130_sram_") or bool(CLOCK_PINS & self.lef_pins.get(master, {}).keys())

    def place(self, inst):
        return self.components[inst][1]

    def forward_cone(self, net, skip=frozenset()):
        """Nets reached from a net through cells that hold no state, not through the pins in skip."""
        nets, queue = {net}, [net]
        while queue:
            for inst, pin in self.loads[queue.pop()]:
                if inst == "PIN" or (inst, pin) in skip or self.sequential(inst):
                    continue
                for out_pin in self.pins(inst, "OUTPUT"):
                    out_net = self.net_of.get((inst, out_pin))
                    if out_net and out_net not in nets:
                        nets.add(out_net)
                        queue.append(out_net)
        return nets


# Spare population

def spare_population(components, rules, failures):
    types = {unit["type"]: unit for unit in rules["unit"]}
    spares, ties = {}, {}
    for name, (master, _) in components.items():
        if not name.startswith("spare_"):
            continue
        gate_tie = SPARE_GATE_TIE.fullmatch(name)
        flop_tie = SPARE_FLOP_TIE.fullmatch(name)
        cell = SPARE_CELL.fullmatch(name)
        if gate_tie:
            ties[name] = (gate_tie.group(1), int(gate_tie.group(2)), None, None)
        elif flop_tie and flop_tie.group(3) in types:
            ties[name] = (flop_tie.group(1), int(flop_tie.group(2)), flop_tie.group(3), int(flop_tie.group(4)))
        elif cell and cell.group(3) in types:
            spares[name] = (cell.group(1), int(cell.group(2)), cell.group(3), int(cell.group(4)))
        else:
            failures.add("count", f"{name} ({master}) does not name a spare type of the rules")
    return types, spares, ties


def tie_of(spare, types):
    cluster, unit, kind, index = spare
    if types[kind]["flop"]:
        return f"spare_{cluster}_{unit}_tie_{kind}_{index}"
    return f"spare_{cluster}_{unit}_tie_gates"


def tie_level(spare, pin, types):
    return "HI" if types[spare[2]]["flop"] and pin in ASYNC_PINS else "LO"


def parts(planned, flop):
    return planned["flop_units"] if flop else planned["units"]


def part_name(flop):
    return "flop part" if flop else "gate part"


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def planned_ties(planned, types):
    flops = sum(rule["count"] for rule in types.values() if rule["flop"])
    return flops * planned["flop_units"] + planned["units"]


def check_counts(plan, rules, types, spares, ties, components, failures):
    by_cluster = Counter(spare[0] for spare in spares.values())
    for name, (cluster, unit, kind, index) in sorted(spares.items()):
        planned = plan["clusters"].get(cluster)
        flop = types[kind]["flop"]
        if planned is None or index >= types[kind]["count"]:
            failures.add("count", f"{name} is outside the plan")
        elif unit >= parts(planned, flop):
            failures.add("count", f"{name} is outside the plan, cluster {cluster} has "
                                  f"{counted(parts(planned, flop), part_name(flop))}")
        elif components[name][0] != types[kind]["master"]:
            failures.add("count", f"{name} is a {components[name][0]}, not a {types[kind]['master']}")
    for name, (cluster, unit, kind, index) in sorted(ties.items()):
        planned = plan["clusters"].get(cluster)
        flop = bool(kind) and types[kind]["flop"]
        if planned is None or (kind and index >= types[kind]["count"]):
            failures.add("count", f"{name} is outside the plan")
        elif kind and not flop:
            failures.add("count", f"{name} ties a {kind}, which is no flip-flop")
        elif unit >= parts(planned, flop):
            failures.add("count", f"{name} is outside the plan, cluster {cluster} has "
                                  f"{counted(parts(planned, flop), part_name(flop))}")
        elif components[name][0] != rules["tie_master"]:
            failures.add("count", f"{name} is a {components[name][0]}, not a {rules['tie_master']}")

    for cluster, planned in sorted(plan["clusters"].items()):
        if not by_cluster[cluster]:
            failures.add("count", f"cluster {cluster} holds no spare cells")
            continue
        for flop in (False, True):
            for unit in range(parts(planned, flop)):
                missing_ties = []
                for kind, rule in types.items():
                    if rule["flop"] != flop:
                        continue
                    names = [f"spare_{cluster}_{unit}_{kind}_{index}" for index in range(rule["count"])]
                    found = [name for name in names if name in spares]
                    if len(found) != rule["count"]:
                        failures.add("count", f"cluster {cluster} {part_name(flop)} {unit} holds {len(found)} of "
                                              f"{rule['count']} {kind}, missing "
                                              f"{', '.join(sorted(set(names) - set(found)))}")
                    if flop:
                        missing_ties += [f"spare_{cluster}_{unit}_tie_{kind}_{index}"
                                         for index in range(rule["count"])
                                         if f"spare_{cluster}_{unit}_tie_{kind}_{index}" not in ties]
                if not flop and f"spare_{cluster}_{unit}_tie_gates" not in ties:
                    missing_ties.append(f"spare_{cluster}_{unit}_tie_gates")
                if missing_ties:
                    failures.add("count", f"cluster {cluster} {part_name(flop)} {unit} lacks the tie cells "
                                          f"{', '.join(missing_ties)}")

    # Totals
    per_part = {flop: sum(rule["count"] for rule in types.values() if rule["flop"] == flop) for flop in (False, True)}
    regions = {planned["region"] for planned in plan["clusters"].values()}
    for region in sorted(regions):
        members = {ident: planned for ident, planned in plan["clusters"].items() if planned["region"] == region}
        wanted = sum(per_part[flop] * parts(planned, flop) for planned in members.values() for flop in (False, True))
        found = sum(1 for spare in spares.values() if spare[0] in members)
        if found != wanted:
            failures.add("totals", f"region {region} holds {found} spare cells, the plan gives {wanted}")
        wanted = sum(planned_ties(planned, types) for planned in members.values())
        found = sum(1 for tie in ties.values() if tie[0] in members)
        if found != wanted:
            failures.add("totals", f"region {region} holds {found} tie cells, the plan gives {wanted}")
    found = Counter(spare[2] for spare in spares.values())
    for kind, rule in types.items():
        wanted = rule["count"] * sum(parts(planned, rule["flop"]) for planned in plan["clusters"].values())
        if found[kind] != wanted:
            failures.add("totals", f"the layout holds {found[kind]} {kind}, the plan gives {wanted}")
    wanted = sum(planned_ties(planned, types) for planned in plan["clusters"].values())
    if len(ties) != wanted:
        failures.add("totals", f"the layout holds {len(ties)} tie cells, the plan gives {wanted}")

    # Plan against the rules
    for cluster, planned in sorted(plan["clusters"].items()):
        if planned["region"] not in REGIONS:
            failures.add("plan", f"cluster {cluster} has the unknown region {planned['region']}")
        if planned["units"] not in (1, 2):
            failures.add("plan", f"cluster {cluster} has {planned['units']} units")
        if planned["flop_units"] not in (0, 1, 2):
            failures.add("plan", f"cluster {cluster} has {planned['flop_units']} flop_units")
        wanted = 2 if planned["served"] > rules["second_unit_above"] else 1
        if planned["units"] != wanted:
            failures.add("plan", f"cluster {cluster} serves {planned['served']} logic cells and has "
                                 f"{planned['units']} units, the rules give {wanted}")
    if plan["distance_um"] != rules["distance_um"]:
        failures.add("plan", f"the plan was made for {plan['distance_um']} um, the rules give {rules['distance_um']}")
    if plan["flop_distance_um"] != rules["flop_distance_um"]:
        failures.add("plan", f"the plan was made for flip-flops within {plan['flop_distance_um']} um, the rules give "
                             f"{rules['flop_distance_um']}")


def check_flop_plan(plan, rules, leaves, failures):
    """Flop parts exactly where a clock leaf driver of any tree lies within reach of the planned place."""
    drivers = [((domain, inst), place) for domain, found in leaves.items() for inst, place in found]
    reach = rules["flop_clock_reach_um"]
    for cluster, planned in sorted(plan["clusters"].items()):
        point = (planned["x"], planned["y"])
        gap, which = nearest(point, drivers)
        wanted = planned["units"] if gap <= reach else 0
        if planned["flop_units"] == wanted:
            continue
        if which is None:
            failures.add("plan", f"cluster {cluster} has flop_units {planned['flop_units']}, no clock leaf driver "
                                 f"was found, the rules give 0")
        else:
            failures.add("plan", f"cluster {cluster} has flop_units {planned['flop_units']}, the nearest clock leaf "
                                 f"driver {which[1]} (clk_{which[0]}) lies {gap:.1f} um from its planned place "
                                 f"({planned['x']}, {planned['y']}), reach {reach:g} um, the rules give {wanted}")


def check_pins(netlist, types, spares, ties, failures, used=None):
    listed = used["spares"] if used else {}
    served = defaultdict(set)
    for name, spare in spares.items():
        served[tie_of(spare, types)].add(name)

    # Inputs on their own tie
    for name, spare in sorted(spares.items()):
        if name in listed:
            continue
        tie = tie_of(spare, types)
        inputs = netlist.pins(name, "INPUT")
        if not inputs:
            failures.add("input", f"{name}: master {netlist.components[name][0]} has no input pins in the LEF")
        for pin in inputs:
            level = tie_level(spare, pin, types)
            net = netlist.net_of.get((name, pin))
            if net is None:
                failures.add("input", f"{name} {pin} is not connected")
                continue
            drivers = netlist.drivers[net]
            if drivers != [(tie, level)]:
                found = ", ".join(f"{inst} {out}" for inst, out in drivers) or "nothing"
                failures.add("input", f"{name} {pin} is on net {net} driven by {found}, not by {tie} {level}")

    # Outputs unloaded
    unplanned = ", but the plan does not use it" if used else ""
    for name in sorted(spares):
        if name in listed:
            continue
        for pin in netlist.pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            if net is None:
                continue
            others = [member for member in netlist.loads[net] + netlist.drivers[net] if member != (name, pin)]
            if others:
                more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                failures.add("output", f"{name} {pin} drives net {net} with {' '.join(others[0])}{more}{unplanned}")

    # With a fix, the tie outputs are held to its plan instead (check_ties_used).
    if used:
        return

    # Tie nets private
    # An antenna diode that the router adds to a tie net connects nothing else, so it is allowed there.
    for tie in sorted(ties):
        allowed = served[tie] | {tie}
        for pin in netlist.pins(tie, "OUTPUT"):
            net = netlist.net_of.get((tie, pin))
            if net is None:
                continue
            strangers = [member for member in netlist.loads[net] + netlist.drivers[net] if member[0] not in allowed
                         and not DIODE.match(netlist.components.get(member[0], ("",))[0])]
            if strangers:
                more = f" and {len(strangers) - 1} more" if len(strangers) > 1 else ""
                failures.add("tie", f"net {net} of {tie} {pin} also holds {' '.join(strangers[0])}{more}")


def check_reach(netlist, spares, ties, failures, used=None):
    """No net holding a spare pin reaches a clock or asynchronous pin of a functional cell."""
    own = spares.keys() | ties.keys()
    skip = set()
    if used:
        # The fix's own pins are functional: a used spare's and every pin that the plan joins to a net, such as an
        # existing cell held low by a spare tie. The cone is not traced through them, and they count as no hit.
        own -= used["spares"].keys()
        skip = {(inst, pin) for inst, pin, _, _ in used["moves"]}
        skip |= {member for member in netlist.net_of if member[0] in used["spares"]}
    nets = {}
    for (inst, pin), net in netlist.net_of.items():
        if inst in own:
            nets.setdefault(net, (inst, pin))
    for net, (inst, pin) in sorted(nets.items()):
        hits = [(load, load_pin) for cone_net in netlist.forward_cone(net, skip)
                for load, load_pin in netlist.loads[cone_net]
                if load not in own and load != "PIN" and (load, load_pin) not in skip
                and load_pin in ASYNC_PINS | {"CLK", "CLK_N"}]
        if hits:
            failures.add("reach", f"net {net} holding {inst} {pin} reaches {hits[0][1]} of {hits[0][0]}"
                                  f"{f' and {len(hits) - 1} more' if len(hits) > 1 else ''}")


# Used spares

def tie_driver(netlist, ties, net):
    drivers = netlist.drivers.get(net, []) if net else []
    return drivers[0] if len(drivers) == 1 and drivers[0][0] in ties else None


def check_used(netlist, types, spares, ties, used, failures):
    """Each used spare wired as the plan gives, its other pins left on a tie output that the plan uses."""
    rows = []
    for name, item in sorted(used["spares"].items(), key=lambda entry: entry[1]["role"]):
        label = f"{name} ({item['role']})"
        spare = spares.get(name)
        if spare is None:
            failures.add("used", f"{label} is not a spare cell of the layout")
            continue
        master = netlist.components[name][0]
        cluster = f"{spare[0]}_{spare[1]}"
        if (spare[2], master, cluster) != (item["type"], item["master"], item["cluster"]):
            failures.add("used", f"{label} is a {spare[2]} ({master}) of cluster {cluster}, the plan gives a "
                                 f"{item['type']} ({item['master']}) of cluster {item['cluster']}")
            continue
        planned = item["pins"]
        inputs, outputs = netlist.pins(name, "INPUT"), netlist.pins(name, "OUTPUT")
        unknown = sorted(set(planned) - set(inputs) - set(outputs))
        if unknown:
            failures.add("used", f"{label} has no pin {', '.join(unknown)} in the LEF of {master}")
        nets = {pin: netlist.net_of.get((name, pin)) for pin in inputs + outputs}
        on_plan = sum(1 for pin, net in planned.items() if nets.get(pin) == net)
        output_net = next((planned[pin] for pin in outputs if pin in planned), None)
        rows.append([item["role"], item["type"], name, output_net or "-", len(planned), on_plan])

        # Left tied as a whole
        held = {pin: tie_driver(netlist, ties, nets[pin]) for pin in inputs}
        if inputs and all(held.values()) and any(pin in planned and nets[pin] != planned[pin] for pin in inputs):
            sources = sorted({" ".join(driver) for driver in held.values()})
            failures.add("used", f"{label} is left tied, every input on {', '.join(sources)}")
            inputs = []

        for pin in inputs + outputs:
            net, driver = nets[pin], held.get(pin)
            if pin in planned:
                if net == planned[pin]:
                    continue
                if net is None:
                    failures.add("used", f"{label} {pin} is not connected, the plan gives net {planned[pin]}")
                elif driver:
                    failures.add("used", f"{label} {pin} is left on net {net} of {' '.join(driver)}, the plan "
                                         f"gives net {planned[pin]}")
                else:
                    failures.add("used", f"{label} {pin} is on net {net}, the plan gives net {planned[pin]}")
            elif pin in outputs:
                others = [member for member in netlist.loads[net] + netlist.drivers[net]
                          if member != (name, pin)] if net else []
                if others:
                    failures.add("used", f"{label} {pin} drives net {net}, which the plan does not give it")
            elif driver is None:
                where = f"on net {net}" if net else "not connected"
                failures.add("used", f"{label} {pin} is {where}, the plan leaves it on a tie")
            elif driver not in used["ties"]:
                failures.add("used", f"{label} {pin} is left on net {net} of {' '.join(driver)}, a tie output "
                                     f"that the plan does not use")
        if output_net is None:
            failures.add("used", f"{label} has no planned net on its output {', '.join(outputs)}")

    # Spares needed
    found = Counter(item["type"] for item in used["spares"].values())
    for kind in sorted(found.keys() | used["need"].keys()):
        if found[kind] != used["need"].get(kind, 0):
            failures.add("used", f"the list uses {found[kind]} {kind}, the plan needs {used['need'].get(kind, 0)}")
    return rows


def check_joined(netlist, used, failures):
    """Every other pin that the plan moves is on its planned net, and the new nets hold nothing else."""
    planned = defaultdict(set)
    for inst, pin, _, net in used["moves"]:
        planned[net].add((inst, pin))
        if inst in used["spares"]:
            continue
        if inst not in netlist.components:
            failures.add("joined", f"{inst} of the plan is not in the layout")
            continue
        found = netlist.net_of.get((inst, pin))
        if found is None:
            failures.add("joined", f"{inst} {pin} is not connected, the plan joins it to net {net}")
        elif found != net:
            failures.add("joined", f"{inst} {pin} is on net {found}, the plan joins it to net {net}")
    for net in sorted(used["new_nets"]):
        members = netlist.loads.get(net, []) + netlist.drivers.get(net, [])
        extra = sorted(member for member in members if member not in planned[net]
                       and not DIODE.match(netlist.components.get(member[0], ("",))[0]))
        if extra:
            more = f" and {len(extra) - 1} more" if len(extra) > 1 else ""
            failures.add("joined", f"new net {net} also holds {' '.join(extra[0])}{more}, which the plan does not "
                                   f"join to it")


def check_ties_used(netlist, types, spares, ties, used, failures):
    """Each tie output holds the spare inputs that it held before the fix, less those that the plan moves off it,
    and the pins that the plan joins to it."""
    listed = used["spares"]
    joins = defaultdict(set)
    for inst, pin, _, net in used["moves"]:
        joins[net].add((inst, pin))
    before, leaving = defaultdict(set), defaultdict(set)
    for name, spare in spares.items():
        tie = tie_of(spare, types)
        moved = listed[name]["pins"] if name in listed else {}
        for pin in netlist.pins(name, "INPUT"):
            before[(tie, tie_level(spare, pin, types))].add((name, pin))
            if pin in moved:
                leaving[(tie, tie_level(spare, pin, types))].add((name, pin))
    touched = {tie_of(spares[name], types) for name in listed if name in spares} | {tie for tie, _ in used["ties"]}

    rows = []
    for tie in sorted(ties):
        for level in netlist.pins(tie, "OUTPUT"):
            net = netlist.net_of.get((tie, level))
            joined = joins.get(net, set()) - {(tie, level)} if net else set()
            wanted = (before[(tie, level)] - leaving[(tie, level)]) | joined
            found = set()
            if net:
                found = {member for member in netlist.loads[net] + netlist.drivers[net] if member != (tie, level)
                         and not DIODE.match(netlist.components.get(member[0], ("",))[0])}
            lost, absent = sorted(wanted - found - joined), sorted(joined - found)
            extra = sorted(found - wanted)
            if lost:
                more = f" and {len(lost) - 1} more" if len(lost) > 1 else ""
                failures.add("tie", f"{tie} {level} lost {' '.join(lost[0])}{more}, which the plan keeps on it")
            if absent:
                more = f" and {len(absent) - 1} more" if len(absent) > 1 else ""
                failures.add("tie", f"{tie} {level} lacks {' '.join(absent[0])}{more}, which the plan joins to it")
            if extra:
                more = f" and {len(extra) - 1} more" if len(extra) > 1 else ""
                failures.add("tie", f"net {net} of {tie} {level} also holds {' '.join(extra[0])}{more}")
            if tie in touched and (before[(tie, level)] or joined or found):
                rows.append([tie, level, net or "-", len(before[(tie, level)]), len(leaving[(tie, level)]),
                             len(joined), len(wanted), len(found)])
    return rows


def remaining_reach(plan, rules, types, spares, listed, means, populations, results):
    """Per type, the farthest cell from a cluster that still holds an unused spare of that type."""
    rows = []
    for kind, rule in types.items():
        population, limit = ("flip-flops", rules["flop_distance_um"]) if rule["flop"] \
            else ("logic cells", rules["distance_um"])
        placed = [name for name, spare in spares.items() if spare[2] == kind]
        left = [name for name in placed if name not in listed]
        group = tuple(sorted({spares[name][0] for name in left if spares[name][0] in plan["clusters"]
                              and spares[name][0] in means}))
        key = (population, limit, group)
        if key not in results:
            centers = [(cluster, means[cluster]) for cluster in group]
            worst, far = (-1.0, None, None), []
            for name, place in populations[population]:
                gap = nearest(place, centers)[0]
                if gap > limit:
                    far.append(name)
                if gap > worst[0]:
                    worst = (gap, name, place)
            results[key] = (worst, far)
        (gap, name, _), far = results[key]
        rows.append([kind, len(placed), len(placed) - len(left), len(left), len(group), population, f"{limit:g}",
                     f"{gap:.1f}" if name and group else "-", len(far)])
    return rows


# Geometry

def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cluster_means(netlist, spares, ties, failures):
    points = defaultdict(list)
    for name, spare in sorted(spares.items()):
        place = netlist.place(name)
        if place is None:
            failures.add("place", f"{name} is not placed")
        else:
            points[spare[0]].append(place)
    for name in sorted(ties):
        if netlist.place(name) is None:
            failures.add("place", f"{name} is not placed")
    return {cluster: (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
            for cluster, found in points.items()}


def check_spread(netlist, plan, rules, spares, ties, means, failures):
    for cluster, mean in sorted(means.items()):
        planned = plan["clusters"].get(cluster)
        if planned and distance(mean, (planned["x"], planned["y"])) > rules["spread_um"]:
            failures.add("plan", f"cluster {cluster} lies at ({mean[0]:.1f}, {mean[1]:.1f}), "
                                 f"{distance(mean, (planned['x'], planned['y'])):.1f} um from its planned place "
                                 f"({planned['x']}, {planned['y']})")
    cells = [(name, spare[0]) for name, spare in spares.items()] + [(name, tie[0]) for name, tie in ties.items()]
    for name, cluster in sorted(cells):
        place = netlist.place(name)
        if cluster in plan["clusters"] and cluster in means and place is not None:
            spread = distance(place, means[cluster])
            if spread > rules["spread_um"]:
                failures.add("spread", f"{name} lies {spread:.1f} um from the mean of cluster {cluster}, "
                                       f"more than {rules['spread_um']:g} um")


def nearest(point, centers):
    best, which = math.inf, None
    for key, center in centers:
        gap = abs(point[0] - center[0]) + abs(point[1] - center[1])
        if gap < best:
            best, which = gap, key
    return best, which


def flip_flop(netlist, name):
    master = netlist.components[name][0]
    return (not master.startswith("sky130_sram_") and "CLK" in netlist.lef_pins.get(master, {})
            and not CLOCK_GATE.match(master))


def check_distance(netlist, plan, rules, types, spares, ties, means, failures):
    populations = {"logic cells": [], "flip-flops": []}
    for name, (master, place) in netlist.components.items():
        if NOT_LOGIC.match(master) or name in spares or name in ties:
            continue
        if place is None:
            failures.add("place", f"logic cell {name} is not placed")
            continue
        populations["logic cells"].append((name, place))
        if flip_flop(netlist, name):
            populations["flip-flops"].append((name, place))

    holders = {kind: tuple(sorted({spare[0] for spare in spares.values() if spare[2] == kind
                                   and spare[0] in plan["clusters"] and spare[0] in means}))
               for kind in types}
    rule_of = {kind: ("flip-flops", rules["flop_distance_um"]) if rule["flop"]
               else ("logic cells", rules["distance_um"]) for kind, rule in types.items()}
    served = Counter()
    everyone = tuple(sorted(cluster for cluster in means if cluster in plan["clusters"]))
    results = {}
    for population, limit, group in sorted({(*rule_of[kind], holders[kind]) for kind in types}
                                           | {("logic cells", rules["distance_um"], everyone)}):
        centers = [(cluster, means[cluster]) for cluster in group]
        worst, far = (-1.0, None, None), []
        for name, place in populations[population]:
            gap, cluster = nearest(place, centers)
            if population == "logic cells" and group == everyone and cluster is not None:
                served[cluster] += 1
            if gap > limit:
                far.append(name)
            if gap > worst[0]:
                worst = (gap, name, place)
        results[(population, limit, group)] = (worst, far)

    largest = {}
    for kind, group in holders.items():
        population, limit = rule_of[kind]
        (gap, name, place), far = results[(population, limit, group)]
        largest[kind] = (population, limit, len(group), gap, name, place)
        if not group:
            failures.add("distance", f"no cluster holds a {kind}")
        elif far:
            failures.add("distance", f"{counted(len(far), population.removesuffix('s'))} "
                                     f"{'lies' if len(far) == 1 else 'lie'} farther than {limit:g} um "
                                     f"from a cluster holding {kind}, farthest {name} at {gap:.1f} um")
    counts = {population: len(cells) for population, cells in populations.items()}
    return counts, largest, served, populations, results


# Clock and reset trees

def clock_leaf_drivers(netlist, own, failures):
    """Driver positions of the leaf nets of each clock tree, and the positions of every cell on those nets."""
    leaves, taps, untraced = defaultdict(list), defaultdict(list), 0
    for net, loads in netlist.loads.items():
        if not any(pin in ("CLK", "CLK_N") and inst not in own and inst != "PIN"
                   and FLOP_MASTER.match(netlist.components[inst][0]) for inst, pin in loads):
            continue
        drivers = netlist.drivers[net]
        trace, domain = net, None
        for _ in range(32):
            found = netlist.drivers[trace]
            if len(found) != 1 or found[0][0] == "PIN":
                break
            root = ROOT_NAME.match(found[0][0])
            if root:
                domain = root.group(1)
                break
            trace = netlist.net_of.get((found[0][0], "A"))
            if trace is None:
                break
        if domain and netlist.place(drivers[0][0]):
            leaves[domain].append((drivers[0][0], netlist.place(drivers[0][0])))
            # A fix taps the leaf net where it is nearest: at its driver or at one of its clock pins.
            taps[domain].append((drivers[0][0], netlist.place(drivers[0][0])))
            taps[domain].extend((inst, netlist.place(inst)) for inst, pin in loads
                                if pin in ("CLK", "CLK_N") and inst not in own and inst != "PIN"
                                and netlist.place(inst))
        else:
            untraced += 1
    for domain in DOMAINS:
        if not leaves[domain]:
            failures.add("tree", f"no clock leaf net traces back to u_root_{domain} (clk_{domain})")
    return leaves, untraced, taps


def reset_tree_cells(netlist, failures, cleared=frozenset(), emptied=None, unloaded=frozenset()):
    """Cell positions on the nets of each reset tree, from its synchronizer bank to the asynchronous pins."""
    banks = defaultdict(list)
    for inst in netlist.components:
        match = SYNC_NAME.match(inst)
        if match and netlist.sequential(inst):
            banks[(match.group(1).removeprefix("u_reset_"), match.group(2))].append(inst)

    trees = {}
    for domain in DOMAINS:
        for letter in LETTERS:
            cone = set()
            for flop in banks.get((domain, letter), []):
                for pin in netlist.pins(flop, "OUTPUT"):
                    if (flop, pin) in netlist.net_of:
                        cone |= netlist.forward_cone(netlist.net_of[(flop, pin)])
            tree = {net for net in cone if any(pin in ASYNC_PINS for _, pin in netlist.loads[net])}
            queue = list(tree)
            while queue:
                for inst, _ in netlist.drivers[queue.pop()]:
                    if inst == "PIN":
                        continue
                    for pin in netlist.pins(inst, "INPUT"):
                        upstream = netlist.net_of.get((inst, pin))
                        if upstream in cone and upstream not in tree:
                            tree.add(upstream)
                            queue.append(upstream)
            # A fix can move a tree's last clears and sets to another tree. Such a tree is noted, not failed.
            if not tree and (cone & cleared or (domain, letter) in unloaded):
                emptied.append((domain, letter))
                continue
            if tree and (domain, letter) in unloaded:
                failures.add("tree", f"reset tree {letter.upper()} of {domain} is given as unloaded, but reaches "
                                     f"{len(tree)} nets with clear or set pins")
            if not tree:
                failures.add("tree", f"no reset tree {letter.upper()} of {domain} found from u_reset_{domain}"
                                     f".u_sync_{letter}")
                continue
            trees[(domain, letter)] = [(inst, netlist.place(inst)) for net in tree
                                       for inst, _ in netlist.loads[net] + netlist.drivers[net]
                                       if inst != "PIN" and netlist.place(inst)]
    return trees


# Checks

def run_checks(layout, plan, rules, lef_pins, used=None, unloaded=frozenset()):
    failures = Failures()
    netlist = Netlist(layout, lef_pins, failures)
    types, spares, ties = spare_population(netlist.components, rules, failures)
    check_counts(plan, rules, types, spares, ties, netlist.components, failures)
    check_pins(netlist, types, spares, ties, failures, used)
    facts = dict(used=None)
    if used:
        facts["used"] = dict(spares=check_used(netlist, types, spares, ties, used, failures),
                             ties=check_ties_used(netlist, types, spares, ties, used, failures))
        check_joined(netlist, used, failures)
    check_reach(netlist, spares, ties, failures, used)
    means = cluster_means(netlist, spares, ties, failures)
    check_spread(netlist, plan, rules, spares, ties, means, failures)
    counts, largest, served, populations, results = check_distance(netlist, plan, rules, types, spares, ties, means,
                                                                   failures)
    leaves, untraced, taps = clock_leaf_drivers(netlist, spares.keys() | ties.keys(), failures)
    check_flop_plan(plan, rules, leaves, failures)
    cleared = {old for _, pin, old, _ in used["moves"] if pin in ASYNC_PINS and old} if used else frozenset()
    emptied = []
    trees = reset_tree_cells(netlist, failures, cleared, emptied, unloaded)
    facts.update(types=types, spares=spares, ties=ties, means=means, counts=counts, largest=largest,
                 served=served, leaves=leaves, taps=taps, untraced=untraced, trees=trees, emptied=emptied)
    if used:
        facts["used"]["listed"] = used["spares"]
        facts["used"]["emptied"] = emptied
        facts["used"]["reach"] = remaining_reach(plan, rules, types, spares, used["spares"], means, populations,
                                                 results)
    return failures, facts


# Report

def table_text(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    return [("  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip() for row in cells]


def table_rst(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def report_tables(plan, rules, facts):
    types, spares, ties, means = facts["types"], facts["spares"], facts["ties"], facts["means"]
    clusters = plan["clusters"]
    tables = []

    # Clusters by region
    nearest_cluster = facts["served"]
    per_part = {flop: sum(rule["count"] for rule in types.values() if rule["flop"] == flop) for flop in (False, True)}
    rows = []
    for region in REGIONS:
        members = [cluster for cluster in clusters.values() if cluster["region"] == region]
        ids = {cluster["id"] for cluster in members}
        rows.append([region, len(members), sum(cluster["units"] for cluster in members),
                     sum(cluster["flop_units"] for cluster in members),
                     sum(per_part[flop] * parts(cluster, flop) for cluster in members for flop in (False, True)),
                     sum(1 for spare in spares.values() if spare[0] in ids),
                     sum(planned_ties(cluster, types) for cluster in members),
                     sum(1 for tie in ties.values() if tie[0] in ids),
                     sum(nearest_cluster[cluster] for cluster in ids)])
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, 9)])
    tables.append(("Clusters by region", ["Region", "Clusters", "Gate parts", "Flop parts", "Planned spare cells",
                                          "Spare cells", "Planned tie cells", "Tie cells", "Logic cells served"],
                   rows, []))

    # Totals by type
    found = Counter(spare[2] for spare in spares.values())
    rows = [[kind, rule["master"], part_name(rule["flop"]), rule["count"],
             rule["count"] * sum(parts(cluster, rule["flop"]) for cluster in clusters.values()), found[kind]]
            for kind, rule in types.items()]
    gate_ties = sum(1 for tie in ties.values() if tie[2] is None)
    flop_parts = sum(cluster["flop_units"] for cluster in clusters.values())
    rows.append(["tie", rules["tie_master"], "gate part", 1, sum(cluster["units"] for cluster in clusters.values()),
                 gate_ties])
    rows.append(["tie", rules["tie_master"], "flop part", per_part[True], per_part[True] * flop_parts,
                 len(ties) - gate_ties])
    tables.append(("Spare cells by type", ["Type", "Master", "Part", "Per part", "Planned", "Found"], rows, []))

    # Largest distance
    rows = [[kind, population, f"{limit:g}", holders, f"{gap:.1f}" if name else "-", name or "-",
             f"({place[0]:.1f}, {place[1]:.1f})" if place else "-"]
            for kind, (population, limit, holders, gap, name, place) in facts["largest"].items()]
    tables.append(("Largest distance of a cell to a cluster holding each type",
                   ["Type", "Population", "Rule (um)", "Clusters", "Distance (um)", "Cell", "Cell origin (um)"],
                   rows, []))

    # Nearest trees
    sources = [(f"clk_{domain}", facts["taps"].get(domain, [])) for domain in DOMAINS]
    sources += [(f"{domain} {letter.upper()}", facts["trees"].get((domain, letter), []))
                for domain in DOMAINS for letter in LETTERS]
    rows, worst, gaps = [], {}, {}
    for ident, cluster in sorted(clusters.items()):
        mean = means.get(ident)
        row = [ident, cluster["region"], cluster["units"], cluster["flop_units"], f"{mean[0]:.1f}" if mean else "-",
               f"{mean[1]:.1f}" if mean else "-", nearest_cluster[ident]]
        for label, points in sources:
            gap = nearest(mean, points)[0] if mean and points else None
            gaps[(ident, label)] = gap
            row.append(f"{gap:.0f}" if gap is not None else "-")
            if cluster["flop_units"] and gap is not None and gap > worst.get(label, (-1, None))[0]:
                worst[label] = (gap, ident)
        rows.append(row)
    title = "Distance (um, x plus y) from each cluster's mean position to the nearest cell on a clock leaf net and on " \
            "a reset tree net"
    header = ["Cluster", "Region", "Units", "Flop units", "x", "y", "Served"] + [label for label, _ in sources]
    tables.append((title, header, rows, []))

    # Farthest flop cluster
    reach = rules["flop_distance_um"]
    holders = [ident for ident, cluster in sorted(clusters.items()) if cluster["flop_units"]]
    near = [ident for ident in holders
            if all(gaps.get((ident, f"core {letter}")) is not None and gaps[(ident, f"core {letter}")] <= reach
                   for letter in "ABC")]
    rows = [[label, f"{worst[label][0]:.0f}", worst[label][1]] if label in worst else [label, "-", "-"]
            for label, _ in sources]
    notes = [f"{len(near)} of {len(holders)} clusters with flop parts have core A, B and C all within {reach:g} um"]
    if not facts["used"]:
        notes += [f"Reset tree {letter.upper()} of {domain} (u_reset_{domain}.u_sync_{letter}) has no clear or set "
                  f"pin in this layout and is left out" for domain, letter in facts["emptied"]]
    tables.append(("Farthest cluster with flop parts from each tree", ["Tree", "Distance (um)", "Cluster"], rows,
                   notes))
    if facts["used"]:
        tables += used_tables(plan, facts)
    return tables


def used_tables(plan, facts):
    types, spares, used = facts["types"], facts["spares"], facts["used"]
    listed = used["listed"]
    notes = [f"The fix moves every clear and set off reset tree {letter.upper()} of {domain} (u_reset_{domain}"
             f".u_sync_{letter}), so that tree is left out of the distances above" for domain, letter in used["emptied"]]
    tables = [("Used spare cells", ["Role", "Type", "Spare", "Output net", "Planned pins", "Pins as planned"],
               used["spares"], notes),
              ("Tie outputs that the fix changes", ["Tie cell", "Output", "Net", "Inputs before the fix",
                                                    "Planned to leave", "Planned to join", "Planned", "Found"],
               used["ties"], [])]

    # Unused by cluster
    left, taken = Counter(), Counter()
    for name, spare in spares.items():
        (taken if name in listed else left)[(spare[0], spare[2])] += 1
    header = ["Cluster", "Region", *types, "Unused", "Used"]
    rows = []
    for ident, cluster in sorted(plan["clusters"].items()):
        row = [ident, cluster["region"], *[left[(ident, kind)] for kind in types]]
        rows.append(row + [sum(row[2:]), sum(taken[(ident, kind)] for kind in types)])
    rows.append(["total", "-", *[sum(row[column] for row in rows) for column in range(2, len(header))]])
    clusters = sorted({cluster for cluster, _ in taken})
    notes = [f"The fix uses {sum(taken.values())} spare cells, in {counted(len(clusters), 'cluster')} "
             f"({', '.join(clusters)}), and {sum(left.values())} are left unused"]
    tables.append(("Unused spare cells by cluster", header, rows, notes))

    # Reach left
    notes = ["The distances are taken to the clusters that still hold an unused spare of the type, and are reported "
             "without a rule"]
    tables.append(("Unused spare cells by type", ["Type", "Placed", "Used", "Unused", "Clusters holding one",
                                                  "Population", "Rule (um)", "Farthest cell (um)",
                                                  "Cells beyond the rule"],
                   used["reach"], notes))
    return tables


def write_report(def_path, sha, plan_path, plan, rules, facts, failures, report_path, doc_path=None, run="",
                 used=None):
    flop_clusters = sum(1 for cluster in plan["clusters"].values() if cluster["flop_units"])
    head = [f"Layout {def_path} (sha256 {sha}), plan {plan_path}",
            f"{len(plan['clusters'])} clusters, {flop_clusters} of them with flop parts, {len(facts['spares'])} "
            f"spare cells, {len(facts['ties'])} tie cells",
            f"{facts['counts']['logic cells']} logic cells, {facts['counts']['flip-flops']} flip-flops, "
            f"{facts['untraced']} clock leaf nets outside the three trees"]
    if used:
        left = sum(1 for name in facts["spares"] if name not in used["spares"])
        head.append(f"Used spares {used['path']} (sha256 {used['sha']}), {len(used['spares'])} used, "
                    f"{left} left unused")
    tables = report_tables(plan, rules, facts)
    for line in head:
        print(line)
    for title, header, rows, notes in tables:
        print(f"\n{title}")
        for line in table_text(header, rows) + notes:
            print(f"  {line}")
    if report_path:
        lines = ["Spare cells", "===========", "", *[f"{line}." for line in head], ""]
        for title, header, rows, notes in tables:
            lines += [title, "-" * len(title), "", *table_rst(header, rows), ""]
            lines += [f"{line}." for line in notes] + ([""] if notes else [])
        lines += ["Result", "------", ""]
        lines += [f"- ``{line}``" for line in failures.lines()] or ["Every rule holds."]
        Path(report_path).parent.mkdir(parents=True, exist_ok=True)
        Path(report_path).write_text("\n".join(lines) + "\n")
    if doc_path:
        # The tables of the integration notes, only from a layout that passes
        if failures:
            return
        layout = f"run {run}, " if run else ""
        listing = f" and the used spares of {used['path']} (sha256 {used['sha']})" if used else ""
        lines = [f".. Generated by checks/spare_cells.py from the routed layout of {layout}{def_path} (sha256 {sha})"
                 f"{listing}. Do not edit.", ""]
        for title, header, rows, notes in tables:
            lines += [title, "~" * len(title), "", *table_rst(header, rows), ""]
            lines += [f"{line}." for line in notes] + ([""] if notes else [])
        Path(doc_path).write_text("\n".join(lines).rstrip("\n") + "\n")


# Self-test

def nearest_member(netlist, anchor, candidates):
    origin = netlist.place(anchor)
    best = min(((distance(origin, netlist.place(inst)), inst, pin, net) for inst, pin, net in candidates
                if netlist.place(inst)), default=None)
    if best is None:
        raise CaseError(f"no candidate net near {anchor}")
    return best[3]


def target_net(layout, lef_pins, inst, words):
    netlist = Netlist(layout, lef_pins, Failures())
    own = {name for name in netlist.components if name.startswith("spare_")}
    if words[0] == "pin":
        net = netlist.net_of.get((words[1], words[2]))
        if net is None:
            raise CaseError(f"{words[1]} {words[2]} is on no net")
        return net
    if words[0] == "logic":
        candidates = [(load, pin, net) for net, loads in netlist.loads.items() for load, pin in loads
                      if load != "PIN" and load not in own and not netlist.sequential(load)
                      and not NOT_LOGIC.match(netlist.components[load][0])]
        return nearest_member(netlist, inst, candidates)
    if words[0] == "clock_leaf":
        candidates = [(load, pin, net) for net, loads in netlist.loads.items() for load, pin in loads
                      if pin == "CLK" and load != "PIN" and load not in own
                      and FLOP_MASTER.match(netlist.components[load][0])]
        return nearest_member(netlist, inst, candidates)
    if words[0] == "reset":
        trees = reset_tree_cells(netlist, Failures())
        cells = {cell for cell, _ in trees.get((words[1], words[2]), [])}
        candidates = [(load, pin, netlist.net_of[(load, pin)]) for load in cells for pin in ASYNC_PINS
                      if (load, pin) in netlist.net_of]
        return nearest_member(netlist, inst, candidates)
    raise CaseError(f"unknown target {' '.join(words)}")


def without_pin(nets, inst, pin):
    for net, members in nets.items():
        if (inst, pin) in members:
            nets[net] = [member for member in members if member != (inst, pin)]
            return


def tie_pin(nets, components, inst, pin):
    """Put a spare's pin back on its own tie, high for a clear or set and low otherwise."""
    match = SPARE_CELL.fullmatch(inst)
    if not match or inst not in components:
        raise CaseError(f"{inst} is no spare cell of the layout")
    cluster, unit, kind, index = match.groups()
    flop = bool(FLOP_MASTER.match(components[inst][0]))
    tie = f"spare_{cluster}_{unit}_tie_{kind}_{index}" if flop else f"spare_{cluster}_{unit}_tie_gates"
    level = "HI" if flop and pin in ASYNC_PINS else "LO"
    if tie not in components:
        raise CaseError(f"{inst} has no tie cell {tie}")
    without_pin(nets, inst, pin)
    net = next((net for net, members in nets.items() if (tie, level) in members), None)
    if net is None:
        net = f"{tie}_{level.lower()}"
        nets[net] = [(tie, level)]
    nets[net] = nets[net] + [(inst, pin)]


def mutate(layout, plan, used, lef_pins, words):
    """Apply one case line to copies of the layout, the plan and the used spares."""
    layout = dict(layout, components=dict(layout["components"]), nets=dict(layout["nets"]))
    plan = dict(plan, clusters=dict(plan["clusters"]))
    components, nets = layout["components"], layout["nets"]
    verb, args = words[0], words[1:]
    if verb in ("remove_cluster", "drop_cluster"):
        prefix = f"spare_{args[0]}_"
        if args[0] not in plan["clusters"]:
            raise CaseError(f"cluster {args[0]} is not in the plan")
        for name in [name for name in components if name.startswith(prefix)]:
            del components[name]
        for net, members in nets.items():
            if any(inst.startswith(prefix) for inst, _ in members):
                nets[net] = [member for member in members if not member[0].startswith(prefix)]
        if verb == "drop_cluster":
            del plan["clusters"][args[0]]
    elif verb == "plan_move":
        if args[0] not in plan["clusters"]:
            raise CaseError(f"cluster {args[0]} is not in the plan")
        planned = plan["clusters"][args[0]]
        plan["clusters"][args[0]] = dict(planned, x=planned["x"] + float(args[1]), y=planned["y"] + float(args[2]))
    elif verb == "plan_set":
        if args[0] not in plan["clusters"] or args[1] not in plan["clusters"][args[0]]:
            raise CaseError(f"cluster {args[0]} is not in the plan or has no {args[1]}")
        plan["clusters"][args[0]] = dict(plan["clusters"][args[0]], **{args[1]: json.loads(args[2])})
    elif verb == "remove_cell":
        if args[0] not in components:
            raise CaseError(f"{args[0]} is not in the layout")
        del components[args[0]]
        for net, members in nets.items():
            if any(inst == args[0] for inst, _ in members):
                nets[net] = [member for member in members if member[0] != args[0]]
    elif verb == "set_master":
        components[args[0]] = (args[1], components[args[0]][1])
    elif verb == "move":
        master, (x, y) = components[args[0]]
        components[args[0]] = (master, (x + float(args[1]), y + float(args[2])))
    elif verb == "add_cell":
        components[args[0]] = (args[1], components[args[2]][1])
    elif verb == "disconnect":
        without_pin(nets, args[0], args[1])
    elif verb == "connect":
        net = target_net(layout, lef_pins, args[0], args[2:])
        without_pin(nets, args[0], args[1])
        nets[net] = nets[net] + [(args[0], args[1])]
    elif verb == "rename":
        def renamed(name):
            return args[1] + name[len(args[0]):] if name.startswith(args[0]) else name
        layout["components"] = {renamed(name): value for name, value in components.items()}
        layout["nets"] = {net: [(renamed(inst), pin) for inst, pin in members] for net, members in nets.items()}
    elif verb == "garble":
        declared, body = layout["component_text"]
        line = re.search(rf"^[ \t]*- {re.escape(args[0])} .*$", body, re.M)
        if not line:
            raise CaseError(f"{args[0]} has no component line")
        broken = body[:line.start()] + line.group(0).rstrip(" ;") + body[line.end():]
        layout["components"] = parse_components(broken, declared, layout["units"])
    elif verb == "tie_pin":
        tie_pin(nets, components, args[0], args[1])
    elif verb == "tie_back":
        pins = lef_pins.get(components[args[0]][0], {})
        for pin in sorted(pin for pin, kind in pins.items() if kind == "INPUT"):
            tie_pin(nets, components, args[0], pin)
        for pin in sorted(pin for pin, kind in pins.items() if kind == "OUTPUT"):
            without_pin(nets, args[0], pin)
    elif verb == "unlist":
        if not used or args[0] not in used["spares"]:
            raise CaseError(f"{args[0]} is not a used spare")
        used = dict(used, spares={name: item for name, item in used["spares"].items() if name != args[0]})
    else:
        raise CaseError(f"unknown mutation {verb}")
    return layout, plan, used


def by_role(text, used):
    """Replace each @ROLE of a case line by the spare that the plan gives the role."""
    def spare(match):
        found = [name for name, item in used["spares"].items() if item["role"] == match.group(1)] if used else []
        if len(found) != 1:
            raise CaseError(f"no used spare has the role {match.group(1)}")
        return found[0]
    return re.sub(r"@(\S+)", spare, text)


def self_test(case_dirs, layout, plan, rules, lef_pins, used=None, unloaded=frozenset()):
    failures, _ = run_checks(layout, plan, rules, lef_pins, used, unloaded)
    if failures:
        print("\n".join(failures.lines()))
        print("self-test: the unmutated layout fails, so its mutations prove nothing")
        return 1
    print("self-test unmutated: passes" + (" with the used spares" if used else ""))

    cases = []
    for case_dir in case_dirs:
        found = sorted(Path(case_dir).glob("*.txt"))
        if not found:
            print(f"self-test: {case_dir} holds no cases")
            return 1
        cases += found
    missed = 0
    for path in cases:
        lines = [line.split("#", 1)[0].strip() for line in path.read_text().splitlines()]
        needs = {word for line in lines if line.startswith("needs ") for word in line.split()[1:]}
        # A case that needs the used spares counts as missed without them, so that it is never skipped unseen.
        if needs - {"used"} or ("used" in needs and not used):
            print(f"self-test {path.stem}: the case needs {', '.join(sorted(needs))}, which this run does not have")
            missed += 1
            continue
        steps, expected = [], []
        try:
            for line in lines:
                if line.startswith("expect "):
                    expected.append(by_role(line[len("expect "):], used))
                elif line and not line.startswith("needs "):
                    steps.append(by_role(line, used).split())
        except CaseError as error:
            print(f"self-test {path.stem}: {error}")
            missed += 1
            continue
        if not steps or not expected:
            print(f"self-test {path.stem}: the case names no mutation or no expected failure")
            missed += 1
            continue
        try:
            changed, changed_plan, changed_used = layout, plan, used
            for words in steps:
                changed, changed_plan, changed_used = mutate(changed, changed_plan, changed_used, lef_pins, words)
            lines = run_checks(changed, changed_plan, rules, lef_pins, changed_used, unloaded)[0].lines()
        except ParseError as error:
            lines = [f"FAIL parse: {error}"]
        except (CaseError, KeyError, IndexError, ValueError, TypeError) as error:
            print(f"self-test {path.stem}: the mutation cannot be applied ({type(error).__name__} {error})")
            missed += 1
            continue
        hits = [next((line for line in lines if expect in line), None) for expect in expected]
        if all(hits):
            print(f"self-test {path.stem}: fails as expected, {hits[-1]}")
        else:
            absent = expected[hits.index(None)]
            print(f"self-test {path.stem}: NOT caught as {absent!r}, "
                  f"{len(lines)} failures{', first ' + lines[0] if lines else ''}")
            missed += 1
    print(f"self-test: {len(cases) - missed} of {len(cases)} cases caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--report", metavar="FILE")
    parser.add_argument("--doc", metavar="FILE", help="tables for the integration notes, written only on a pass")
    parser.add_argument("--run", default="", help="run name of the layout, for the tables' first line")
    parser.add_argument("--used", metavar="FILE", help="spares that a metal-only fix uses, from its patch plan")
    parser.add_argument("--unloaded-tree", action="append", default=[], metavar="DOMAIN:LETTER",
                        help="a reset tree that the layout leaves without clear or set pins, such as ref:d")
    parser.add_argument("--self-test", metavar="CASE_DIR", action="append")
    args = parser.parse_args()
    lefs = args.lef or default_lefs()
    for path in [args.def_path, args.plan, args.rules, *([args.used] if args.used else []), *lefs]:
        if not Path(path).is_file():
            print(f"FAIL input: {path} is missing")
            return 1

    try:
        rules = read_rules(args.rules)
        plan = read_plan(args.plan)
        layout = read_layout(args.def_path)
    except (ParseError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL parse: {error}")
        return 1
    try:
        used = read_used(args.used) if args.used else None
    except (ParseError, ValueError, AttributeError, TypeError) as error:
        print(f"FAIL parse: {args.used}: {type(error).__name__} {error}")
        return 1
    lef_pins = read_lef_pins(lefs)
    unloaded = frozenset(tuple(item.split(":")) for item in args.unloaded_tree)
    if args.self_test:
        return self_test(args.self_test, layout, plan, rules, lef_pins, used, unloaded)

    failures, facts = run_checks(layout, plan, rules, lef_pins, used, unloaded)
    write_report(args.def_path, layout["sha"], args.plan, plan, rules, facts, failures, args.report, args.doc, args.run,
                 used)
    for line in failures.lines():
        print(line)
    print("spare cell check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
