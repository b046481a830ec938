#!/usr/bin/env python3
"""Time recovery and removal on every reset net of the routed loess_tpg layout, with no exception on any."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from clock_tree import pairs, platform_lefs

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "checks" / "reset_timing.tcl"
DOMAINS = {"core": "clk_core", "ro": "clk_ro", "ref": "clk_ref"}
TREES = "abcd"
MESSAGE = re.compile(r"\[(ERROR|CRITICAL)\b|^Error\b")


# Sessions

class Inputs:
    def __init__(self, args):
        self.def_path = Path(args.def_path)
        self.sram_lef = Path(args.sram_lef)
        self.sram_lib = Path(args.sram_lib)
        self.tech_lef, self.cell_lef = platform_lefs(args.platform_config)
        self.lib_dir = Path(args.lib_dir)
        self.spef = {corner: Path(path) for corner, path in pairs(args.spef, "--spef").items()}
        self.sdc = {mode: Path(path).resolve() for mode, path in pairs(args.sdc, "--sdc").items()}
        self.openroad = args.openroad
        self.timeout = args.timeout
        self.jobs = args.jobs
        self.unloaded = set(args.unloaded or [])
        self.kill_synchronized = args.kill_synchronized
        if not self.spef or not self.sdc:
            raise SystemExit("reset timing: give every corner's parasitics (--spef) and every mode's SDC (--sdc)")

    def cell_lib(self, corner):
        return self.lib_dir / f"sky130_fd_sc_hd__{corner}.lib"


def run_session(inputs, mode, corner, work, sdc=None):
    """One openroad session for one mode at one corner; returns its exit status, log and result."""
    work.mkdir(parents=True, exist_ok=True)
    log, result = work / f"{mode}_{corner}.log", work / f"{mode}_{corner}.tsv"
    result.unlink(missing_ok=True)
    paths = {
        "DEF": inputs.def_path, "SRAM_LEF": inputs.sram_lef, "SRAM_LIB": inputs.sram_lib,
        "TECH_LEF": Path(inputs.tech_lef), "CELL_LEF": Path(inputs.cell_lef), "CELL_LIB": inputs.cell_lib(corner),
        "SDC": Path(sdc or inputs.sdc[mode]), "SPEF": inputs.spef[corner],
    }
    missing = [str(path) for path in paths.values() if not path.is_file()]
    if missing:
        return f"missing input {', '.join(missing)}", log, result
    env = dict(os.environ)
    env.update({f"RESET_TIMING_{key}": str(path.resolve()) for key, path in paths.items()})
    env.update({"RESET_TIMING_MODE": mode, "RESET_TIMING_CORNER": corner, "RESET_TIMING_OUT": str(result),
                "RESET_TIMING_ROOT": str(ROOT)})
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


# Reading a session

class Session:
    def __init__(self, path):
        self.exceptions = {}
        self.syncs = {}
        self.pins = {}
        self.loads = []
        self.inputs = defaultdict(list)
        self.untraced = []
        self.tied = []
        self.matches = {}
        self.bounds = defaultdict(list)
        self.ends = defaultdict(list)
        self.constant = None
        self.complete = False
        for line in Path(path).read_text().splitlines():
            row = line.split("\t")
            kind = row[0]
            if kind == "exception":
                self.exceptions[int(row[1])] = (row[2], row[3])
            elif kind == "sync":
                self.syncs[row[1]] = (row[2], row[3], row[4].split(",") if row[4] else [])
            elif kind == "pin":
                self.pins[row[2]] = (row[1], row[3].split(",") if row[3] else [])
            elif kind == "load":
                self.loads.append((row[1], row[2]))
            elif kind == "input":
                self.inputs[(row[1], row[2])].append(row[3])
            elif kind == "untraced":
                self.untraced.append(row[1])
            elif kind == "tied":
                self.tied.append(row[1])
            elif kind == "constant":
                self.constant = int(row[1])
            elif kind == "match":
                self.matches[int(row[1])] = (int(row[2]), int(row[3]), int(row[4]), row[5])
            elif kind == "bound":
                self.bounds[(row[1], row[2])].append((int(row[3]), int(row[4]), row[5].split(",")))
            elif kind == "end" and len(row) == 1:
                self.complete = True
            elif kind == "end":
                self.ends[(row[1], row[2])].append({"side": row[3], "kind": row[4], "slack": float(row[5]),
                                                     "source": row[6]})


def log_errors(log):
    if not Path(log).is_file():
        return []
    lines = Path(log).read_text(errors="replace").splitlines()
    return [line.strip() for line in lines if line.startswith("reset_timing: error:") or MESSAGE.search(line)]


KILL_SYNC = re.compile(r"^u_root_(\w+)\.u_kill_sync_([abc])\.stage[12]\b")


def judge(mode, corner, status, log, result, unloaded=(), kill_synchronized=False):
    """The session's figures and its failures."""
    where = f"{mode} {corner}"
    failures = [("session", f"{where}: {text}") for text in log_errors(log)]
    if status != 0:
        failures.append(("session", f"{where}: openroad ended with {status}, see {log}"))
    if not Path(result).is_file():
        failures.append(("section", f"{where}: no result written, see {log}"))
        return None, failures
    session = Session(result)
    if not session.complete:
        failures.append(("section", f"{where}: the result ends early, see {log}"))
    if session.constant is None:
        failures.append(("section", f"{where}: no case analysis section"))

    # Synchronizers and their trees
    found = {(domain, tree) for domain, tree, _ in session.syncs.values()}
    for domain in DOMAINS:
        for tree in TREES:
            if (domain, tree) not in found:
                failures.append(("section", f"{where}: no synchronizer of tree {tree.upper()} in domain {domain}"))
    pins_of = defaultdict(list)
    for pin, (sync, _) in session.pins.items():
        pins_of[sync].append(pin)
    for sync in session.syncs:
        given = any(sync.startswith(prefix) for prefix in unloaded)
        if not pins_of[sync] and not given:
            failures.append(("section", f"{where}: {sync} releases no clear or set pin"))
        if pins_of[sync] and given:
            failures.append(("section", f"{where}: {sync} releases {len(pins_of[sync])} pins, but is given as "
                                        f"releasing none"))
    for prefix in sorted(unloaded):
        if not any(sync.startswith(prefix) for sync in session.syncs):
            failures.append(("section", f"{where}: {prefix}, given as releasing no pin, names no synchronizer"))
    if session.untraced:
        failures.append(("untraced", f"{where}: {len(session.untraced)} clear or set pins on no traced reset net "
                                     f"and not tied, first {session.untraced[0]}"))
    for key in (("port", name) for name in ("rst_core_n", "rst_ro_n", "rst_ref_n")):
        if key not in session.inputs:
            failures.append(("section", f"{where}: reset port {key[1]} reaches no synchronizer"))

    # The kill in step with the root clocks: each kill copy reaches only the reset synchronizer of its own letter in
    # a root, and every root has all three, so that the root's clears are reset-tree pins timed like any other.
    if kill_synchronized:
        kill_trees = {(domain, tree) for domain, tree, _ in session.syncs.values() if tree.startswith("kill_")}
        for domain in ("core", "ro"):
            for letter in "abc":
                if (domain, f"kill_{letter}") not in kill_trees:
                    failures.append(("kill", f"{where}: the {domain} root has no kill synchronizer {letter}"))
        for (group, name), pins in session.inputs.items():
            if group != "kill":
                continue
            letter = re.search(r"copy_([abc])\b", name)
            for pin in pins:
                match = KILL_SYNC.match(pin)
                if not match or not letter or match.group(2) != letter.group(1):
                    failures.append(("kill", f"{where}: kill {name} clears {pin}, which is not a kill synchronizer "
                                             f"of its own letter"))
                    break

    # Exceptions
    for index in session.exceptions:
        if index not in session.matches:
            failures.append(("section", f"{where}: exception {index} was not matched against the trees"))
    for index, (count, late, early, first) in session.matches.items():
        if count:
            failures.append(("exception", f"{where}: {session.exceptions[index][1]} matches {count} reset-tree "
                                          f"pins ({late} recovery, {early} removal), for example {first}"))

    # Recovery and removal from each tree's own synchronizer
    unconstrained = []
    for pin, (sync, _) in session.pins.items():
        ends = session.ends.get(("tree", pin), [])
        for side, role in (("max", "recovery"), ("min", "removal")):
            own = [end for end in ends if end["side"] == side and end["source"] == sync]
            if not own or own[0]["kind"] != role:
                kind = own[0]["kind"] if own else "no check"
                unconstrained.append(f"{pin} {role}: {kind}")
            elif own[0]["slack"] < 0:
                failures.append(("slack", f"{where}: {role} slack {own[0]['slack']:.3f} ns at {pin} from {sync}"))
    if unconstrained:
        failures.append(("unconstrained", f"{where}: {len(unconstrained)} recovery or removal checks missing or "
                                          f"replaced on reset-tree pins, first {unconstrained[0]}"))
    return session, failures


