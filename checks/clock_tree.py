#!/usr/bin/env python3
"""Check clock skew and insertion delay of the routed loess_tpg layout in every mode and corner, and the shift of
the clock leaves that a metal-only fix joins spare flip-flops to."""

import argparse
import csv
import functools
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "clock_tree.tcl"
# A spare flip-flop of an ECO holds its clock pin on a tie cell, so it has no clock and is no sink.
SPARE = re.compile(r"spare_\d+_\d+_")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
MESSAGE = re.compile(r"\[(WARNING|ERROR|CRITICAL)\b|^(Error|Warning)\b")


# Inputs

def pairs(values, option):
    found = {}
    for value in values or []:
        key, sep, rest = value.partition("=")
        if not sep or not key or not rest:
            raise SystemExit(f"clock tree check: {option} takes NAME=VALUE, not {value!r}")
        found[key] = rest
    return found


def platform_lefs(config):
    """TECH_LEF and SC_LEF as the platform's config.mk sets them."""
    text = Path(config).read_text()
    found = {}
    for name in ("TECH_LEF", "SC_LEF"):
        match = re.search(rf"^\s*export\s+{name}\s*\??=\s*(\S+)\s*$", text, re.M)
        if not match:
            raise SystemExit(f"clock tree check: {config} sets no {name}")
        path = match.group(1).replace("$(PLATFORM_DIR)", str(Path(config).parent))
        if "$" in path:
            raise SystemExit(f"clock tree check: cannot resolve {name} = {match.group(1)} in {config}")
        found[name] = path
    return found["TECH_LEF"], found["SC_LEF"]


class Inputs:
    def __init__(self, args):
        self.def_path = Path(args.def_path)
        self.sram_lef = Path(args.sram_lef)
        self.sram_lib = Path(args.sram_lib)
        self.tech_lef, self.cell_lef = platform_lefs(args.platform_config)
        self.lib_dir = Path(args.lib_dir)
        self.spef = {corner: Path(path) for corner, path in pairs(args.spef, "--spef").items()}
        self.sdc = {mode: Path(path).resolve() for mode, path in pairs(args.sdc, "--sdc").items()}
        self.clocks = {mode: names.split(",") for mode, names in pairs(args.clocks, "--clocks").items()}
        self.skew = args.skew_ns
        self.insertion = args.insertion_ns
        self.openroad = args.openroad
        self.timeout = args.timeout
        self.jobs = args.jobs
        self.reference_def = Path(args.reference_def) if args.reference_def else None
        self.reference_spef = {corner: Path(path)
                               for corner, path in pairs(args.reference_spef, "--reference-spef").items()}
        self.estimate = Path(args.estimate) if args.estimate else None
        self.margin_ps = args.shift_margin_ps
        self.margin_fraction = args.shift_margin_fraction
        if not self.spef:
            raise SystemExit("clock tree check: give the parasitics of at least one corner (--spef CORNER=PATH)")
        if not self.sdc:
            raise SystemExit("clock tree check: give the SDC of at least one mode (--sdc MODE=PATH)")
        for mode in self.sdc:
            if mode not in self.clocks:
                raise SystemExit(f"clock tree check: name the clocks of mode {mode} (--clocks {mode}=CLOCK,...)")
        self.leaf_mode = args.leaf_mode or next(iter(self.sdc))
        if bool(self.reference_def) != bool(self.estimate):
            raise SystemExit("clock tree check: the leaf comparison takes both --reference-def and --estimate")
        if self.reference_def:
            if set(self.reference_spef) != set(self.spef):
                raise SystemExit(f"clock tree check: the reference layout needs parasitics at exactly the corners "
                                 f"{', '.join(self.spef)} (--reference-spef CORNER=PATH)")
            if self.leaf_mode not in self.sdc:
                raise SystemExit(f"clock tree check: the leaf mode {self.leaf_mode} has no SDC")

    def cell_lib(self, corner):
        return self.lib_dir / f"sky130_fd_sc_hd__{corner}.lib"


# Measurement

def run_session(inputs, mode, corner, work, def_path=None, sdc=None, spef=None):
    """One openroad session for one mode at one corner; returns its exit status, log and result."""
    name = f"{mode}_{corner}"
    log, result = work / f"{name}.log", work / f"{name}.tsv"
    result.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "CLOCK_TREE_MODE": mode,
        "CLOCK_TREE_CORNER": corner,
        "CLOCK_TREE_OUT": str(result),
        "CLOCK_TREE_ROOT": str(ROOT),
        "CLOCK_TREE_TECH_LEF": inputs.tech_lef,
        "CLOCK_TREE_CELL_LEF": inputs.cell_lef,
        "CLOCK_TREE_SRAM_LEF": str(inputs.sram_lef.resolve()),
        "CLOCK_TREE_DEF": str(Path(def_path or inputs.def_path).resolve()),
        "CLOCK_TREE_CELL_LIB": str(inputs.cell_lib(corner)),
        "CLOCK_TREE_SRAM_LIB": str(inputs.sram_lib.resolve()),
        "CLOCK_TREE_SDC": str(sdc or inputs.sdc[mode]),
        "CLOCK_TREE_SPEF": str(Path(spef or inputs.spef[corner]).resolve()),
    })
    command = [inputs.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=inputs.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            status = f"cannot start {inputs.openroad}: {error}"
    return status, log, result


def missing_inputs(inputs, mode, corner, def_path=None, sdc=None, spef=None):
    paths = [Path(def_path or inputs.def_path), inputs.sram_lef, inputs.sram_lib, Path(inputs.tech_lef),
             Path(inputs.cell_lef), inputs.cell_lib(corner), Path(sdc or inputs.sdc[mode]),
             Path(spef or inputs.spef[corner])]
    return [str(path) for path in paths if not path.is_file()]


@functools.lru_cache(maxsize=None)
def tied_pins(def_path):
    """Every instance pin on a net that a tie cell drives, as INSTANCE/PIN."""
    text = Path(def_path).read_text()
    ties = set(re.findall(rf"^\s*- (\S+) {TIE_MASTER} ", text, re.M))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise SystemExit(f"clock tree check: {def_path} has no NETS section")
    found = set()
    for match in re.finditer(r"^\s*- \S+((?:\s+\( \S+ \S+ \))+)", nets.group(1), re.M):
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(1))
        if any(inst in ties and pin in ("HI", "LO") for inst, pin in connections):
            found.update(f"{inst.replace(chr(92), '')}/{pin}" for inst, pin in connections)
    return frozenset(found)


