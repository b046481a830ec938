#!/usr/bin/env python3
"""Judge the workload runs with the gate pulse probe and write the restart record of each netlist."""

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
from pathlib import Path

CLOCKS = ("clk_core", "clk_ro", "clk_ref")
STOPPED_CLOCKS = ("clk_core", "clk_ro")
FIGURES = ("accept_khz", "trig_latency_cycles", "restart_recovery_crossings")
RECOVERY_LIMIT = 16
ACCEPT_KHZ_MIN = 500
TIMEOUT_EXIT = 124

# Per-stop rules. The stop length is the bench's shortest legal stop, and a gate must pass its first edge within
# 6 crossings (of 24.95 ns) of the port clock's first edge after the restart, 7 since release 1.4 (--reopen-crossings).
MIN_STOP_NS = 200.0
CROSSING_NS = 24.95
REOPEN_LIMIT_NS = 6 * CROSSING_NS
STOP_KEYS = ("warn_ns", "length_ns", "bench_length_ns", "port_pulses_after_gate", "recovery_crossings",
             "port_recovery_crossings", "mid_event", "accepts_taken", "events_read", "words_lost", "words_repeated",
             "reopen_ns", "min_high_ns", "min_low_ns", "limit_ns", "unknown")
OBSERVER_KEYS = ("stops_core", "stops_ro", "accepts", "events_read", "words", "words_lost", "words_repeated",
                 "unmatched_events", "stray_words", "capture_errors", "accept_gaps")

MODES = {
    "four-state": "event-driven, four states, sequential cells start at random values",
    "two-state": "compiled, two states, registers start at random values",
}
NETLISTS = {"rtl": "RTL", "synth": "synthesized netlist", "final": "final netlist", "self-test": "bad gate case",
            "stop-case": "log with a missing STOP line"}
DESIGNS = ("rtl", "synth", "final")

STOP_NOTE = re.compile(r"NOTE at [\d.]+ ns: (\d+) clk_core stops, (\d+) clk_ro stops, (\d+) events in ([\d.]+) us")
EVENT_NOTE = re.compile(r"NOTE at [\d.]+ ns: accepts taken (\d+), dropped (\d+); events complete (\d+), cut (\d+), "
                        r"padded (\d+), never seen (\d+)")
PROBE_LINE = re.compile(r"PROBE (clk_\w+) (.*)")
STOP_LINE = re.compile(r"STOP (clk_core|clk_ro) (\d+) (warned|unwarned) (.*)")
OBSERVER_LINE = re.compile(r"OBSERVER (.*)")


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
           "mismatches": [], "stop_note": None, "event_note": None, "notes": [], "unparsed": [],
           "stops": {c: {} for c in STOPPED_CLOCKS}, "stop_repeats": [], "observer": None}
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
        elif STOP_LINE.match(line):
            clock, number, kind, rest = STOP_LINE.match(line).groups()
            pairs = [word.split("=", 1) for word in rest.split()]
            if any(len(pair) != 2 for pair in pairs):
                run["unparsed"].append(line)
            elif int(number) in run["stops"][clock]:
                run["stop_repeats"].append(f"{clock} {number}")
            else:
                run["stops"][clock][int(number)] = dict(pairs, warned=kind == "warned")
        elif OBSERVER_LINE.match(line):
            words = OBSERVER_LINE.match(line).group(1).split()
            if len(words) % 2 == 0 and all(re.fullmatch(r"-?\d+", value) for value in words[1::2]):
                run["observer"] = {key: int(value) for key, value in zip(words[0::2], words[1::2])}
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


