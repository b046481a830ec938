#!/usr/bin/env python3
"""Check that the A, B and C reset trees of a loess_tpg layout share no cell, and that each of the supervisor's kill
copies clears only the root copies of its own letter."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from floorplan_check import Failure, default_lefs, statements, unescape

RESET_PORTS = ("rst_core_n", "rst_ro_n", "rst_ref_n")
ASYNC_PINS = {"RESET_B", "SET_B"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
# Register copies: tmr_reg and tmr_fanout copies, the supervisor's previous samples and synchronizer stages, and the
# vote-error request's synchronizer stages and seen flags, which are held per copy outside those modules. Since
# release 1.4 the supervisor's hold flops and watch delay lines lie on the reset paths of the monitor's copies, so the
# letters of those copies hold them to one tree each.
COPY_NAME = re.compile(r"\.(?:copy_|previous_|u_status_sync_|u_activity_sync_|u_ack_sync_|u_request_sync_|seen_)"
                       r"([abc])(?:_\d)?\b")
SYNC_NAME = re.compile(r"^(u_reset_\w+)\.u_sync_([abcd])\.")
KILL_NAME = re.compile(r"^u_supervisor\.u_(core|ro)\.u_kill\.copy_([abc])\b")
ROOT_COPY_NAME = re.compile(r"^u_root_(core|ro)\.(?:u_enable_sync_([abc])\.stage[12]|activity_([abc])\[\d\]"
                            r"|gate_open_delayed_([abc]))\$")
ROOT_SYNC_STAGES = ("stage1", "stage2")
# Since release 1.4 each kill copy clears a reset synchronizer of its own letter in the root, whose output clears
# the root copies.
KILL_SYNC_NAME = re.compile(r"^u_root_(core|ro)\.u_kill_sync_([abc])\.stage([12])\$")
# The flip-flops of the supervisor's vote request carry no copy letter in their layout names, because copies B and C
# are spare cells, so they are found through the patch's register map. Copy A keeps the names of release 1.2.
SYNC_STAGES = (".stage1", ".stage2")
REQUEST_BASES = {"ref_vote_error_q": ("ref", ("",)), "ref_vote_pending": ("ref", ("",)),
                 "u_sync_vote_ack": ("ref", SYNC_STAGES), "u_sync_vote_ref": ("core", SYNC_STAGES),
                 "ref_vote_error_seen": ("core", ("",))}
REQUEST_COUNT = "ref_vote_count"


# Layout reading

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"reset tree check: the DEF has no {name} section")
    return match.group(1)


def read_connectivity(text):
    """Return the component masters, the (instance, pin) members of every net and the port directions."""
    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if len(words) < 2:
            raise SystemExit(f"reset tree check: cannot parse component {' '.join(words)}")
        components[unescape(words[0])] = words[1]

    nets = {}
    for words in statements(section(text, "NETS")):
        head = " ".join(words).split(" + ")[0]
        name = unescape(words[0])
        members = re.findall(r"\( (\S+) (\S+) \)", head)
        rest = re.sub(r"\( \S+ \S+ \)", "", head[len(words[0]):]).strip()
        if rest:
            raise SystemExit(f"reset tree check: cannot parse the connections of net {name}: {rest[:80]}")
        nets[name] = [(unescape(inst), pin) for inst, pin in members]

    port_directions = {}
    for words in statements(section(text, "PINS")):
        direction = re.search(r"\+ DIRECTION (\w+)", " ".join(words))
        port_directions[unescape(words[0])] = direction.group(1) if direction else None
    return components, nets, port_directions


def read_lef_pins(paths):
    """Return the direction of every pin of every macro in the LEFs."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = "INPUT"
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


def request_registers():
    """Domain and copy letter of every register of the vote request, by its name in the synthesized netlist."""
    registers = {REQUEST_COUNT: ("core", "d")}
    for base, (domain, stages) in REQUEST_BASES.items():
        for letter, suffix in (("a", ""), ("b", "_b"), ("c", "_c")):
            for stage in stages:
                registers[f"{base}{suffix}{stage}"] = (domain, letter)
    return registers


def read_register_map(path):
    try:
        register_map = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise SystemExit(f"reset tree check: cannot read the register map {path}: {error}")
    if not isinstance(register_map, dict) or not all(
            isinstance(key, str) and isinstance(value, str) for key, value in register_map.items()):
        raise SystemExit(f"reset tree check: {path} is not a map from register names to cell names")
    return register_map


# Graph