# Judgement

def log_messages(log):
    """Warnings and errors of the session, each with the step it came from."""
    step = "layout"
    found = []
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("clock_tree: sdc begin"):
            step = "sdc"
        elif line.startswith("clock_tree: spef begin"):
            step = "spef"
        elif line.startswith("clock_tree: sdc end") or line.startswith("clock_tree: spef end"):
            step = "session"
        elif line.startswith("clock_tree: error:"):
            found.append((step, line[len("clock_tree: "):]))
        elif MESSAGE.search(line):
            found.append((step, line.strip()))
    return found


UNCONNECTED = {}


def read_result(path):
    clocks, pins, notes, unannotated, sources, unparsed, registers, unconnected = {}, [], {}, [], [], [], set(), []
    complete = False
    with open(path) as file:
        for row in csv.reader(file, delimiter="\t", quoting=csv.QUOTE_NONE):
            if row[0] == "clock":
                clocks[row[1]] = {"rise": float(row[2]), "fall": float(row[3])}
            elif row[0] == "pin":
                pins.append(row[1:])
            elif row[0] == "annotation":
                notes[row[1]] = int(row[2])
            elif row[0] == "source":
                sources.append((row[1], float(row[2]), float(row[3])))
            elif row[0] == "unannotated":
                unannotated.append(row[1])
            elif row[0] == "unconnected":
                unconnected.append(row[1])
            elif row[0] == "register":
                registers.add(row[1])
            elif row[0] == "unparsed":
                unparsed.append(f"{row[1]}: {row[2]}")
            elif row[0] == "end":
                complete = True
    return clocks, pins, notes, unannotated, sources, unparsed, registers, unconnected, complete


def middle_arrival(clocks, clock, source, early, late):
    """Mean of the early and late arrival at a clock pin, from the active edge of its clock."""
    return (float(early) + float(late)) / 2 - clocks[clock][source]


def judge(inputs, mode, corner, status, log, result, tied):
    """Rows of the table and the failures of one session."""
    failures = [(reason, f"{mode} {corner}: {text}") for reason, text in log_messages(log)]
    if status != 0:
        failures.append(("session", f"{mode} {corner}: openroad ended with {status}, see {log}"))
    if not Path(result).is_file():
        failures.append(("session", f"{mode} {corner}: no result written, see {log}"))
        return [], failures, None
    clocks, pins, notes, unannotated, sources, unparsed, registers, unconnected, complete = read_result(result)
    if unconnected:
        UNCONNECTED[str(result)] = unconnected
    if not complete:
        failures.append(("session", f"{mode} {corner}: the result is incomplete, see {log}"))
    if unparsed:
        failures.append(("session", f"{mode} {corner}: {len(unparsed)} arrival lines not understood, "
                                    f"first {unparsed[0]}"))
    for clock, early, late in sources:
        if early or late:
            failures.append(("source", f"{mode} {corner}: the SDC gives {clock} a source latency of {early:g} to "
                                       f"{late:g} ns, which the arrival would include"))

    # Parasitics
    if notes.get("clock drivers", 0) == 0:
        failures.append(("spef", f"{mode} {corner}: no clock network found to check the parasitics on"))
    if unannotated:
        failures.append(("spef", f"{mode} {corner}: {len(unannotated)} clock network drivers without parasitics, "
                                 f"first {unannotated[0]}"))

    # Sinks
    arrivals = {}
    unclocked = []
    counted = {"flip-flop": set(), "SRAM": set(), "latch": set(), "gate": set(), "root": set(), "spare": set()}
    reached = {}
    for label, cell, kind, branch, clock, source, early, late in pins:
        group = {"gate": "gate", "latch": "latch"}.get(kind, "SRAM" if cell == SRAM else "flip-flop")
        # A name alone is not enough, because a spare taken into the function by a later ECO keeps its name.
        if group == "flip-flop" and clock == "-" and SPARE.match(label) and label in tied:
            group = "spare"
        counted[group].add((label, cell))
        if group in ("flip-flop", "SRAM") and branch == "root":
            counted["root"].add(label)
        if group in ("gate", "spare"):
            continue
        if clock == "-":
            unclocked.append(label)
            continue
        if clock not in clocks:
            failures.append(("session", f"{mode} {corner}: {label} is timed by an unknown clock {clock}"))
            continue
        reached.setdefault(label, set()).add(clock)
        edge = clocks[clock][source]
        middle = middle_arrival(clocks, clock, source, early, late)
        arrivals.setdefault((group == "latch", clock), []).append(
            (middle, float(late) - edge, float(early) - edge, label))
    counted["shared"] = {label for label, names in reached.items() if len(names) > 1}
    sinks = {label for group in ("flip-flop", "SRAM", "latch") for label, _ in counted[group]}
    differ = sorted((registers ^ sinks) - {label for label, _ in counted["spare"]})
    if differ:
        failures.append(("sinks", f"{mode} {corner}: the timer's registers and the sinks found differ in "
                                  f"{len(differ)} pins, first {differ[0]}"))
    if unclocked:
        failures.append(("arrival", f"{mode} {corner}: {len(unclocked)} sinks without a clock arrival, "
                                    f"first {unclocked[0]}"))

    # Domains
    rows = []
    for clock in inputs.clocks[mode]:
        if clock not in clocks:
            failures.append(("clock", f"{mode} {corner}: the SDC defines no clock {clock}"))
    for latch, clock in sorted(arrivals, key=lambda key: (key[0], key[1] not in inputs.clocks[mode], key[1])):
        times = arrivals[(latch, clock)]
        first, last = min(times), max(times)
        skew = last[0] - first[0]
        late = max(time[1] for time in times)
        spread = late - min(time[2] for time in times)
        reasons = []
        if not latch:
            if skew > inputs.skew:
                reasons.append("skew")
            if last[0] > inputs.insertion:
                reasons.append("insertion")
        rows.append({"mode": mode, "corner": corner, "clock": clock + (" latches" if latch else ""),
                     "sinks": len(times), "min_ns": first[0], "max_ns": last[0], "skew_ns": skew,
                     "insertion_ns": last[0], "late_ns": late, "spread_ns": spread, "first": first[3], "last": last[3],
                     "verdict": "info" if latch else ("FAIL " + ",".join(reasons) if reasons else "PASS")})
        for reason in reasons:
            figure = skew if reason == "skew" else last[0]
            limit = inputs.skew if reason == "skew" else inputs.insertion
            failures.append((reason, f"{mode} {corner} {clock}: {reason} {figure:.3f} ns above {limit:.3f} ns "
                                     f"(earliest {first[3]}, latest {last[3]})"))
    for clock in inputs.clocks[mode]:
        if clock in clocks and (False, clock) not in arrivals:
            failures.append(("arrival", f"{mode} {corner}: clock {clock} reaches no sink"))
    return rows, failures, counted