# Tables

def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headers, *rows]:
        for number, cell in enumerate(row):
            lines.append(f"   {'* -' if number == 0 else '  -'} {cell}")
    return lines + [""]


def figure(value):
    return "-" if value is None else f"{value:+.3f}"


def worst(ends, sync_of, pins, side):
    values = []
    for pin in pins:
        values += [end["slack"] for end in ends.get(("tree", pin), [])
                   if end["side"] == side and end["source"] == sync_of[pin]]
    return min(values) if values else None


def tree_rows(sessions):
    """One row for each mode and domain: pins, then recovery and removal at each corner."""
    rows = []
    corners = list(dict.fromkeys(corner for _, corner in sessions))
    for mode in dict.fromkeys(mode for mode, _ in sessions):
        for domain, clock in DOMAINS.items():
            counts, late, early, clocks = set(), [], [], set()
            for corner in corners:
                session = sessions.get((mode, corner))
                if session is None:
                    late.append("-")
                    early.append("-")
                    continue
                sync_of = {pin: sync for pin, (sync, _) in session.pins.items()}
                pins = [pin for pin, (sync, _) in session.pins.items() if session.syncs[sync][0] == domain]
                counts.add(len(pins))
                clocks |= {name for pin in pins for name in session.pins[pin][1]}
                late.append(figure(worst(session.ends, sync_of, pins, "max")))
                early.append(figure(worst(session.ends, sync_of, pins, "min")))
            count = str(counts.pop()) if len(counts) == 1 else "differs"
            rows.append([mode, f"{clock} ({', '.join(sorted(clocks)) or 'no clock'})", count, *late, *early])
    return rows, corners