class Netlist:
    def __init__(self, components, nets, port_directions, lef_pins, failures):
        self.components = components
        self.lef_pins = lef_pins
        self.failures = failures
        self.unknown = set()
        self.net_of = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, members in nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if port_directions.get(pin) == "INPUT":
                        self.drivers[net].append(("PIN", pin))
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))
        self.port_nets = {}
        for port in RESET_PORTS:
            net = self.net_of.get(("PIN", port))
            if net is None:
                failures.add("trace", f"reset port {port} is on no net")
            else:
                self.port_nets[port] = net

    def master_pins(self, inst):
        master = self.components.get(inst)
        if master is None:
            return None
        return self.lef_pins.get(master)

    def direction(self, inst, pin):
        pins = self.master_pins(inst)
        if pins is None or pin not in pins:
            return None
        return pins[pin]

    def sequential(self, inst):
        pins = self.master_pins(inst) or {}
        return bool(CLOCK_PINS & pins.keys())

    def timing_inputs(self, inst):
        """Inputs of a cell through which a reset can pass to its outputs."""
        pins = self.master_pins(inst)
        if pins is None:
            if inst not in self.unknown:
                self.unknown.add(inst)
                self.failures.add("trace", f"{inst}: master {self.components.get(inst)} is in no LEF")
            return []
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        if self.sequential(inst):
            # Follow a flop only from its reset, set and data pins, because the clock
            # and scan pins would pull the clock tree and the scan chain into the path.
            inputs = [pin for pin in inputs if pin in ASYNC_PINS or pin == "D"]
        return inputs


def forward_reach(netlist, start_net, stop_cells):
    """Cells and nets reached from a port net, not passing through the register copies."""
    cells, nets = set(), {start_net}
    queue = [start_net]
    while queue:
        net = queue.pop()
        for inst, pin in netlist.loads[net]:
            if inst in stop_cells or inst in cells:
                continue
            if netlist.master_pins(inst) is not None and netlist.direction(inst, pin) is None:
                netlist.failures.add("trace", f"{inst} has no pin {pin} in its LEF")
                continue
            if pin not in netlist.timing_inputs(inst):
                continue
            cells.add(inst)
            for out_pin, direction in (netlist.master_pins(inst) or {}).items():
                out_net = netlist.net_of.get((inst, out_pin))
                if direction == "OUTPUT" and out_net and out_net not in nets:
                    nets.add(out_net)
                    queue.append(out_net)
    return cells, nets


def register_fanout(netlist, flop):
    """Nets reached from a register's output through combinational cells, up to the next registers."""
    registers = {inst for inst in netlist.components if netlist.sequential(inst)}
    nets = set()
    for pin, direction in (netlist.master_pins(flop) or {}).items():
        net = netlist.net_of.get((flop, pin))
        if direction == "OUTPUT" and net:
            nets |= forward_reach(netlist, net, registers)[1]
    return nets


def path_cells(netlist, net, reachable_nets, memo, failures):
    """Cells between the port and a net, walking back over nets the port reaches."""
    if net in memo:
        return memo[net]
    memo[net] = set()
    drivers = netlist.drivers.get(net, [])
    if not drivers:
        failures.add("trace", f"net {net} on a reset path has no driver")
        return memo[net]
    if len(drivers) > 1:
        failures.add("trace", f"net {net} has {len(drivers)} drivers: {', '.join(i for i, _ in drivers)}")
    cells = set()
    for inst, _ in drivers:
        if inst == "PIN":
            continue
        cells.add(inst)
        for pin in netlist.timing_inputs(inst):
            upstream = netlist.net_of.get((inst, pin))
            if upstream in reachable_nets:
                cells |= path_cells(netlist, upstream, reachable_nets, memo, failures)
    memo[net] = cells
    return cells


def data_cone(netlist, flop):
    """Combinational cells behind a flop's D pin, up to registers and ports."""
    cells = set()
    queue = [netlist.net_of.get((flop, "D"))]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, _ in netlist.drivers.get(net, []):
            if inst == "PIN" or netlist.sequential(inst):
                continue
            cells.add(inst)
            for pin in netlist.timing_inputs(inst):
                queue.append(netlist.net_of.get((inst, pin)))
    return cells


# Checks

def map_registers(register_map, netlist, failures):
    """Layout cell of every register of the vote request, with its register name, domain and copy letter."""
    expected = request_registers()
    for register in sorted(expected.keys() - register_map.keys()):
        failures.add("map", f"the register map has no {register}")

    mapped = {}
    for register, name in sorted(register_map.items()):
        inst = unescape(name)
        if register not in expected:
            failures.add("map", f"{register} of the register map is no register of the vote request")
        elif inst not in netlist.components:
            failures.add("map", f"{register} maps to {inst}, which is not in the layout")
        elif not netlist.sequential(inst):
            failures.add("map", f"{register} maps to {inst} ({netlist.components[inst]}), which is no flip-flop")
        elif inst in mapped:
            failures.add("map", f"{register} and {mapped[inst][0]} both map to {inst}")
        else:
            mapped[inst] = (register, *expected[register])
    return mapped