def stop_number(value):
    """A figure of a STOP line as a float, or None where the observer could not measure it."""
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def judge_stop(clock, figures):
    """Return the failures of one stop."""
    failures = []
    absent = [key for key in STOP_KEYS if key not in figures]
    if absent:
        return [f"no {', '.join(absent)}"]
    values = {}
    for key in STOP_KEYS:
        if key in ("mid_event",) or (key == "warn_ns" and not figures["warned"]) or \
                (key == "port_recovery_crossings" and clock == "clk_ro"):
            continue
        values[key] = stop_number(figures[key])
        if values[key] is None:
            failures.append(f"no {key} ({figures[key]})")
    if failures:
        return failures

    if values["length_ns"] < MIN_STOP_NS - 0.001:
        failures.append(f"stop of {values['length_ns']:.3f} ns, shorter than {MIN_STOP_NS:.0f} ns")
    if abs(values["length_ns"] - values["bench_length_ns"]) > 0.001:
        failures.append(f"stop of {values['length_ns']:.3f} ns at the port, {values['bench_length_ns']:.3f} ns "
                        f"by the bench")
    gate_first = values["port_pulses_after_gate"]
    if figures["warned"] and gate_first < 1:
        failures.append("warned, but the gate did not close before the port clock stopped")
    if not figures["warned"] and gate_first != 0:
        failures.append(f"unwarned, but the gate closed {gate_first:.0f} port pulses before the stop")
    if values["reopen_ns"] > REOPEN_LIMIT_NS:
        failures.append(f"gate reopened {values['reopen_ns']:.3f} ns after the restart, limit {REOPEN_LIMIT_NS:.2f}")

    recovery = values["recovery_crossings"]
    if clock == "clk_core":
        if not 0 < recovery <= RECOVERY_LIMIT:
            failures.append(f"recovery {recovery:.0f} crossings, limit {RECOVERY_LIMIT}")
        if values["port_recovery_crossings"] != recovery:
            failures.append(f"recovery {recovery:.0f} crossings by the bench, "
                            f"{values['port_recovery_crossings']:.0f} at the port")
    elif recovery != 0:
        failures.append(f"{recovery:.0f} crossings without a trigger word across the stop")

    if values["words_lost"] or values["words_repeated"]:
        failures.append(f"{values['words_lost']:.0f} readout words lost, {values['words_repeated']:.0f} repeated")
    if values["events_read"] != values["accepts_taken"]:
        failures.append(f"{values['events_read']:.0f} events read whole of {values['accepts_taken']:.0f} accepts "
                        f"taken")
    for key in ("min_high_ns", "min_low_ns"):
        if values[key] < values["limit_ns"]:
            failures.append(f"{key.replace('_', ' ')} {values[key]:.3f}, limit {values['limit_ns']:.3f}")
    if values["unknown"]:
        failures.append(f"{values['unknown']:.0f} unknown levels at the gate output")
    return failures


def judge_stops(run, stops):
    """Return the failures of the STOP and OBSERVER lines of one run, and the failures of each stop."""
    failures = []
    per_stop = {}
    for clock in STOPPED_CLOCKS:
        lines = run["stops"][clock]
        for number in range(1, stops + 1):
            if number not in lines:
                failures.append(f"no STOP line for {clock} {number}")
                per_stop[(clock, number)] = ["no STOP line"]
                continue
            stop_failures = judge_stop(clock, lines[number])
            per_stop[(clock, number)] = stop_failures
            failures += [f"{clock} stop {number}: {failure}" for failure in stop_failures]
        for number in sorted(lines):
            if not 1 <= number <= stops:
                failures.append(f"STOP line for {clock} {number}, beyond the {stops} stops")
        warned = sum(1 for figures in lines.values() if figures["warned"])
        probe = run["probe"][clock]
        if "warned" in probe and len(lines) == stops and \
                (warned != probe["warned"] or len(lines) - warned != probe["unwarned"]):
            failures.append(f"{clock}: {warned} warned and {len(lines) - warned} unwarned stops by the status, "
                            f"{probe['warned']:.0f} and {probe['unwarned']:.0f} by the probe")
    failures += [f"second STOP line for {name}" for name in run["stop_repeats"]]

    observer = run["observer"]
    if observer is None:
        return failures + ["no OBSERVER line"], per_stop
    absent = [key for key in OBSERVER_KEYS if key not in observer]
    if absent:
        return failures + [f"OBSERVER line without {', '.join(absent)}"], per_stop
    if observer["stops_core"] != stops or observer["stops_ro"] != stops:
        failures.append(f"observer saw {observer['stops_core']} clk_core and {observer['stops_ro']} clk_ro stops, "
                        f"not {stops} each")
    if run["event_note"] is not None and observer["accepts"] != run["event_note"][0]:
        failures.append(f"observer saw {observer['accepts']} accepts taken, the bench {run['event_note'][0]}")
    if observer["events_read"] != observer["accepts"] or observer["words_lost"] or observer["words_repeated"]:
        failures.append(f"observer: {observer['events_read']} events read whole of {observer['accepts']} accepts, "
                        f"{observer['words_lost']} words lost, {observer['words_repeated']} repeated")
    for key in ("unmatched_events", "stray_words", "capture_errors", "accept_gaps"):
        if observer[key]:
            failures.append(f"observer: {observer[key]} {key.replace('_', ' ')}")
    return failures, per_stop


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

    # Stops
    stop_failures, run["per_stop"] = judge_stops(run, stops)
    return failures + stop_failures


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
        lines.append("")
        lines += stop_summary(run)
    lines.append("  Failures: none" if not failures else "  Failures:")
    lines += [f"    {failure}" for failure in failures]
    return lines


