#!/usr/bin/env python3
"""Judge the workload runs with the gate pulse probe and write the restart record of each netlist."""

import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path

CLOCKS = ("clk_core", "clk_ro", "clk_ref")
STOPPED_CLOCKS = ("clk_core", "clk_ro")
FIGURES = ("accept_khz", "trig_latency_cycles", "restart_recovery_crossings")
RECOVERY_LIMIT = 16
ACCEPT_KHZ_MIN = 500
TIMEOUT_EXIT = 124

MODES = {
    "four-state": "event-driven, four states, sequential cells start at random values",
    "two-state": "compiled, two states, registers start at random values",
}
NETLISTS = {"rtl": "RTL", "synth": "synthesized netlist", "final": "final netlist", "self-test": "bad gate case"}

STOP_NOTE = re.compile(r"NOTE at [\d.]+ ns: (\d+) clk_core stops, (\d+) clk_ro stops, (\d+) events in ([\d.]+) us")
EVENT_NOTE = re.compile(r"NOTE at [\d.]+ ns: accepts taken (\d+), dropped (\d+); events complete (\d+), cut (\d+), "
                        r"padded (\d+), never seen (\d+)")
PROBE_LINE = re.compile(r"PROBE (clk_\w+) (.*)")


def read_text(path):
    try:
        return path.read_text(errors="replace").strip()
    except FileNotFoundError:
        return None


def read_number(path):
    text = read_text(path)
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def parse_log(text):
    """Collect the bench's and the probe's lines from one run log."""
    run = {"figures": {}, "bench": [], "probe": {c: {} for c in CLOCKS}, "probe_verdict": [], "violations": [],
           "mismatches": [], "stop_note": None, "event_note": None, "notes": [], "unparsed": []}
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("FIGURE "):
            parts = line.split()
            if len(parts) == 3 and re.fullmatch(r"-?\d+", parts[2]):
                run["figures"][parts[1]] = int(parts[2])
            else:
                run["unparsed"].append(line)
        elif line.startswith("BENCH "):
            run["bench"].append(line)
        elif line.startswith("MISMATCH"):
            run["mismatches"].append(line)
        elif line.startswith("PROBE VIOLATION"):
            run["violations"].append(line)
        elif line == "PROBE PASS" or line.startswith("PROBE FAIL"):
            run["probe_verdict"].append(line)
        elif PROBE_LINE.match(line):
            clock, rest = PROBE_LINE.match(line).groups()
            words = rest.split()
            try:
                values = {key: float(value) for key, value in zip(words[0::2], words[1::2])}
            except ValueError:
                values = None
            if clock in run["probe"] and len(words) % 2 == 0 and values is not None:
                run["probe"][clock].update(values)
            else:
                run["unparsed"].append(line)
        elif STOP_NOTE.match(line):
            run["stop_note"] = [float(v) for v in STOP_NOTE.match(line).groups()]
            run["notes"].append(line)
        elif EVENT_NOTE.match(line):
            run["event_note"] = [int(v) for v in EVENT_NOTE.match(line).groups()]
            run["notes"].append(line)
    return run


PROBE_KEYS = ("pulses", "gaps", "min_high_ns", "min_low_ns", "max_low_ns", "limit_ns", "short_high", "short_low",
              "no_width", "unknown", "unknown_at_start", "port_pulses", "port_stops", "warned", "unwarned",
              "shortest_stop_ns", "port_min_high_ns", "port_min_low_ns")