def count_rows(sessions):
    rows = []
    for mode in dict.fromkeys(mode for mode, _ in sessions):
        session = next(value for (name, _), value in sessions.items() if name == mode)
        counts = defaultdict(int)
        crossing = defaultdict(int)
        for pin, (sync, clocks) in session.pins.items():
            domain, tree, sync_clocks = session.syncs[sync]
            counts[(domain, tree)] += 1
            if set(clocks) != set(sync_clocks):
                crossing[domain] += 1
        for domain, clock in DOMAINS.items():
            kill = sum(count for (name, tree), count in counts.items()
                       if name == domain and tree.startswith(("kill_", "watch_")))
            rows.append([mode, clock] + [str(counts[(domain, tree)]) for tree in TREES] + [str(kill)]
                        + [str(sum(count for (name, _), count in counts.items() if name == domain)),
                           str(crossing[domain])])
    return rows


def command_text(text):
    return " ".join(re.sub(r"\\\s+", " ", text).split())


def sdc_lines(path, texts):
    """Line of each exception's text in its SDC, in order, with continued lines joined."""
    commands, pending, first = [], "", 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending:
            first = number
        pending += line + "\n"
        if not line.rstrip().endswith("\\"):
            commands.append((first, command_text(pending)))
            pending = ""
    found, start = [], 0
    for text in texts:
        index = next((index for index in range(start, len(commands)) if commands[index][1] == command_text(text)), None)
        found.append("-" if index is None else str(commands[index][0]))
        start = start if index is None else index + 1
    return found