def run_checks(def_text, lefs, out=None, paths_file=None, register_map=None):
    failures = Failure()
    components, nets, port_directions = read_connectivity(def_text)
    netlist = Netlist(components, nets, port_directions, read_lef_pins(lefs), failures)

    copies = {inst: COPY_NAME.search(inst).group(1) for inst in components
              if COPY_NAME.search(inst) and netlist.sequential(inst)}
    if not copies:
        failures.add("trace", "the layout holds no register copies")

    # Vote request copies
    mapped = map_registers(register_map, netlist, failures) if register_map is not None else {}
    for inst, (register, domain, letter) in sorted(mapped.items()):
        if copies.get(inst, letter) != letter:
            failures.add("map", f"{inst} is copy {copies[inst]} by its name and {register} of copy {letter}")
        copies[inst] = letter

    reached = {port: forward_reach(netlist, net, set(copies))[1] for port, net in netlist.port_nets.items()}
    memos = defaultdict(dict)

    # Paths from the ports to every copy
    paths = {}
    for inst, letter in sorted(copies.items()):
        async_nets = [netlist.net_of[(inst, pin)] for pin in sorted(ASYNC_PINS) if (inst, pin) in netlist.net_of]
        cells, ports = set(), set()
        for port, reachable_nets in reached.items():
            for net in async_nets:
                if net in reachable_nets:
                    ports.add(port)
                    cells |= path_cells(netlist, net, reachable_nets, memos[port], failures)
        paths[inst] = (letter, ports, cells)

    # Synchronizer of every copy
    # A mapped register must also be reset from its own domain's bank. The vote count is on the D tree, which is
    # held to its synchronizer alone and not to the disjointness of the A, B and C trees.
    letters_of_cell = defaultdict(set)
    trees = {}
    for inst, (letter, ports, cells) in paths.items():
        if not ports:
            failures.add("unreached", f"{inst} is reset by no reset port")
            continue
        syncs = {(m.group(1), m.group(2)) for m in map(SYNC_NAME.match, cells)
                 if m and netlist.sequential(m.string)}
        trees[inst] = sorted(f"{bank}.u_sync_{sync_letter}" for bank, sync_letter in syncs)
        if not syncs:
            failures.add("synchronizer", f"{inst} is reset from {', '.join(sorted(ports))} without a synchronizer")
        if inst in mapped:
            register, domain, _ = mapped[inst]
            own = (f"u_reset_{domain}", letter)
            if syncs and own not in syncs:
                failures.add("synchronizer", f"{inst} ({register}, {domain} copy {letter}) is not reset from "
                             f"{own[0]}.u_sync_{letter}")
            for bank, sync_letter in sorted(syncs - {own}):
                failures.add("synchronizer", f"{inst} ({register}, {domain} copy {letter}) is reset from "
                             f"{bank}.u_sync_{sync_letter}")
        else:
            for bank, sync_letter in sorted(syncs):
                if sync_letter != letter:
                    failures.add("synchronizer", f"{inst} (copy {letter}) is reset from {bank}.u_sync_{sync_letter}")
        if letter != "d":
            for cell in cells:
                letters_of_cell[cell].add(letter)

    # Data inputs of the synchronizers
    # A tie or gate that feeds the first stages of two synchronizers can release or clear both
    # trees at once, although it lies on no path from a reset pin.
    synchronizers = {cell: SYNC_NAME.match(cell).group(2) for cell in letters_of_cell
                     if SYNC_NAME.match(cell) and netlist.sequential(cell)}
    fed_synchronizers = defaultdict(set)
    for sync, sync_letter in sorted(synchronizers.items()):
        if sync_letter == "d":
            continue
        for cell in data_cone(netlist, sync):
            letters_of_cell[cell].add(sync_letter)
            fed_synchronizers[cell].add(sync)

    # Cells shared between copy letters
    shared = {cell: letters for cell, letters in letters_of_cell.items() if len(letters) > 1}
    for cell, letters in sorted(shared.items()):
        users = sorted(inst for inst, (_, _, cells) in paths.items() if cell in cells)
        users = users or sorted(fed_synchronizers[cell])
        failures.add("shared", f"{cell} ({components[cell]}) is on the reset paths of copies "
                     f"{', '.join(sorted(letters))}, for example {', '.join(users[:3])}")

    check_kill_copies(netlist, failures)

    if paths_file is not None:
        with open(paths_file, "w") as listing:
            for inst, (letter, ports, cells) in sorted(paths.items()):
                if inst not in mapped:
                    print(f"{inst} [{','.join(sorted(ports)) or 'none'}] {' '.join(sorted(cells))}", file=listing)
            for inst, (register, domain, letter) in sorted(mapped.items(), key=lambda item: item[1]):
                _, ports, cells = paths[inst]
                print(f"{register} = {inst} ({domain} {letter}) tree {','.join(trees.get(inst, [])) or 'none'} "
                      f"[{','.join(sorted(ports)) or 'none'}] {' '.join(sorted(cells))}", file=listing)
    if out is not None:
        report(paths, letters_of_cell, shared, out)
        if mapped:
            report_request(mapped, paths, trees, out)
    return failures