def judge_run(run, stops):
    """Return the failures of one run, each a short sentence."""
    failures = []
    build_exit = run.get("build_exit")
    if build_exit == TIMEOUT_EXIT:
        failures.append(f"build time-out after {run['build_seconds'] or 0:.1f} s")
    elif build_exit not in (None, 0):
        failures.append(f"build exited with {build_exit:.0f} (build.log)")
    if run["log"] is None:
        return failures + ["no run log"]
    exit_code = run["exit"]
    if exit_code is None:
        failures.append("no exit status")
    elif exit_code == TIMEOUT_EXIT:
        failures.append(f"time-out after {run['seconds'] or 0:.1f} s")
    elif exit_code != 0:
        failures.append(f"run exited with {exit_code:.0f}")

    failures += [f"unparsed line: {line}" for line in run["unparsed"]]

    # Bench
    if run["bench"] != ["BENCH PASS"]:
        failures.append("bench: " + (" / ".join(run["bench"]) if run["bench"] else "no BENCH line"))
    for name in FIGURES:
        if name not in run["figures"]:
            failures.append(f"no FIGURE {name}")
    recovery = run["figures"].get("restart_recovery_crossings")
    if recovery is not None and not 0 < recovery <= RECOVERY_LIMIT:
        failures.append(f"restart recovery {recovery} crossings, limit {RECOVERY_LIMIT}")
    accept_khz = run["figures"].get("accept_khz")
    if accept_khz is not None and accept_khz < ACCEPT_KHZ_MIN:
        failures.append(f"accept rate {accept_khz} kHz, below {ACCEPT_KHZ_MIN}")
    if run["stop_note"] is None:
        failures.append("no stop count from the bench")
    elif run["stop_note"][0] != stops or run["stop_note"][1] != stops:
        failures.append(f"bench made {run['stop_note'][0]:.0f} clk_core and {run['stop_note'][1]:.0f} clk_ro stops, "
                        f"not {stops} each")
    if run["event_note"] is None:
        failures.append("no event count from the bench")
    else:
        taken, dropped, complete, cut, padded, missing = run["event_note"]
        if complete != taken or dropped or cut or padded or missing:
            failures.append(f"accepts taken {taken}, dropped {dropped}, events complete {complete}, cut {cut}, "
                            f"padded {padded}, never seen {missing}")

    # Probe
    if run["probe_verdict"] != ["PROBE PASS"]:
        failures.append("probe: " + (" / ".join(run["probe_verdict"]) if run["probe_verdict"] else "no verdict"))
    for clock in CLOCKS:
        probe = run["probe"][clock]
        absent = [key for key in PROBE_KEYS if key not in probe]
        if absent:
            failures.append(f"{clock}: probe line without {', '.join(absent)}")
            continue
        for key in ("short_high", "short_low", "no_width", "unknown"):
            if probe[key]:
                failures.append(f"{clock}: {probe[key]:.0f} {key.replace('_', ' ')} phases at the gate output")
        for key in ("min_high_ns", "min_low_ns"):
            if probe[key] < probe["limit_ns"]:
                failures.append(f"{clock}: {key.replace('_', ' ')} {probe[key]:.3f}, limit {probe['limit_ns']:.3f}")
        expected = stops if clock in STOPPED_CLOCKS else 0
        if probe["port_stops"] != expected:
            failures.append(f"{clock}: probe saw {probe['port_stops']:.0f} stops, not {expected}")
        if clock in STOPPED_CLOCKS and (probe["warned"] < 1 or probe["unwarned"] < 1):
            failures.append(f"{clock}: {probe['warned']:.0f} warned and {probe['unwarned']:.0f} unwarned stops")
        if probe["gaps"] < probe["port_stops"]:
            failures.append(f"{clock}: {probe['gaps']:.0f} gaps at the gate output for "
                            f"{probe['port_stops']:.0f} stops")
    return failures


def read_run(directory):
    run = {"log": read_text(directory / "run.log"), "exit": read_number(directory / "exit"),
           "seconds": read_number(directory / "seconds"), "build_exit": read_number(directory / "build_exit"),
           "build_seconds": read_number(directory / "build_seconds")}
    if run["log"] is not None:
        run.update(parse_log(run["log"]))
    return run