def stop_values(stops, key):
    return [stop_number(figures.get(key)) for figures in stops.values()]


def span(values, form="{:.0f}"):
    """Text for a list of figures: one value, a range, or none where any is missing."""
    present = [value for value in values if value is not None]
    if not present:
        return "none"
    low, high = min(present), max(present)
    text = form.format(low) if low == high else f"{form.format(low)} to {form.format(high)}"
    return text if len(present) == len(values) else text + " (some none)"


def stop_summary(run):
    lines = []
    for clock in STOPPED_CLOCKS:
        stops = run["stops"][clock]
        if not stops:
            lines.append(f"  {clock}: no STOP lines")
            continue
        warned = sum(1 for figures in stops.values() if figures["warned"])
        lines.append(f"  {clock}: {len(stops)} STOP lines, {warned} warned, {len(stops) - warned} unwarned, "
                     f"length {span(stop_values(stops, 'length_ns'), '{:.3f}')} ns, gate reopens "
                     f"{span(stop_values(stops, 'reopen_ns'), '{:.3f}')} ns after the restart")
        lines.append(f"    recovery {span(stop_values(stops, 'recovery_crossings'))} crossings, words lost "
                     f"{span(stop_values(stops, 'words_lost'))} and repeated "
                     f"{span(stop_values(stops, 'words_repeated'))} per stop, shortest high "
                     f"{span(stop_values(stops, 'min_high_ns'), '{:.3f}')} ns, low "
                     f"{span(stop_values(stops, 'min_low_ns'), '{:.3f}')} ns")
    observer = run["observer"]
    if observer is not None and all(key in observer for key in OBSERVER_KEYS):
        lines.append(f"  Observer: {observer['accepts']} accepts taken, {observer['events_read']} events read whole, "
                     f"{observer['words']} words, {observer['words_lost']} lost, {observer['words_repeated']} "
                     f"repeated")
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


# Document