def pin_summary(counted):
    def ports(group):
        return ", ".join(sorted({label.rsplit("/", 1)[1] for label, _ in counted[group]})) or "-"

    def cells(group):
        return ", ".join(sorted({cell for _, cell in counted[group]})) or "-"

    lines = [f"{len(counted['flip-flop'])} flip-flop clock pins ({ports('flip-flop')}), "
             f"{len(counted['SRAM'])} SRAM clock pins ({ports('SRAM')}), "
             f"{len(counted['root'])} of them on the ungated roots"]
    lines.append(f"not counted: {len(counted['gate'])} root clock gates ({cells('gate')} {ports('gate')})")
    if counted["spare"]:
        lines.append(f"not counted: {len(counted['spare'])} spare flip-flops, whose clock pins are tied")
    if counted["shared"]:
        lines.append(f"{len(counted['shared'])} sinks reached by more than one clock, counted in each")
    latches = f" ({cells('latch')}), shown apart" if counted["latch"] else ""
    lines.append(f"latches: {len(counted['latch'])}{latches}")
    return lines


# Report

COLUMNS = [("mode", "mode", "{}"), ("corner", "corner", "{}"), ("clock", "clock", "{}"), ("sinks", "sinks", "{}"),
           ("min_ns", "min ns", "{:.3f}"), ("max_ns", "max ns", "{:.3f}"), ("skew_ns", "skew ns", "{:.3f}"),
           ("insertion_ns", "insertion ns", "{:.3f}"), ("verdict", "verdict", "{}"),
           ("late_ns", "late max ns", "{:.3f}"), ("spread_ns", "late-early ns", "{:.3f}")]


def print_table(rows, out, columns=COLUMNS):
    cells = [[title for _, title, _ in columns]]
    cells += [["-" if row[key] is None else form.format(row[key]) for key, _, form in columns] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(columns))]
    for line in cells:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip(), file=out)


FIGURES = ("min_ns", "max_ns", "skew_ns", "insertion_ns", "late_ns", "spread_ns")


def write_summary(rows, failures, path, inputs):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["mode", "corner", "clock", "sinks", "min_ns", "max_ns", "skew_ns", "insertion_ns",
                         "late_max_ns", "late_early_skew_ns", "skew_limit_ns", "insertion_limit_ns", "verdict",
                         "earliest", "latest"])
        for row in rows:
            writer.writerow([row["mode"], row["corner"], row["clock"], row["sinks"]]
                            + [f"{row[key]:.4f}" for key in FIGURES]
                            + [inputs.skew, inputs.insertion, row["verdict"], row["first"], row["last"]])
        for reason, text in failures:
            writer.writerow([""] * 12 + [f"FAIL {reason}", text, ""])


def check(inputs, work, def_path=None, sdc=None, spef=None, modes=None, corners=None, jobs=None):
    """Measure every mode at every corner; return the rows, the failures and the pins counted."""
    work.mkdir(parents=True, exist_ok=True)
    modes = modes or list(inputs.sdc)
    corners = corners or list(inputs.spef)
    sessions = [(mode, corner) for mode in modes for corner in corners]
    failures = []
    runnable = []
    for mode, corner in sessions:
        missing = missing_inputs(inputs, mode, corner, def_path, sdc and sdc.get(mode), spef and spef.get(corner))
        for path in missing:
            failures.append(("input", f"{mode} {corner}: {path} is missing"))
        if not missing:
            runnable.append((mode, corner))
    with ThreadPoolExecutor(max_workers=max(1, jobs or inputs.jobs)) as pool:
        runs = {key: pool.submit(run_session, inputs, *key, work, def_path, sdc and sdc.get(key[0]),
                                 spef and spef.get(key[1])) for key in runnable}
    tied = tied_pins(Path(def_path or inputs.def_path).resolve()) if runnable else frozenset()
    rows, counted = [], {}
    for key in runnable:
        session_rows, session_failures, session_counted = judge(inputs, *key, *runs[key].result(), tied)
        rows += session_rows
        failures += session_failures
        if session_counted:
            counted.setdefault(key[0], {})[key[1]] = session_counted
    return rows, failures, counted


