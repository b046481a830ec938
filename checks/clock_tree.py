#!/usr/bin/env python3
"""Check clock skew and insertion delay of the routed loess_tpg layout in every mode and corner."""

import argparse
import csv
import functools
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
        if not self.spef:
            raise SystemExit("clock tree check: give the parasitics of at least one corner (--spef CORNER=PATH)")
        if not self.sdc:
            raise SystemExit("clock tree check: give the SDC of at least one mode (--sdc MODE=PATH)")
        for mode in self.sdc:
            if mode not in self.clocks:
                raise SystemExit(f"clock tree check: name the clocks of mode {mode} (--clocks {mode}=CLOCK,...)")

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
    clocks, pins, notes, unannotated, sources, unparsed, registers = {}, [], {}, [], [], [], set()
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
                UNCONNECTED.setdefault(path, []).append(row[1])
            elif row[0] == "register":
                registers.add(row[1])
            elif row[0] == "unparsed":
                unparsed.append(f"{row[1]}: {row[2]}")
            elif row[0] == "end":
                complete = True
    return clocks, pins, notes, unannotated, sources, unparsed, registers, complete


def judge(inputs, mode, corner, status, log, result, tied):
    """Rows of the table and the failures of one session."""
    failures = [(reason, f"{mode} {corner}: {text}") for reason, text in log_messages(log)]
    if status != 0:
        failures.append(("session", f"{mode} {corner}: openroad ended with {status}, see {log}"))
    if not Path(result).is_file():
        failures.append(("session", f"{mode} {corner}: no result written, see {log}"))
        return [], failures, None
    clocks, pins, notes, unannotated, sources, unparsed, registers, complete = read_result(result)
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
        middle = (float(early) + float(late)) / 2 - edge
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


def print_table(rows, out):
    cells = [[title for _, title, _ in COLUMNS]]
    cells += [[form.format(row[key]) for key, _, form in COLUMNS] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(COLUMNS))]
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


def report(inputs, rows, failures, counted, out):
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
    outputs = sorted({output for listed in UNCONNECTED.values() for output in listed})
    if outputs:
        print(f"clock cell outputs with no net, not counted as drivers: {len(outputs)} ({', '.join(outputs[:4])}"
              f"{', ...' if len(outputs) > 4 else ''})", file=out)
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


def mutate(case, inputs, corner, mode, work):
    """Write the bad inputs of one case into work; return the DEF, SDC and SPEF to read."""
    def_path, sdc, spef = inputs.def_path, inputs.sdc[mode], inputs.spef[corner]
    for edit in case["edit"]:
        kind = edit["file"]
        source = {"def": def_path, "sdc": sdc, "spef": spef}[kind]
        target = work / f"{case['name']}.{kind}"
        if edit.get("remove"):
            target.unlink(missing_ok=True)
        elif "slow_driver_of" in edit:
            text = Path(source).read_text()
            inst, master = leaf_driver(text, edit["slow_driver_of"], edit["only"])
            pattern = rf"^(\s*- {re.escape(inst)} )(sky130_fd_sc_hd__\w+)( )"
            print(f"self-test {case['name']}: {inst} ({master}) becomes {edit['master']}")
            target.write_text(re.sub(pattern, rf"\g<1>{edit['master']}\g<3>", text, count=1, flags=re.M))
        else:
            text = Path(source).read_text()
            changed, count = re.subn(edit["find"], edit["replace"], text, count=1, flags=re.M)
            if count != 1:
                raise SystemExit(f"self-test {case['name']}: the pattern {edit['find']!r} matches nothing in {source}")
            target.write_text(changed)
        if kind == "def":
            def_path = target
        elif kind == "sdc":
            sdc = target
        else:
            spef = target
    return def_path, sdc, spef


def self_test(inputs, case_dir, work):
    """Each bad input must fail for the reason named, which the inputs as given must not."""
    cases = tomllib.loads((Path(case_dir) / "cases.toml").read_text())["case"]
    mode, corner = cases[0]["mode"], cases[0]["corner"]
    if any((case["mode"], case["corner"]) != (mode, corner) for case in cases):
        raise SystemExit("self-test: every case must use the same mode and corner")
    work.mkdir(parents=True, exist_ok=True)
    made = {case["name"]: mutate(case, inputs, corner, mode, work) for case in cases}

    def run(name):
        if name == "unchanged":
            return check(inputs, work / name, modes=[mode], corners=[corner], jobs=1)
        def_path, sdc, spef = made[name]
        return check(inputs, work / name, def_path=def_path, sdc={mode: sdc}, spef={corner: spef},
                     modes=[mode], corners=[corner], jobs=1)

    names = ["unchanged"] + [case["name"] for case in cases]
    with ThreadPoolExecutor(max_workers=max(1, inputs.jobs)) as pool:
        results = dict(zip(names, pool.map(run, names)))

    rows, baseline, _ = results["unchanged"]
    print_table(rows, sys.stdout)
    for reason, text in baseline:
        print(f"unchanged layout: FAIL {reason}: {text}")

    def hits(case, failures):
        return [text for reason, text in failures if reason == case["expect"] and case.get("where", "") in text]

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
        for path in paths:
            if Path(path).parent == work:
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
    write_summary(rows, failures, out / "clock_tree.csv", inputs)
    report(inputs, rows, failures, counted, sys.stdout)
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