def exception_rows(sessions, sdc):
    rows = []
    for mode in dict.fromkeys(mode for mode, _ in sessions):
        chosen = {corner: session for (name, corner), session in sessions.items() if name == mode}
        first = next(iter(chosen.values()))
        indexes = sorted(first.exceptions)
        lines = sdc_lines(sdc[mode], [first.exceptions[index][1] for index in indexes])
        for index, line in zip(indexes, lines):
            counts = {session.matches.get(index, (None,))[0] for session in chosen.values()}
            count = str(counts.pop()) if len(counts) == 1 else "differs: " + ", ".join(map(str, sorted(counts)))
            rows.append([mode, line, f"``{command_text(first.exceptions[index][1])}``", count])
    return rows


def input_rows(sessions):
    rows = []
    modes = list(dict.fromkeys(mode for mode, _ in sessions))
    corners = list(dict.fromkeys(corner for _, corner in sessions))
    keys = list(dict.fromkeys(key for session in sessions.values() for key in session.inputs))
    for mode in modes:
        for group, name in keys:
            chosen = [sessions.get((mode, corner)) for corner in corners]
            session = next((value for value in chosen if value and (group, name) in value.inputs), None)
            if session is None:
                continue
            pins = session.inputs[(group, name)]
            bounds = []
            for index, count, checks in session.bounds.get((group, name), []):
                bounds.append(f"``{command_text(session.exceptions[index][1])}`` ({', '.join(checks)})")
            slacks = []
            for value in chosen:
                if value is None:
                    slacks.append("-")
                    continue
                cells = []
                for side in ("max", "min"):
                    ends = [end for pin in pins for end in value.ends.get((group, pin), []) if end["side"] == side]
                    kinds = ", ".join(sorted({end["kind"] for end in ends}))
                    cells.append(f"{min(end['slack'] for end in ends):+.3f} ({kinds})" if ends else "no check")
                slacks.append(" / ".join(cells))
            source = name.replace("$_DFF_PP0_", "")
            rows.append([mode, f"{source} ({group})", str(len(pins)), "; ".join(bounds) or "none", *slacks])
    return rows, corners


def write_report(inputs, sessions, failures, path):
    lines = ["Reset nets: recovery and removal", "=" * 32, "",
             f"Layout {inputs.def_path}, parasitics {', '.join(str(path) for path in inputs.spef.values())}.",
             "Slack in ns, worst over the reset-tree pins, each timed from its own synchronizer.", ""]
    rows, corners = tree_rows(sessions)
    lines += table(["Mode", "Domain (clock at the pins)", "Pins"] + [f"Recovery {corner}" for corner in corners]
                   + [f"Removal {corner}" for corner in corners], rows)
    lines += ["Reset-tree pins by tree (the same at every corner), and those clocked apart from their synchronizer.", ""]
    lines += table(["Mode", "Domain", "A", "B", "C", "D", "Kill and watch", "All", "Other clock"], count_rows(sessions))
    lines += ["Timing exceptions of each mode and the reset-tree pins that each matches, at every corner.", ""]
    lines += table(["Mode", "Line", "Exception", "Reset-tree pins"], exception_rows(sessions, inputs.sdc),
                   [8, 6, 70, 16])
    rows, corners = input_rows(sessions)
    lines += ["Asynchronous inputs: the clear pins of the synchronizers that each reaches, the exceptions that bound "
              "it, and the worst late and early slack at each corner.", ""]
    lines += table(["Mode", "Input", "Pins", "Bound", *corners], rows)
    if failures:
        lines += ["Failures:", ""] + [f"- {reason}: {text}" for reason, text in failures] + [""]
    lines.append("reset timing check: " + ("FAIL" if failures else "PASS"))
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def check(inputs, work, modes=None, corners=None, sdc=None, jobs=None):
    modes = modes or list(inputs.sdc)
    corners = corners or list(inputs.spef)
    keys = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=max(1, jobs or inputs.jobs)) as pool:
        runs = {key: pool.submit(run_session, inputs, *key, work, sdc and sdc.get(key[0])) for key in keys}
    sessions, failures = {}, []
    for key in keys:
        session, session_failures = judge(*key, *runs[key].result(), inputs.unloaded, inputs.kill_synchronized)
        failures += session_failures
        if session is not None:
            sessions[key] = session
    return sessions, failures