# Leaf shift against the plan

@functools.lru_cache(maxsize=None)
def def_nets(def_path):
    """Every net of the DEF by its name as written, with its INSTANCE/PIN connections."""
    text = Path(def_path).read_text()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise SystemExit(f"clock tree check: {def_path} has no NETS section")
    found = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", nets.group(1), re.M):
        connections = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        found[match.group(1)] = [f"{inst.replace(chr(92), '')}/{pin}" for inst, pin in connections if inst != "PIN"]
    return found


@functools.lru_cache(maxsize=None)
def pin_nets(def_path):
    """The net of every INSTANCE/PIN of the DEF."""
    return {label: name for name, labels in def_nets(def_path).items() for label in labels}


def sibling_leaves(nets, members, leaf):
    """The other nets driven from the net at the input of the leaf's driver."""
    drivers = [label.rsplit("/", 1)[0] for label in nets[leaf] if label.rsplit("/", 1)[1] in ("X", "Y")]
    parent = members.get(f"{drivers[0]}/A") if len(drivers) == 1 else None
    if parent is None:
        return []
    loads = [label.rsplit("/", 1)[0] for label in nets[parent] if label.rsplit("/", 1)[1] == "A"]
    return [members[f"{inst}/{pin}"] for inst in loads for pin in ("X", "Y")
            if f"{inst}/{pin}" in members and members[f"{inst}/{pin}"] != leaf]


def pin_arrivals(path):
    """Kind and arrival by clock of every clock pin of one session; None if the session did not finish."""
    if not Path(path).is_file():
        return None
    clocks, pins, *_, complete = read_result(path)
    if not complete:
        return None
    found = {}
    for label, cell, kind, branch, clock, source, early, late in pins:
        kind, times = found.setdefault(label.replace(chr(92), ""), (kind, {}))
        if clock != "-" and clock in clocks:
            times[clock] = middle_arrival(clocks, clock, source, early, late)
    return found


def read_estimate(path):
    """The leaves of the plan's clock estimate, each with the layout cells that the plan puts on it."""
    if not Path(path).is_file():
        return None, [("estimate", f"{path} is missing")]
    try:
        plan = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        return None, [("estimate", f"{path} is not JSON: {error}")]
    leaves = plan.get("clock_estimate") if isinstance(plan, dict) else None
    if not isinstance(leaves, list) or not leaves:
        return None, [("estimate", f"{path} lists no clock_estimate leaves")]
    cells = {}
    for item in plan.get("attachments", []):
        cells.setdefault(item.get("clock"), {})[item.get("register")] = item.get("instance")
    found, failures = [], []
    for index, item in enumerate(leaves):
        keys = ("leaf", "sinks", "wire_um", "load_ff", "shift_ps")
        if (not isinstance(item, dict) or any(key not in item for key in keys) or not isinstance(item["leaf"], str)
                or not isinstance(item["sinks"], list) or not isinstance(item["shift_ps"], (int, float))):
            failures.append(("estimate", f"{path}: clock_estimate entry {index} is not "
                                         f"{{leaf, sinks, wire_um, load_ff, shift_ps}}: {item!r}"))
            continue
        planned = cells.get(item["leaf"], {})
        instances = [planned.get(register) for register in item["sinks"]]
        found.append(dict(item, instances=instances if all(instances) else None))
    return found, failures


def shift_margin(inputs, estimate_ps):
    return max(inputs.margin_ps, inputs.margin_fraction * estimate_ps)