def check_kill_copies(netlist, failures):
    """Every root copy is cleared by the supervisor's kill copy of its own letter alone, through cells of its own."""
    kills = {}
    roots = {}
    kill_syncs = {}
    for inst in netlist.components:
        if not netlist.sequential(inst):
            continue
        kill = KILL_NAME.match(inst)
        root = ROOT_COPY_NAME.match(inst)
        kill_sync = KILL_SYNC_NAME.match(inst)
        if kill:
            kills[kill.groups()] = inst
        elif root:
            roots[inst] = (root.group(1), next(letter for letter in root.groups()[1:] if letter))
        elif kill_sync:
            roots[inst] = (kill_sync.group(1), kill_sync.group(2))
            if kill_sync.group(3) == "2":
                kill_syncs[inst] = (kill_sync.group(1), kill_sync.group(2))

    # Expected copies
    for domain in ("core", "ro"):
        for letter in "abc":
            if (domain, letter) not in kills:
                failures.add("kill", f"no kill copy {letter} for the {domain} root")
            for stage in ROOT_SYNC_STAGES:
                prefix = f"u_root_{domain}.u_enable_sync_{letter}.{stage}$"
                if not any(inst.startswith(prefix) for inst in roots):
                    failures.add("kill", f"no enable synchronizer copy {letter} ({stage}) in the {domain} root")

    # Clear of every root copy, through the kill synchronizers that a kill copy clears
    reach = {key: register_fanout(netlist, inst) for key, inst in kills.items()}
    for key, nets in reach.items():
        for sync in sorted(kill_syncs):
            clear_nets = {netlist.net_of[(sync, pin)] for pin in ASYNC_PINS if (sync, pin) in netlist.net_of}
            if clear_nets & nets:
                nets |= register_fanout(netlist, sync)
    memos = defaultdict(dict)
    letters_of_cell = defaultdict(set)
    users = defaultdict(set)
    for inst, (domain, letter) in sorted(roots.items()):
        clear_nets = [netlist.net_of[(inst, pin)] for pin in sorted(ASYNC_PINS) if (inst, pin) in netlist.net_of]
        sources = sorted({key for key, nets in reach.items() for net in clear_nets if net in nets})
        if (domain, letter) not in sources:
            failures.add("kill", f"{inst} (copy {letter}) is not cleared by kill copy {letter} of the {domain} root")
        for key in sources:
            if key != (domain, letter):
                failures.add("kill", f"{inst} (copy {letter} of the {domain} root) is also cleared by {kills[key]}")
        for key in sources:
            for net in clear_nets:
                if net in reach[key]:
                    for cell in path_cells(netlist, net, reach[key], memos[key], failures):
                        letters_of_cell[cell].add(letter)
                        users[cell].add(inst)

    for cell, letters in sorted(letters_of_cell.items()):
        if len(letters) > 1:
            failures.add("shared", f"{cell} ({netlist.components[cell]}) is on the kill paths of copies "
                         f"{', '.join(sorted(letters))}, for example {', '.join(sorted(users[cell])[:3])}")


def report(paths, letters_of_cell, shared, out):
    groups = defaultdict(list)
    for inst, (letter, ports, cells) in paths.items():
        groups[(",".join(sorted(ports)) or "none", letter)].append(cells)
    print(f"{'port':<12}{'copy':<6}{'flops':>7}{'cells':>7}{'deepest':>9}", file=out)
    for (ports, letter), cell_sets in sorted(groups.items()):
        union = set().union(*cell_sets)
        print(f"{ports:<12}{letter:<6}{len(cell_sets):>7}{len(union):>7}{max(map(len, cell_sets)):>9}", file=out)
    print(f"register copies {len(paths)}, cells on their reset paths {len(letters_of_cell)}, "
          f"cells shared between copies {len(shared)}", file=out)