def git_text(*arguments):
    try:
        result = subprocess.run(["git", *arguments], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return None
    return result.stdout.strip()


def run_commit(directory):
    """Commit of a design's runs, as written by make at run time, with the sources that differed from it."""
    commit = read_text(directory / "commit")
    dirty = read_text(directory / "dirty")
    if not commit:
        return "unknown"
    if dirty is None:
        return f"{commit[:7]}, changes not recorded"
    changed = [line.split(maxsplit=1)[-1] for line in dirty.splitlines() if line.strip()]
    return f"{commit[:7]}, dirty ({', '.join(changed)})" if changed else f"{commit[:7]}, clean"


def shown_path(path):
    try:
        return str(path.resolve().relative_to(Path.cwd().resolve()))
    except ValueError:
        return str(path)


def rst_table(header, rows):
    """A simple reStructuredText table. Empty cells get a dash, because an empty first cell continues a row."""
    rows = [[cell if cell else "-" for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def read_upset(upset_build, design):
    """Return (state, text) of one design's upset record: pass, fail, no verdict or not run."""
    text = read_text(upset_build / design / "record.txt")
    if text is None:
        return "not run", None
    last = [line.strip() for line in text.splitlines() if line.strip()][-1:]
    if last == ["UPSET RECORD PASS"]:
        return "pass", text
    if last == ["UPSET RECORD FAIL"]:
        return "fail", text
    return "no verdict", text


def stop_cells(clock, number, design_runs):
    """One row of a stop table, merged over every run that was made."""
    lines = [run["stops"][clock].get(number) for _, _, run, _ in design_runs]
    present = [figures for figures in lines if figures is not None]

    def numbers(key, form="{:.0f}"):
        return span([stop_number(figures.get(key)) if figures else None for figures in lines], form)

    if not present:
        kind = "none"
    elif all(figures["warned"] for figures in present):
        kind = "warned"
    elif not any(figures["warned"] for figures in present):
        kind = "unwarned"
    else:
        kind = "differs"
    warning = numbers("warn_ns", "{:.1f}") if kind == "warned" else "-"
    events = f"{numbers('events_read')} of {numbers('accepts_taken')}"
    failed = [f"{design} {mode}" for design, mode, run, _ in design_runs
              if run.get("per_stop", {}).get((clock, number), ["not judged"])]
    result = "pass" if not failed else "fail: " + ", ".join(failed)
    return [str(number), kind, warning, numbers("length_ns", "{:.3f}"), numbers("reopen_ns", "{:.3f}"),
            numbers("recovery_crossings"), numbers("words_lost"), numbers("words_repeated"), events,
            numbers("min_high_ns", "{:.3f}"), numbers("min_low_ns", "{:.3f}"), result]


def design_totals(design, runs, stops):
    """One row of the totals table for a design's runs."""
    def over_runs(function, form="{:.0f}"):
        return span([function(run) for run, _ in runs.values()], form)

    def observer(key):
        return lambda run: run["observer"].get(key) if run.get("observer") else None

    def stop_count(clock):
        lines = [run["stops"][clock] for run, _ in runs.values()]
        warned = [sum(1 for figures in stop_lines.values() if figures["warned"]) for stop_lines in lines]
        return f"{span([len(stop_lines) for stop_lines in lines])} ({span(warned)} warned)"

    def worst(key, clock, pick):
        def value(run):
            numbers = [stop_number(figures.get(key)) for figures in run["stops"][clock].values()]
            numbers = [number for number in numbers if number is not None]
            return pick(numbers) if numbers else None
        return value

    def probe(key, clock):
        return lambda run: run["probe"][clock].get(key)

    passed = sum(1 for _, failures in runs.values() if not failures)
    return [design, f"{passed} of {len(runs)}", stop_count("clk_core"), stop_count("clk_ro"),
            over_runs(worst("recovery_crossings", "clk_core", max)),
            over_runs(lambda run: run["figures"].get("restart_recovery_crossings")),
            over_runs(observer("words_lost")), over_runs(observer("words_repeated")),
            f"{over_runs(observer('events_read'))} of {over_runs(observer('accepts'))}",
            "/".join(over_runs(probe("min_high_ns", clock), "{:.3f}") for clock in CLOCKS),
            "/".join(over_runs(probe("min_low_ns", clock), "{:.3f}") for clock in CLOCKS),
            over_runs(lambda run: run["figures"].get("accept_khz")),
            "pass" if passed == len(runs) else "fail"]


def write_document(path, build, results, not_run, record_failures, stops, seed, run_name, note, upset_build):
    """Write the restart record as a reStructuredText document and return its verdict."""
    design_runs = [(design, mode, run, failures) for design, (_, runs) in results.items()
                   for mode, (run, failures) in runs.items()]
    upsets = {design: read_upset(upset_build, design) for design in DESIGNS}
    failed = bool(record_failures) or any(failures for *_, failures in design_runs) or \
        any(state in ("fail", "no verdict") for state, _ in upsets.values())
    incomplete = bool(not_run) or any(state == "not run" for state, _ in upsets.values())
    verdict = "FAIL" if failed else "NOT COMPLETE" if incomplete else "PASS"

    commit = git_text("rev-parse", "HEAD") or "unknown"
    dirty = git_text("status", "--porcelain", "--", "tests/restart", "tools/restart.mk")
    generator = f"{commit[:7]}{', dirty' if dirty else ''}" if commit != "unknown" else "unknown"
    name = run_name or "not named"
    run_list = ", ".join(f"{shown_path(build / design)}" for design in results) or "no runs"

    lines = [f".. Generated by tests/restart/restart_record.py (make restart-record-document) from the restart runs "
             f"in {run_list} and the upset records in {shown_path(upset_build)}. Do not edit.", ""]
    lines += ["Restart record", "==============", ""]
    lines += textwrap.wrap(
        f"This is the restart record of loess_tpg for run {name}. The testbench's sustained workload stops "
        f"clk_core and clk_ro {stops} times each, half of the stops warned by pll_lock or ser_trained and half "
        f"not, while the gate pulse probe and the stop observer watch every stop at the ports and at the root clock gates. Each design "
        f"runs in the event-driven simulator with four states and in the compiled simulator with two states "
        f"(seed {seed}). The rules are given in tests/restart/README.rst.", 118)
    lines.append("")
    if note:
        lines += textwrap.wrap(note, 118) + [""]
    lines += [f"Result: RESTART RECORD {verdict}.", ""]
    if not_run:
        lines += textwrap.wrap(f"Not run: {', '.join(NETLISTS.get(design, design) for design in not_run)}.", 118)
        lines.append("")

    # Runs
    lines += heading("Runs", "-")
    rows = []
    for design, (passed, runs) in results.items():
        directory = build / design
        source = (read_text(directory / "design") or "unknown").split()
        if len(source) == 1 and Path(source[0]).is_file():
            digest = hashlib.sha256(Path(source[0]).read_bytes()).hexdigest()[:16]
            source_text = f"{shown_path(Path(source[0]))} (sha256 {digest})"
        else:
            source_text = f"{len(source)} files" if len(source) > 1 else "unknown"
        for mode, (run, failures) in runs.items():
            seconds = sum(v for v in (run.get("build_seconds"), run.get("seconds")) if v is not None)
            rows.append([NETLISTS.get(design, design), source_text, run_commit(directory), mode, f"{seconds:.1f}",
                         "pass" if not failures else "fail"])
    for design in not_run:
        rows.append([NETLISTS.get(design, design), "not run", "-", "-", "-", "not run"])
    lines += rst_table(["Design", "Source", "Commit of the run", "Simulation", "Seconds", "Result"], rows)
    lines += textwrap.wrap(f"The record was generated at commit {generator}.", 118) + [""]

    # Totals
    lines += heading("Totals per design", "-")
    lines += textwrap.wrap(
        "Stops are counted from the STOP lines, with the warned ones in parentheses. The worst recovery is in "
        "crossings of 24.95 ns, from the STOP lines and from the bench's FIGURE line. Words lost and repeated and "
        "the events read whole against the accepts taken are the observer's totals over the run, where an event "
        "held across two stops counts once. The shortest phases are the probe's, at the gate outputs of clk_core, "
        "clk_ro and clk_ref. Where a design's runs differ, the range is given.", 118)
    lines.append("")
    rows = [design_totals(NETLISTS.get(design, design), runs, stops) for design, (_, runs) in results.items()]
    rows += [[NETLISTS.get(design, design), "not run"] + ["-"] * 11 for design in not_run]
    lines += rst_table(["Design", "Runs passed", "clk_core stops", "clk_ro stops", "Worst recovery",
                        "FIGURE recovery", "Words lost", "Words repeated", "Events read", "Shortest high (ns)",
                        "Shortest low (ns)", "Accepts (kHz)", "Result"], rows)

    # Stops
    header = ["Stop", "Kind", "Warning (ns)", "Length (ns)", "Reopen (ns)", "Recovery", "Words lost",
              "Words repeated", "Events read", "Shortest high (ns)", "Shortest low (ns)", "Result"]
    for clock in STOPPED_CLOCKS:
        lines += heading(f"Stops of {clock}", "-")
        if clock == "clk_core":
            text = ("Recovery is the number of crossings from the port clock's first edge after the stop to the "
                    "first trigger word of a crossing sampled after it, as the bench counts it and as the observer "
                    "counts it at the port.")
        else:
            text = ("The trigger path runs on through a clk_ro stop, so recovery is the number of crossings "
                    "without a trigger word from the stop to 1 us after the restart.")
        lines += textwrap.wrap(
            f"{text} Warning is the time from the status falling to the port clock's last falling edge, and length "
            f"the low time of the port clock. Reopen is the time from the port clock's first edge after the stop "
            f"to the gate's first edge. Events read counts the events held across the stop (accepted before the "
            f"restart and not yet read whole when the stop began) that were read whole, against the number held. "
            f"The shortest phases are those at the gate output from 500 ns before the stop to 1 us after the "
            f"restart. A figure is given once where every run agrees, and as a range where runs differ.", 118)
        lines.append("")
        if design_runs:
            lines += rst_table(header, [stop_cells(clock, number, design_runs) for number in range(1, stops + 1)])
        else:
            lines += ["No design was run.", ""]

    # Upsets
    lines += heading("Upset runs", "-")
    lines += textwrap.wrap(
        f"The upset runs of the clock gating are recorded in {shown_path(upset_build)}, one record.txt per design, "
        f"which ends in UPSET RECORD PASS or UPSET RECORD FAIL.", 118)
    lines.append("")
    lines += rst_table(["Design", "Upset record"], [[NETLISTS.get(design, design), state]
                                                    for design, (state, _) in upsets.items()])
    for design, (state, text) in upsets.items():
        if text is None:
            continue
        lines += heading(f"Upset record, {NETLISTS.get(design, design)}", "~")
        lines += [".. code-block:: text", ""] + ["   " + line if line else "" for line in text.splitlines()] + [""]

    # Failures
    lines += heading("Failures", "-")
    failures = list(record_failures)
    failures += [f"{NETLISTS.get(design, design)}, {mode}: {failure}" for design, mode, _, run_failures in design_runs
                 for failure in run_failures]
    failures += [f"Upset record of the {NETLISTS.get(design, design)}: {state}"
                 for design, (state, _) in upsets.items() if state != "pass"]
    failures += [f"The {NETLISTS.get(design, design)} was not run." for design in not_run]
    if failures:
        for failure in failures:
            lines += textwrap.wrap(failure, 118, initial_indent="* ", subsequent_indent="  ")
    else:
        lines.append("None.")
    lines.append("")
    lines.append(f"RESTART RECORD {verdict}")

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path, help="folder that holds one folder per netlist")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--stops", type=int, default=20, help="stops of each of clk_core and clk_ro")
    parser.add_argument("--reopen-crossings", type=int, default=6,
                        help="crossings from a port clock's first edge after a restart to its gate's first edge")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--summary", type=Path, help="write the summary with the verdict line here")
    parser.add_argument("--document", type=Path,
                        help="write the record as a document from the runs that were made, leaving out the others")
    parser.add_argument("--run", default="", help="run name for the document")
    parser.add_argument("--note", default="", help="paragraph for the document, after the first")
    parser.add_argument("--upset-build", type=Path, default=Path("build/upset"),
                        help="folder that holds one folder per design with the upset record")
    parser.add_argument("--expect-fail", action="store_true",
                        help="self-test: pass only if the record fails and the probe reported every run")
    parser.add_argument("--expect-only", metavar="PATTERN",
                        help="self-test: pass only if the record fails and every failure matches PATTERN")
    args = parser.parse_args()
    global REOPEN_LIMIT_NS
    REOPEN_LIMIT_NS = args.reopen_crossings * CROSSING_NS

    names = args.netlists
    not_run = []
    if args.document:
        not_run = [name for name in names if not (args.build / name / "design").is_file()]
        names = [name for name in names if name not in not_run]
    results = {name: record_netlist(args.build, name, args.modes, args.stops, args.seed) for name in names}

    # Trigger latency must be the same fixed value in every run
    latencies = {run.get("figures", {}).get("trig_latency_cycles")
                 for _, runs in results.values() for run, _ in runs.values()} - {None}
    lines = summary_lines(results)
    passed = all(passed for passed, _ in results.values())
    record_failures = [f"{NETLISTS.get(name, name)}: missing input, see its record.txt"
                       for name, (design_passed, runs) in results.items()
                       if not design_passed and not any(failures for _, failures in runs.values())]
    if len(latencies) > 1:
        lines.append(f"Trigger latency differs between runs: {sorted(latencies)}")
        record_failures.append(f"Trigger latency differs between runs: {sorted(latencies)}")
        passed = False
    lines.append("")
    lines.append("RESTART RECORD PASS" if passed else "RESTART RECORD FAIL")
    text = "\n".join(lines) + "\n"
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text(text)
    print(text, end="")

    if args.document:
        verdict = write_document(args.document, args.build, results, not_run, record_failures, args.stops,
                                 args.seed, args.run, args.note, args.upset_build)
        print(f"{args.document}: RESTART RECORD {verdict}")
        return 0 if verdict == "PASS" else 1

    if args.expect_only:
        failures = [failure for _, runs in results.values() for _, run_failures in runs.values()
                    for failure in run_failures] + record_failures
        others = [failure for failure in failures if not re.search(args.expect_only, failure)]
        if not passed and failures and not others:
            print(f"SELF-TEST PASS: the record failed, on {len(failures)} failures matching '{args.expect_only}'")
            return 0
        if passed:
            print("SELF-TEST FAIL: the record passed the bad input")
        else:
            print(f"SELF-TEST FAIL: {len(others)} failures other than '{args.expect_only}', first: "
                  f"{others[0] if others else 'none listed'}")
        return 1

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