def compare_leaves(inputs, estimate_path, work, reference_work, def_path, mode, corners):
    """Rows of the leaf table and the failures: the shift of every listed leaf at every corner, this layout against
    the reference layout, over the sinks that the leaf holds in both."""
    leaves, failures = read_estimate(estimate_path)
    if leaves is None:
        return [], failures, []
    missing = [str(path) for path in (inputs.reference_def, def_path) if not Path(path).is_file()]
    if missing:
        return [], failures + [("leaf", f"no leaf is measured without the layout {path}") for path in missing], []
    layouts = {"reference": def_nets(Path(inputs.reference_def).resolve()),
               "checked": def_nets(Path(def_path).resolve())}
    members = pin_nets(Path(def_path).resolve())
    names = {item["leaf"] for item in leaves}
    rows, notes = [], []
    for corner in corners:
        arrivals = {"reference": pin_arrivals(reference_work / f"{mode}_{corner}.tsv"),
                    "checked": pin_arrivals(work / f"{mode}_{corner}.tsv")}
        if None in arrivals.values():
            which = " and ".join(f"the {name} layout" for name, found in arrivals.items() if found is None)
            failures.append(("leaf", f"{corner}: no complete {mode} session of {which}, so no leaf is measured"))
            continue
        def net_shifts(net):
            return [(arrivals["checked"][label][1][clock] - time) * 1000 for label in layouts["checked"][net]
                    if label in arrivals["reference"] and label in arrivals["checked"]
                    and arrivals["reference"][label][0] != "gate"
                    for clock, time in arrivals["reference"][label][1].items()
                    if clock in arrivals["checked"][label][1]]

        listed = set()
        for item in leaves:
            leaf = item["leaf"]
            where = f"{corner} {leaf}"
            absent = [name for name in layouts if leaf not in layouts[name]]
            if absent:
                failures.append(("leaf", f"{where}: no such net in the {' and '.join(absent)} layout"
                                         f"{'s' if len(absent) > 1 else ''}"))
                continue

            # Sinks of the leaf
            # A clock pin of the net that the timer does not list fails the leaf. The layout's and the timer's names
            # then differ, and the pin would otherwise drop out of the comparison unseen.
            sinks = {}
            for name in layouts:
                ports = {label.rsplit("/", 1)[1] for label in arrivals[name]}
                unknown = [label for label in layouts[name][leaf]
                           if label not in arrivals[name] and label.rsplit("/", 1)[1] in ports]
                if unknown:
                    failures.append(("leaf", f"{where}: {len(unknown)} clock pins on the net in the {name} layout "
                                             f"that the timer does not list, first {unknown[0]}"))
                sinks[name] = {label: arrivals[name][label][1] for label in layouts[name][leaf]
                               if label in arrivals[name] and arrivals[name][label][0] != "gate"}
            unclocked = sorted(label for name in sinks for label, times in sinks[name].items() if not times)
            if unclocked:
                failures.append(("leaf", f"{where}: {len(unclocked)} sinks without a clock arrival, "
                                         f"first {unclocked[0]}"))
            listed.update(sinks["reference"], sinks["checked"])
            common = sorted(set(sinks["reference"]) & set(sinks["checked"]))
            added = sorted(set(sinks["checked"]) - set(sinks["reference"]))
            lost = sorted(set(sinks["reference"]) - set(sinks["checked"]))
            if lost:
                failures.append(("leaf", f"{where}: lost {len(lost)} sinks of the reference layout, first {lost[0]}"))
            planned = item["instances"]
            if planned is not None and sorted(f"{inst.replace(chr(92), '')}/CLK" for inst in planned) != added:
                failures.append(("leaf", f"{where}: gains {', '.join(added) or 'no sink'}, the plan puts "
                                         f"{', '.join(planned)} on it"))
            elif len(added) != len(item["sinks"]):
                failures.append(("leaf", f"{where}: gains {len(added)} sinks, the plan lists {len(item['sinks'])}"))

            # Shift at each sink held in both
            shifts = []
            for label in common:
                for clock in sorted(set(sinks["reference"][label]) | set(sinks["checked"][label])):
                    if clock not in sinks["reference"][label] or clock not in sinks["checked"][label]:
                        failures.append(("leaf", f"{where}: {label} is timed by {clock} in one layout only"))
                        continue
                    before, after = sinks["reference"][label][clock], sinks["checked"][label][clock]
                    shifts.append(((after - before) * 1000, label, clock, before, after))
            if not shifts:
                failures.append(("leaf", f"{where}: no sink with a clock arrival in both layouts"))
                continue
            estimate = float(item["shift_ps"])
            limit = estimate + shift_margin(inputs, estimate)
            worst = max(shifts)
            # Unlisted leaves of the same parent show what moved above the leaf driver, for information.
            siblings = [shift for net in sibling_leaves(layouts["checked"], members, leaf) if net not in names
                        for shift in net_shifts(net)]
            sibling = sum(siblings) / len(siblings) if siblings else None
            added_times = [time for label in added for time in sinks["checked"][label].values()]
            row = {"leaf": leaf, "clock": ",".join(sorted({shift[2] for shift in shifts})), "corner": corner,
                   "common": len(common), "added": len(added), "planned": len(item["sinks"]),
                   "wire_um": float(item["wire_um"]), "load_ff": float(item["load_ff"]), "estimate_ps": estimate,
                   "limit_ps": limit, "mean_ps": sum(shift[0] for shift in shifts) / len(shifts),
                   "max_ps": worst[0], "min_ps": min(shifts)[0],
                   "before_ns": sum(shift[3] for shift in shifts) / len(shifts),
                   "after_ns": sum(shift[4] for shift in shifts) / len(shifts),
                   "added_ns": max(added_times) if added_times else None, "worst": worst[1],
                   "sibling_ps": sibling, "siblings": len(siblings),
                   "verdict": "FAIL shift" if worst[0] > limit else "PASS"}
            rows.append(row)
            if worst[0] > limit:
                failures.append(("shift", f"{where}: {worst[1]} moves by {worst[0]:.1f} ps, above the estimate of "
                                          f"{estimate:.1f} ps plus {limit - estimate:.1f} ps"))

        # Every other sink, for information
        others = [((arrivals["checked"][label][1][clock] - times[clock]) * 1000, label)
                  for label, (kind, times) in arrivals["reference"].items()
                  if kind != "gate" and label not in listed and label in arrivals["checked"]
                  for clock in times if clock in arrivals["checked"][label][1]]
        if others:
            others.sort()
            low, middle, high = others[0], others[len(others) // 2], others[-1]
            notes.append(f"sinks on other leaves at {corner}: {len(others)} in both layouts, shift from "
                         f"{low[0]:+.1f} ps ({low[1]}) to {high[0]:+.1f} ps ({high[1]}), median {middle[0]:+.1f} ps")
    return rows, failures, notes


def estimate_bias(rows):
    """Per corner, how far the measured shifts lie from the plan's estimates."""
    lines = []
    for corner in dict.fromkeys(row["corner"] for row in rows):
        chosen = [row for row in rows if row["corner"] == corner]
        estimated = sum(row["estimate_ps"] for row in chosen) / len(chosen)
        measured = sum(row["mean_ps"] for row in chosen) / len(chosen)
        errors = [row["mean_ps"] - row["estimate_ps"] for row in chosen]
        ratio = f" ({measured / estimated:.2f} of it)" if estimated > 0 else ""
        lines.append(f"estimate at {corner}: over {len(chosen)} leaves the mean shift is {measured:.1f} ps against an "
                     f"estimate of {estimated:.1f} ps on average{ratio}, mean shift minus estimate from "
                     f"{min(errors):+.1f} to {max(errors):+.1f} ps, largest sink shift minus estimate up to "
                     f"{max(row['max_ps'] - row['estimate_ps'] for row in chosen):+.1f} ps")
        local = [row for row in chosen if row["sibling_ps"] is not None]
        if local:
            above = sum(row["sibling_ps"] for row in local) / len(local)
            own = sum(row["mean_ps"] - row["sibling_ps"] for row in local) / len(local)
            planned = sum(row["estimate_ps"] for row in local) / len(local)
            lines.append(f"estimate at {corner}: {len(local)} leaves have unlisted siblings, which move by "
                         f"{above:.1f} ps on average, and the leaves' own shift beyond them is {own:.1f} ps against an "
                         f"estimate of {planned:.1f} ps")
    return lines


LEAF_COLUMNS = [("leaf", "leaf", "{}"), ("clock", "clock", "{}"), ("corner", "corner", "{}"),
                ("common", "sinks", "{}"), ("added", "added", "{}"), ("estimate_ps", "estimate ps", "{:.1f}"),
                ("limit_ps", "limit ps", "{:.1f}"), ("mean_ps", "mean shift ps", "{:.1f}"),
                ("max_ps", "max shift ps", "{:.1f}"), ("min_ps", "min shift ps", "{:.1f}"),
                ("before_ns", "before ns", "{:.3f}"), ("after_ns", "after ns", "{:.3f}"),
                ("added_ns", "added ns", "{:.3f}"), ("sibling_ps", "siblings ps", "{:.1f}"),
                ("verdict", "verdict", "{}")]


def write_leaf_table(rows, failures, path):
    keys = ["leaf", "clock", "corner", "common", "added", "planned", "wire_um", "load_ff", "estimate_ps", "limit_ps",
            "mean_ps", "max_ps", "min_ps", "before_ns", "after_ns", "added_ns", "siblings", "sibling_ps", "worst",
            "verdict"]
    titles = ["leaf", "clock", "corner", "sinks_in_both", "sinks_added", "sinks_planned", "plan_wire_um",
              "plan_load_ff", "estimate_ps", "limit_ps", "mean_shift_ps", "max_shift_ps", "min_shift_ps",
              "before_mean_ns", "after_mean_ns", "added_latest_ns", "sibling_sinks", "sibling_mean_shift_ps",
              "worst_sink", "verdict"]
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(titles)
        for row in rows:
            writer.writerow([f"{row[key]:.4f}" if isinstance(row[key], float) else
                             ("" if row[key] is None else row[key]) for key in keys])
        for reason, text in failures:
            writer.writerow([""] * (len(keys) - 2) + [text, f"FAIL {reason}"])


def leaf_rule(inputs):
    return (f"A leaf's shift is the arrival at one of its sinks in this layout minus the arrival at the same sink in "
            f"{inputs.reference_def}, in mode {inputs.leaf_mode}, over the sinks that the leaf holds in both. A leaf "
            f"fails when its largest shift at any corner exceeds the plan's estimate by more than "
            f"max({inputs.margin_ps:g} ps, {inputs.margin_fraction:g} x estimate), and when it cannot be measured: "
            f"a net missing, a session not complete, a sink lost or unclocked, or other sinks gained than the plan "
            f"lists. The plan estimates the shift at the slow corner, and the same figure bounds the other corners. "
            f"The siblings column, the mean shift on the unlisted leaves driven from the same parent net, is for "
            f"information only.")


def report_leaves(inputs, rows, reference_rows, notes, out):
    print(file=out)
    print(f"clock leaves against {inputs.reference_def} and the estimate in {inputs.estimate}", file=out)
    print(leaf_rule(inputs), file=out)
    print(file=out)
    print_table(rows, out, LEAF_COLUMNS)
    print(file=out)
    for line in estimate_bias(rows) + notes:
        print(line, file=out)
    if reference_rows:
        print(file=out)
        print(f"reference layout {inputs.reference_def} in mode {inputs.leaf_mode}, for comparison:", file=out)
        print_table(reference_rows, out)


def reference_problems(failures):
    """Failures of the reference sessions that spoil the measurement. Its own skew and insertion are only shown."""
    return [("reference", f"{reason}: {text}") for reason, text in failures
            if reason not in ("skew", "insertion")]


def check_leaves(inputs, work, reference_work, estimate, def_path, corners, jobs=None):
    """Measure the reference layout in the leaf mode and compare every listed leaf with this layout."""
    reference_rows, reference_failures, _ = check(inputs, reference_work, def_path=inputs.reference_def,
                                                  spef=inputs.reference_spef, modes=[inputs.leaf_mode],
                                                  corners=corners, jobs=jobs)
    rows, failures, notes = compare_leaves(inputs, estimate, work, reference_work, def_path, inputs.leaf_mode,
                                           corners)
    return rows, reference_problems(reference_failures) + failures, reference_rows, notes


def report(inputs, rows, failures, counted, out, work=None, leaves=None):
    print(f"clock tree check of {inputs.def_path}", file=out)
    print(f"Arrival is the mean of the early and late arrival at a sink's active clock edge. Skew is held to "
          f"{inputs.skew:.3f} ns and insertion delay to {inputs.insertion:.3f} ns.", file=out)
    print("The last two columns are for information only: the latest late arrival, and the latest late minus the "
          "earliest early arrival.", file=out)
    print(file=out)
    print_table(rows, out)
    print(file=out)
    for mode, by_corner in counted.items():
        summaries = {corner: pin_summary(pins) for corner, pins in by_corner.items()}
        if len({tuple(lines) for lines in summaries.values()}) == 1:
            summaries = {"every corner": next(iter(summaries.values()))}
        for corner, lines in summaries.items():
            print(f"sinks of {mode} at {corner}: " + "; ".join(lines), file=out)
    for row in rows:
        if row["verdict"] != "info":
            print(f"{row['mode']} {row['corner']} {row['clock']}: earliest {row['first']}, latest {row['last']}",
                  file=out)
    outputs = sorted({output for path, listed in UNCONNECTED.items() for output in listed
                      if work is None or Path(path).parent == work})
    if outputs:
        print(f"clock cell outputs with no net, not counted as drivers: {len(outputs)} ({', '.join(outputs[:4])}"
              f"{', ...' if len(outputs) > 4 else ''})", file=out)
    if inputs.estimate:
        report_leaves(inputs, *leaves, out)
        print(file=out)
    for reason, text in failures:
        print(f"FAIL {reason}: {text}", file=out)
    print("clock tree check: " + ("FAIL" if failures else "PASS"), file=out)


# Self-test

def leaf_driver(text, sinks, only):
    """The first buffer of the master pattern only that drives a clock net holding a sink pin that matches sinks
    (a pattern of 'INSTANCE PIN'), with its master."""
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    masters = dict(re.findall(r"^\s*- (\S+) (sky130_fd_sc_hd__\w+) ", text, re.M))
    for net in re.split(r";\s*$", nets, flags=re.M):
        head = net.split(" + ")[0]
        if not re.search(rf"\( {sinks} \)", head):
            continue
        drivers = re.findall(r"\( (\S+) (X|Y) \)", head)
        if len(drivers) == 1 and re.match(only, masters.get(drivers[0][0], "")):
            return drivers[0][0], masters[drivers[0][0]]
    raise SystemExit(f"self-test: no net of a sink {sinks!r} is driven by a cell of {only!r}")


def scaled_resistance(text, net, factor):
    """The SPEF with every resistor of one net's D_NET multiplied by factor."""
    spelled = {net, re.sub(r"([^A-Za-z0-9_\\])", r"\\\1", net)}
    index = re.search(rf"^(\*\d+)\s+(?:{'|'.join(map(re.escape, spelled))})\s*$", text, re.M)
    key = index.group(1) if index else net
    block = re.search(rf"^\*D_NET {re.escape(key)}\s.*?^\*END\s*$", text, re.M | re.S)
    if not block:
        raise SystemExit(f"self-test: no D_NET of {net} in the parasitics")
    lines, section, count = [], None, 0
    for line in block.group(0).split("\n"):
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
        elif section == "*RES" and len(words) == 4:
            line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:g}"
            count += 1
        lines.append(line)
    if not count:
        raise SystemExit(f"self-test: the D_NET of {net} has no resistors")
    return text[:block.start()] + "\n".join(lines) + text[block.end():]