def probe_table(run):
    header = ("Clock", "Pulses", "Stops", "Warned", "Unwarned", "Shortest stop ns", "Gaps", "Min high ns",
              "Min low ns", "Limit ns", "Violations")
    rows = [header]
    for clock in CLOCKS:
        probe = run["probe"][clock]
        if not all(key in probe for key in PROBE_KEYS):
            rows.append((clock,) + ("-",) * (len(header) - 1))
            continue
        stop = f"{probe['shortest_stop_ns']:.3f}" if probe["port_stops"] else "-"
        violations = probe["short_high"] + probe["short_low"] + probe["no_width"] + probe["unknown"]
        rows.append((clock, f"{probe['pulses']:.0f}", f"{probe['port_stops']:.0f}", f"{probe['warned']:.0f}",
                     f"{probe['unwarned']:.0f}", stop, f"{probe['gaps']:.0f}", f"{probe['min_high_ns']:.3f}",
                     f"{probe['min_low_ns']:.3f}", f"{probe['limit_ns']:.3f}", f"{violations:.0f}"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    return ["  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def describe_run(mode, run, seed, failures):
    timing = []
    if run.get("build_seconds") is not None:
        timing.append(f"build {run['build_seconds']:.1f} s")
    if run.get("seconds") is not None:
        timing.append(f"run {run['seconds']:.1f} s")
    exit_text = "no exit status" if run.get("exit") is None else f"exit {run['exit']:.0f}"
    lines = [f"{mode} run ({MODES.get(mode, mode)}, seed {seed}): {', '.join(timing + [exit_text])}"]
    if run["log"] is None:
        lines.append("  no run log")
    else:
        for name in FIGURES:
            if name in run["figures"]:
                lines.append(f"  FIGURE {name} {run['figures'][name]}")
        lines += ["  " + note.split(": ", 1)[1] for note in run["notes"]]
        lines += ["  " + line for line in run["bench"]]
        lines += ["  " + line for line in run["mismatches"][:5]]
        lines.append("")
        lines += probe_table(run)
        ports = [f"{c} {run['probe'][c]['port_min_high_ns']:.3f}/{run['probe'][c]['port_min_low_ns']:.3f} ns"
                 for c in CLOCKS if all(k in run["probe"][c] for k in PROBE_KEYS)]
        if ports:
            lines.append("  Shortest port phases, high/low: " + ", ".join(ports))
        lines += ["  " + line for line in run["violations"]]
        lines += ["  " + line for line in run["probe_verdict"]]
    lines.append("  Failures: none" if not failures else "  Failures:")
    lines += [f"    {failure}" for failure in failures]
    return lines


def record_netlist(build, name, modes, stops, seed):
    """Write build/name/record.txt and return (passed, runs)."""
    directory = build / name
    lines = [f"Restart record, {NETLISTS.get(name, name)}"]
    design = (read_text(directory / "design") or "unknown").split()
    lines += textwrap.wrap("Design: " + " ".join(design), width=118, subsequent_indent="  ")
    if len(design) == 1 and Path(design[0]).is_file():
        digest = hashlib.sha256(Path(design[0]).read_bytes()).hexdigest()
        lines.append(f"Netlist sha256 {digest[:16]}, {Path(design[0]).stat().st_size} bytes")
    failures_all = []
    missing = read_text(directory / "missing")
    if missing:
        failures_all.append(f"missing input {missing}")
        lines.append(f"Missing input: {missing}")
    runs = {}
    for mode in modes:
        run = read_run(directory / mode)
        failures = judge_run(run, stops)
        runs[mode] = (run, failures)
        failures_all += failures
        lines.append("")
        lines += describe_run(mode, run, seed, failures)
    passed = not failures_all
    lines += ["", f"{name}: {'PASS' if passed else 'FAIL'}"]
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "record.txt").write_text("\n".join(lines) + "\n")
    return passed, runs


def summary_lines(results):
    lines = ["Restart record", ""]
    header = ("Netlist", "Run", "Seconds", "accept_khz", "trig_latency_cycles", "restart_recovery_crossings",
              "Stops core/ro", "Min high core/ro/ref ns", "Min low core/ro/ref ns", "Result")
    rows = [header]
    for name, (passed, runs) in results.items():
        for mode, (run, failures) in runs.items():
            figures = run.get("figures", {})
            probe = run.get("probe", {c: {} for c in CLOCKS})
            seconds = sum(v for v in (run.get("build_seconds"), run.get("seconds")) if v is not None)

            def joined(key, clocks=CLOCKS, form="{:.3f}"):
                return "/".join(form.format(probe[c][key]) if key in probe[c] else "-" for c in clocks)

            rows.append((name, mode, f"{seconds:.1f}", str(figures.get("accept_khz", "-")),
                         str(figures.get("trig_latency_cycles", "-")),
                         str(figures.get("restart_recovery_crossings", "-")),
                         joined("port_stops", STOPPED_CLOCKS, "{:.0f}"), joined("min_high_ns"),
                         joined("min_low_ns"), "PASS" if not failures else "FAIL"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("")
    for name, (passed, runs) in results.items():
        lines.append(f"{name}: {'PASS' if passed else 'FAIL'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path, help="folder that holds one folder per netlist")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--stops", type=int, default=20, help="stops of each of clk_core and clk_ro")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--summary", type=Path, help="write the summary with the verdict line here")
    parser.add_argument("--expect-fail", action="store_true",
                        help="self-test: pass only if the record fails and the probe reported every run")
    args = parser.parse_args()

    results = {name: record_netlist(args.build, name, args.modes, args.stops, args.seed) for name in args.netlists}

    # Trigger latency must be the same fixed value in every run
    latencies = {run.get("figures", {}).get("trig_latency_cycles")
                 for _, runs in results.values() for run, _ in runs.values()} - {None}
    lines = summary_lines(results)
    passed = all(passed for passed, _ in results.values())
    if len(latencies) > 1:
        lines.append(f"Trigger latency differs between runs: {sorted(latencies)}")
        passed = False
    lines.append("")
    lines.append("RESTART RECORD PASS" if passed else "RESTART RECORD FAIL")
    text = "\n".join(lines) + "\n"
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text(text)
    print(text, end="")

    if not args.expect_fail:
        return 0 if passed else 1

    # Self-test
    reported = [(name, mode) for name, (_, runs) in results.items() for mode, (run, _) in runs.items()
                if run.get("violations") and any(v.startswith("PROBE FAIL") for v in run.get("probe_verdict", []))]
    total = sum(len(runs) for _, runs in results.values())
    if not passed and len(reported) == total:
        print(f"SELF-TEST PASS: the record failed, with probe violations in {len(reported)} of {total} runs")
        return 0
    if passed:
        print("SELF-TEST FAIL: the record passed the bad input")
    else:
        print(f"SELF-TEST FAIL: probe violations in only {len(reported)} of {total} runs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