def report_request(mapped, paths, trees, out):
    width = max(len(inst) for inst in mapped) + 2
    print(f"\n{'vote request register':<28}{'cell':<{width}}{'copy':<8}{'tree':<24}{'cells':>6}", file=out)
    for inst, (register, domain, letter) in sorted(mapped.items(), key=lambda item: item[1]):
        tree = ",".join(trees.get(inst, [])) or "none"
        print(f"{register:<28}{inst:<{width}}{domain + ' ' + letter:<8}{tree:<24}{len(paths[inst][2]):>6}", file=out)


def mapped_name(pattern, register_map, escape):
    """Put the layout cell of each <<register>> of a mutation's pattern in its place."""
    def cell(match):
        if match.group(1) not in register_map:
            raise KeyError(match.group(1))
        return escape(register_map[match.group(1)])
    return re.sub(r"<<(\w+(?:\.\w+)?)>>", cell, pattern)


def self_test(case_dir, def_path, lefs, register_map=None):
    """Every mutation of a passing layout must fail the rule that it names."""
    # The mutations of the vote request run only with a register map, and they alone check against it.
    cases = [dict(case, mapped=False)
             for case in tomllib.loads((Path(case_dir) / "mutations.toml").read_text())["mutation"]]
    if register_map is not None:
        request_cases = tomllib.loads((Path(case_dir) / "mutations_release13.toml").read_text())["mutation"]
        cases += [dict(case, mapped=True) for case in request_cases]

    # A mutation edits the layout under test, or an excerpt in the case folder named by its base.
    bases = {}
    for case in cases:
        base = case.get("base")
        key = (base, case["mapped"])
        if key in bases:
            continue
        path = Path(case_dir) / base if base else Path(def_path)
        bases[key] = path.read_text()
        good = run_checks(bases[key], lefs, register_map=register_map if case["mapped"] else None)
        if good:
            for rule, text in good[:10]:
                print(f"FAIL {rule}: {text}")
            print(f"self-test: {path} fails unmutated, so its mutations prove nothing")
            return 1

    missed = 0
    for case in cases:
        changed = bases[(case.get("base"), case["mapped"])]
        case_map = None
        if case["mapped"]:
            case_map = dict(register_map, **case.get("map", {}))
            for register in case.get("unmap", []):
                case_map.pop(register, None)
        for edit in case.get("edit", []):
            try:
                find = mapped_name(edit["find"], register_map or {}, re.escape)
                replace = mapped_name(edit["replace"], register_map or {}, lambda name: name.replace("\\", "\\\\"))
            except KeyError as error:
                print(f"self-test {case['name']}: the register map has no {error.args[0]}")
                break
            changed, count = re.subn(find, replace, changed, count=1, flags=re.M)
            if count != 1:
                print(f"self-test {case['name']}: the pattern {find!r} matches nothing")
                break
        else:
            try:
                failures = run_checks(changed, lefs, register_map=case_map)
            except SystemExit as error:
                failures = Failure([("trace", str(error))])
            rules = {rule for rule, _ in failures}
            if case["expect"] in rules:
                first = next(text for rule, text in failures if rule == case["expect"])
                print(f"self-test {case['name']}: fails as expected ({case['expect']}), {first}")
                continue
            print(f"self-test {case['name']}: NOT caught, rules failed: {sorted(rules)}")
        missed += 1
    print(f"self-test: {len(cases) - missed} of {len(cases)} mutations caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append")
    parser.add_argument("--paths", metavar="FILE", help="write the reset path of every copy to FILE")
    parser.add_argument("--register-map", metavar="FILE",
                        help="JSON map from the vote request's register names to their layout cells")
    parser.add_argument("--self-test", metavar="CASES")
    args = parser.parse_args()
    lefs = args.lef or default_lefs()
    for path in [args.def_path, *lefs, *([args.register_map] if args.register_map else [])]:
        if not Path(path).is_file():
            raise SystemExit(f"reset tree check: {path} is missing")
    register_map = read_register_map(args.register_map) if args.register_map else None
    if args.self_test:
        return self_test(args.self_test, args.def_path, lefs, register_map)

    failures = run_checks(Path(args.def_path).read_text(), lefs, sys.stdout, args.paths, register_map)
    for rule, text in failures:
        print(f"FAIL {rule}: {text}")
    print("reset tree check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