def mutate(case, inputs, corner, mode, work):
    """Write the bad inputs of one case into work; return the DEF, SDC, SPEF and estimate to read."""
    paths = {"def": inputs.def_path, "sdc": inputs.sdc[mode], "spef": inputs.spef[corner], "estimate": inputs.estimate}
    for edit in case["edit"]:
        kind = edit["file"]
        source = paths[kind]
        target = work / f"{case['name']}.{kind}"
        if edit.get("remove"):
            target.unlink(missing_ok=True)
        elif "slow_driver_of" in edit:
            text = Path(source).read_text()
            inst, master = leaf_driver(text, edit["slow_driver_of"], edit["only"])
            pattern = rf"^(\s*- {re.escape(inst)} )(sky130_fd_sc_hd__\w+)( )"
            print(f"self-test {case['name']}: {inst} ({master}) becomes {edit['master']}")
            target.write_text(re.sub(pattern, rf"\g<1>{edit['master']}\g<3>", text, count=1, flags=re.M))
        elif "scale_leaf_resistance" in edit:
            leaves, problems = read_estimate(inputs.estimate)
            if leaves is None or problems:
                raise SystemExit(f"self-test {case['name']}: cannot read the estimate {inputs.estimate}")
            leaf = leaves[edit.get("leaf", 0)]["leaf"]
            print(f"self-test {case['name']}: the resistors of {leaf} grow {edit['scale_leaf_resistance']:g} times")
            target.write_text(scaled_resistance(Path(source).read_text(), leaf, edit["scale_leaf_resistance"]))
        else:
            text = Path(source).read_text()
            changed, count = re.subn(edit["find"], edit["replace"], text, count=1, flags=re.M)
            if count != 1:
                raise SystemExit(f"self-test {case['name']}: the pattern {edit['find']!r} matches nothing in {source}")
            target.write_text(changed)
        paths[kind] = target
    return paths