# Self-test

def self_test(inputs, case_dir, work):
    """Each bad SDC must fail for the reason named, which the SDC as given must not."""
    cases = tomllib.loads((Path(case_dir) / "cases.toml").read_text())["case"]
    mode, corner = cases[0]["mode"], cases[0]["corner"]
    if any((case["mode"], case["corner"]) != (mode, corner) for case in cases):
        raise SystemExit("reset timing self-test: every case must use the same mode and corner")
    work.mkdir(parents=True, exist_ok=True)
    sdcs = {}
    for case in cases:
        text = inputs.sdc[mode].read_text()
        if "find" in case:
            text, count = re.subn(case["find"], case["replace"], text, count=1, flags=re.M)
            if count != 1:
                raise SystemExit(f"reset timing self-test {case['name']}: {case['find']!r} matches nothing")
        text += case.get("append", "")
        sdcs[case["name"]] = work / f"{case['name']}.sdc"
        sdcs[case["name"]].write_text(text)

    def run(name):
        sdc = None if name == "unchanged" else {mode: sdcs[name]}
        return check(inputs, work / name, [mode], [corner], sdc, jobs=1)

    names = ["unchanged"] + [case["name"] for case in cases]
    with ThreadPoolExecutor(max_workers=max(1, inputs.jobs)) as pool:
        results = dict(zip(names, pool.map(run, names)))

    _, baseline = results["unchanged"]
    for reason, text in baseline:
        print(f"unchanged SDC: FAIL {reason}: {text}")
    caught = 0
    for case in cases:
        _, failures = results[case["name"]]
        hits = [text for reason, text in failures if reason == case["expect"] and case.get("where", "") in text]
        if baseline:
            print(f"self-test {case['name']}: not judged, the unchanged SDC fails already")
        elif hits:
            print(f"self-test {case['name']}: fails as expected ({case['expect']}), {hits[0]}")
            caught += 1
        else:
            print(f"self-test {case['name']}: NOT caught, failures: {sorted({reason for reason, _ in failures})}")
    print(f"self-test: {caught} of {len(cases)} bad inputs caught")
    print("reset timing self-test: " + ("PASS" if caught == len(cases) else "FAIL"))
    return 0 if caught == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--spef", action="append", metavar="CORNER=PATH")
    parser.add_argument("--sdc", action="append", metavar="MODE=PATH")
    parser.add_argument("--platform-config",
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/config.mk")
    parser.add_argument("--lib-dir",
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", required=True, help="folder for the sessions and reset_timing.rst")
    parser.add_argument("--unloaded", action="append", metavar="SYNCHRONIZER",
                        help="a synchronizer (name prefix) that the layout leaves without clear or set pins")
    parser.add_argument("--kill-synchronized", action="store_true",
                        help="each supervisor kill copy must reach only the root's kill synchronizer of its letter")
    parser.add_argument("--self-test", metavar="CASES")
    args = parser.parse_args()
    inputs = Inputs(args)
    out = Path(args.out)
    if shutil.which(inputs.openroad) is None:
        raise SystemExit(f"reset timing: {inputs.openroad} is not installed")
    if args.self_test:
        return self_test(inputs, args.self_test, out / "self_test")

    sessions, failures = check(inputs, out / "sessions")
    for mode in inputs.sdc:
        for corner in inputs.spef:
            if (mode, corner) not in sessions:
                failures.append(("section", f"{mode} {corner}: no result"))
    out.mkdir(parents=True, exist_ok=True)
    lines = write_report(inputs, sessions, failures, out / "reset_timing.rst")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(f"FAIL input: {stop.code}")
            print("reset timing " + ("self-test" if "--self-test" in sys.argv else "check") + ": FAIL")
            sys.exit(1)
        raise