def self_test(inputs, case_dir, work):
    """Each bad input must fail for the reason named, which the inputs as given must not."""
    cases = tomllib.loads((Path(case_dir) / "cases.toml").read_text())["case"]
    if inputs.estimate:
        cases += tomllib.loads((Path(case_dir) / "leaf_shift.toml").read_text())["case"]
    mode, corner = cases[0]["mode"], cases[0]["corner"]
    if any((case["mode"], case["corner"]) != (mode, corner) for case in cases):
        raise SystemExit("self-test: every case must use the same mode and corner")
    if inputs.estimate and mode != inputs.leaf_mode:
        raise SystemExit(f"self-test: the cases run in mode {mode}, the leaves are compared in {inputs.leaf_mode}")
    work.mkdir(parents=True, exist_ok=True)
    made = {case["name"]: mutate(case, inputs, corner, mode, work) for case in cases}

    # A case that edits only the estimate reads the sessions of the unchanged layout.
    cases_by_name = {case["name"]: case for case in cases}

    def session_of(name):
        if name == "unchanged" or all(edit["file"] == "estimate" for edit in cases_by_name[name]["edit"]):
            return "unchanged"
        return name

    def run(name):
        if name == "unchanged":
            return check(inputs, work / name, modes=[mode], corners=[corner], jobs=1)
        if name == "reference":
            return check(inputs, work / name, def_path=inputs.reference_def, spef=inputs.reference_spef,
                         modes=[mode], corners=[corner], jobs=1)
        paths = made[name]
        return check(inputs, work / name, def_path=paths["def"], sdc={mode: paths["sdc"]},
                     spef={corner: paths["spef"]}, modes=[mode], corners=[corner], jobs=1)

    names = ["unchanged"] + (["reference"] if inputs.estimate else [])
    names += [case["name"] for case in cases if session_of(case["name"]) == case["name"]]
    with ThreadPoolExecutor(max_workers=max(1, inputs.jobs)) as pool:
        sessions = dict(zip(names, pool.map(run, names)))

    # Leaves of each case against the reference layout
    results = {}
    for name in ["unchanged"] + list(cases_by_name):
        rows, failures, counted = sessions[session_of(name)]
        failures = list(failures)
        if inputs.estimate:
            paths = made.get(name, {"def": inputs.def_path, "estimate": inputs.estimate})
            _, leaf_failures, _ = compare_leaves(inputs, paths["estimate"], work / session_of(name),
                                                 work / "reference", paths["def"], mode, [corner])
            failures += reference_problems(sessions["reference"][1]) + leaf_failures
        results[name] = (rows, failures, counted)

    rows, baseline, _ = results["unchanged"]
    print_table(rows, sys.stdout)
    for reason, text in baseline:
        print(f"unchanged layout: FAIL {reason}: {text}")

    # A case can name the first listed leaf as {leaf}, to tell its fault apart from a real shift on another leaf.
    first = read_estimate(inputs.estimate)[0] if inputs.estimate else None
    leaf = first[0]["leaf"] if first else "{leaf}"

    def hits(case, failures):
        where = case.get("where", "").replace("{leaf}", leaf)
        return [text for reason, text in failures if reason == case["expect"] and where in text]

    caught = 0
    for case in cases:
        rows, failures, _ = results[case["name"]]
        if hits(case, baseline):
            print(f"self-test {case['name']}: the unchanged inputs fail for {case['expect']} already")
        elif hits(case, failures):
            print(f"self-test {case['name']}: fails as expected ({case['expect']}), {hits(case, failures)[0]}")
            caught += 1
        else:
            reasons = sorted({reason for reason, _ in failures}) or "none"
            print(f"self-test {case['name']}: NOT caught, failures: {reasons}")
            for reason, text in failures:
                print(f"    FAIL {reason}: {text}")
    for paths in made.values():
        for path in paths.values():
            if path and Path(path).parent == work:
                Path(path).unlink(missing_ok=True)
    print(f"self-test: {caught} of {len(cases)} bad inputs caught")
    print("clock tree self-test: " + ("PASS" if caught == len(cases) else "FAIL"))
    return 0 if caught == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--spef", action="append", metavar="CORNER=PATH")
    parser.add_argument("--sdc", action="append", metavar="MODE=PATH")
    parser.add_argument("--clocks", action="append", metavar="MODE=CLOCK,...")
    parser.add_argument("--skew-ns", type=float, required=True)
    parser.add_argument("--insertion-ns", type=float, required=True)
    parser.add_argument("--platform-config",
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/config.mk")
    parser.add_argument("--lib-dir",
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", required=True, help="folder for the logs, the sinks and clock_tree.csv")
    parser.add_argument("--self-test", metavar="CASES")
    parser.add_argument("--reference-def", help="layout before a metal-only fix, to compare the clock leaves with")
    parser.add_argument("--reference-spef", action="append", metavar="CORNER=PATH")
    parser.add_argument("--estimate", help="the fix plan's used spares, whose clock_estimate lists the leaves")
    parser.add_argument("--leaf-mode", help="mode in which the leaves are compared, the first of --sdc unless given")
    parser.add_argument("--shift-margin-ps", type=float, default=10.0)
    parser.add_argument("--shift-margin-fraction", type=float, default=0.5)
    args = parser.parse_args()
    inputs = Inputs(args)
    out = Path(args.out)
    if shutil.which(inputs.openroad) is None:
        print(f"FAIL session: {inputs.openroad} is not installed")
        print("clock tree " + ("self-test" if args.self_test else "check") + ": FAIL")
        return 1

    if args.self_test:
        return self_test(inputs, args.self_test, out / "self_test")

    rows, failures, counted = check(inputs, out / "sessions")
    leaves = None
    if inputs.estimate:
        leaf_rows, leaf_failures, reference_rows, notes = check_leaves(
            inputs, out / "sessions", out / "reference", inputs.estimate, inputs.def_path, list(inputs.spef))
        write_leaf_table(leaf_rows, leaf_failures, out / "leaf_shift.csv")
        failures += leaf_failures
        leaves = (leaf_rows, reference_rows, notes)
    write_summary(rows, failures, out / "clock_tree.csv", inputs)
    report(inputs, rows, failures, counted, sys.stdout, out / "sessions", leaves)
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"FAIL input: {stop.code.removeprefix('clock tree check: ')}")
            print("clock tree " + ("self-test" if "--self-test" in sys.argv else "check") + ": FAIL")
            sys.exit(1)
        raise
