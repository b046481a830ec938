#!/usr/bin/env python3
"""Write the upset targets of a design, and judge its upset runs into a record."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PHASES = {0: "just after the rising edge", 1: "mid-high", 2: "just after the falling edge", 3: "mid-low"}
DOMAINS = {"core": 0, "ro": 1, "ref": 2}
DESIGNS = {"rtl": "RTL", "synth": "synthesized netlist", "final": "final netlist", "self-test": "single-flop RTL"}
TRIG_LATENCY = 11
CNT_VOTE_PER_UPSET = 3
TIMEOUT_EXIT = 124
MAX_WINDOW_LINES = 12

CNT_VOTE_FAIL = re.compile(r"BENCH FAIL 1 errors, first at [\d.]+ ns: workload: CNT_VOTE (\d+)$")
FLOP_LINE = re.compile(r"UPSET FLOP (\S+) copy (\S+) clock (\S+) phase (\d+) injected (\d+) tries (\d+) violations (\d+)")
SUMMARY_LINE = re.compile(r"UPSET SUMMARY phase (\d+) targets (\d+) not_injected (\d+) set_aside (\d+) voted (\d+) "
                          r"voted_completed (\d+) flops_failed (\d+) violations (\d+)")


# Targets
# Each row is a register of the design: its path below the top, width, copy, the port clock whose phases are
# chosen, and the clock and clear that end an upset, named in the register's own module.

def triplicated_flops():
    rows = []
    for monitor, domain in (("u_supervisor.u_core", "core"), ("u_supervisor.u_ro", "ro")):
        for copy in "abc":
            for stage in ("stage1", "stage2"):
                rows.append((f"{monitor}.u_status_sync_{copy}.{stage}", 1, copy, domain, "clk", "rst_n"))
            for bit in (0, 1):
                for stage in ("stage1", "stage2"):
                    rows.append((f"{monitor}.u_activity_sync_{copy}_{bit}.{stage}", 1, copy, domain, "clk", "rst_n"))
            rows.append((f"{monitor}.previous_{copy}", 2, copy, domain, "clk", f"rst_{copy}_n"))
            rows.append((f"{monitor}.u_state.copy_{copy}", 6, copy, domain, "clk", f"rst_{copy}_n"))
            rows.append((f"{monitor}.u_enable.copy_{copy}", 1, copy, domain, "clk", f"rst_{copy}_n"))
            rows.append((f"{monitor}.u_kill.copy_{copy}", 1, copy, domain, "clk", f"rst_{copy}_n"))

    # The readout root is built without restart copies, and the clk_ref root has no enable path.
    for root, domain in (("u_root_core", "core"), ("u_root_ro", "ro")):
        for copy in "abc":
            for stage in ("stage1", "stage2"):
                rows.append((f"{root}.u_enable_sync_{copy}.{stage}", 1, copy, domain, "clk", "rst_n"))
            rows.append((f"{root}.activity_{copy}", 2, copy, domain, "clk_root", f"clear_{copy}_n"))
            if domain == "core":
                rows.append((f"{root}.gate_open_delayed_{copy}", 1, copy, domain, "clk_root", f"clear_{copy}_n"))
    return rows


def single_flops():
    rows = []
    for monitor, domain in (("u_supervisor.u_core", "core"), ("u_supervisor.u_ro", "ro")):
        for stage in ("stage1", "stage2"):
            rows.append((f"{monitor}.u_status_sync.{stage}", 1, "-", domain, "clk", "rst_n"))
            for bit in (0, 1):
                rows.append((f"{monitor}.u_activity_sync_{bit}.{stage}", 1, "-", domain, "clk", "rst_n"))
        rows.append((f"{monitor}.activity_previous", 2, "-", domain, "clk", "rst_d_n"))
        for copy in "abc":
            rows.append((f"{monitor}.u_state.copy_{copy}", 6, copy, domain, "clk", f"rst_{copy}_n"))
        rows.append((f"{monitor}.enable", 1, "-", domain, "clk", "rst_d_n"))
        rows.append((f"{monitor}.kill", 1, "-", domain, "clk", "rst_d_n"))
    for root, domain in (("u_root_core", "core"), ("u_root_ro", "ro")):
        for stage in ("stage1", "stage2"):
            rows.append((f"{root}.u_enable_sync.{stage}", 1, "-", domain, "clk", "rst_n"))
        rows.append((f"{root}.activity", 2, "-", domain, "clk_root", "clear_n"))
        if domain == "core":
            rows.append((f"{root}.gate_open_delayed", 1, "-", domain, "clk_root", "clear_n"))
    return rows


def expand(rows):
    """One target per bit: (name, copy, domain, module path, clock, clear)."""
    targets = []
    for path, width, copy, domain, clock, clear in rows:
        scope = path.rsplit(".", 1)[0]
        for bit in range(width):
            name = f"{path}[{bit}]" if width > 1 else path
            targets.append((name, copy, domain, scope, clock, clear))
    return targets


def voted(name):
    """Copies whose disagreement CNT_VOTE counts."""
    return bool(re.search(r"\.u_(state|enable|kill)\.copy_[abc]\b", name))


def netlist_cells(path):
    """Every register cell of a flat netlist: its name, master and pins."""
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if re.search(r"\.CLK\s*\(", body) and re.search(r"\.Q\s*\(", body):
            cells[name] = (master, set(re.findall(r"\.(\w+)\s*\(", body)))
    return cells


def write_targets(args):
    rows = single_flops() if args.flops == "single" else triplicated_flops()
    targets = expand(rows)
    dut = "loess_tpg_tb.dut"
    lines = [f"// Upset targets of the {args.design} ({args.flops} flops), written by upset_record.py", ""]
    bodies = []
    missing = []
    if args.netlist:
        cells = netlist_cells(args.netlist)
        for index, (name, copy, domain, scope, clock, clear) in enumerate(targets):
            found = [cell for cell in cells if cell.startswith(name + "$")]
            if len(found) != 1:
                missing.append(f"{name}: {len(found)} cells in {args.netlist}")
                continue
            cell = f"{dut}.\\{found[0]} "
            pins = cells[found[0]][1]
            clear_pin = next((pin for pin in ("RESET_B", "SET_B") if pin in pins), None)
            if clear_pin:
                bodies.append(f"      {index}: `UPSET({cell}.Q, {cell}.CLK, {cell}.{clear_pin})")
            else:
                bodies.append(f"      {index}: `UPSET_UNCLEARED({cell}.Q, {cell}.CLK)")
        restart = core_restart_netlist(cells, args.flops, args.netlist, missing)
    else:
        for index, (name, copy, domain, scope, clock, clear) in enumerate(targets):
            bodies.append(f"      {index}: `UPSET({dut}.{name}, {dut}.{scope}.{clock}, {dut}.{scope}.{clear})")
        restart = f"{dut}.u_root_core.restart"

    if missing:
        for text in missing:
            print(f"upset targets: not found: {text}", file=sys.stderr)
        return 1

    quoted = lambda values: ", ".join(f'"{value}"' for value in values)
    lines.append(f"localparam int TARGETS = {len(targets)};")
    lines.append(f"string target_name [TARGETS] = '{{{quoted(t[0] for t in targets)}}};")
    lines.append(f"string target_copy [TARGETS] = '{{{quoted(t[1] for t in targets)}}};")
    lines.append(f"int target_domain [TARGETS] = '{{{', '.join(str(DOMAINS[t[2]]) for t in targets)}}};")
    lines.append(f"bit target_voted [TARGETS] = '{{{', '.join(str(int(voted(t[0]))) for t in targets)}}};")
    lines.append("")
    lines.append(f"`define UPSET_CORE_RESTART ({restart})")
    lines.append("")
    lines.append("task automatic upset_target(int index);")
    lines.append("  case (index)")
    lines.extend(bodies)
    lines.append("    default: $display(\"UPSET ERROR no target %0d\", index);")
    lines.append("  endcase")
    lines.append("endtask")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"upset targets: {len(targets)} registers of the {args.design} in {args.out}")
    return 0


def core_restart_netlist(cells, flops, path, missing):
    """The core restart pulse, rebuilt from the cells that hold it, since a flat netlist keeps no name for it."""
    def pin(name, pin_name):
        found = [cell for cell in cells if cell.startswith(name + "$")]
        if len(found) != 1:
            missing.append(f"{name}: {len(found)} cells in {path}")
            return "1'b0"
        return f"loess_tpg_tb.dut.\\{found[0]} .{pin_name}"

    if flops == "single":
        return f"{pin('u_root_core.u_enable_sync.stage2', 'Q')} & ~{pin('u_root_core.gate_open_delayed', 'Q')}"
    if not re.search(r"\\u_root_core\.u_enable_vote\.u_cell\s", Path(path).read_text()):
        missing.append(f"u_root_core.u_enable_vote.u_cell: no cell in {path}")
    vote = "loess_tpg_tb.dut.\\u_root_core.u_enable_vote.u_cell .X"
    a, b, c = (pin(f"u_root_core.gate_open_delayed_{copy}", "Q") for copy in "abc")
    return f"{vote} & ~(({a} & {b}) | ({b} & {c}) | ({a} & {c}))"


# Window case
# The core monitor's activity synchronizers, previous samples and the core root's counter copies, with the
# forces that upset_window.sv needs, and CNT_VOTE. Kinds follow the case: 1 first stage, 2 second stage, 3 previous
# sample, 4 counter copy, 5 state copy.

VOTE_COUNT = "u_config_regs.u_count_vote.count"


def window_flops(previous):
    """(kind, copy, bit) -> (path, clock, clear) in RTL terms."""
    monitor = "u_supervisor.u_core"
    flops = {}
    for index, copy in enumerate("abc"):
        for bit in (0, 1):
            sync = f"{monitor}.u_activity_sync_{copy}_{bit}"
            flops[(1, index, bit)] = (f"{sync}.stage1", f"{sync}.clk", f"{sync}.rst_n")
            flops[(2, index, bit)] = (f"{sync}.stage2", f"{sync}.clk", f"{sync}.rst_n")
            if previous == "own":
                flops[(3, index, bit)] = (f"{monitor}.previous_{copy}[{bit}]", f"{monitor}.clk", f"{monitor}.rst_{copy}_n")
            else:
                flops[(3, index, bit)] = (f"{monitor}.u_previous.copy_{copy}[{bit}]", f"{monitor}.u_previous.clk",
                                          f"{monitor}.u_previous.rst_{copy}_n")
            flops[(4, index, bit)] = (f"u_root_core.activity_{copy}[{bit}]", "u_root_core.clk_root",
                                      f"u_root_core.clear_{copy}_n")
            flops[(5, index, bit)] = (f"{monitor}.u_state.copy_{copy}[{bit}]", f"{monitor}.u_state.clk",
                                      f"{monitor}.u_state.rst_{copy}_n")
    return flops


def write_window_targets(args):
    flops = window_flops(args.previous)
    dut = "dut"
    pins = {}
    missing = []
    if args.netlist:
        cells = netlist_cells(args.netlist)
        for key, (path, _, _) in flops.items():
            found = [cell for cell in cells if cell.startswith(path + "$")]
            if len(found) != 1:
                missing.append(f"{path}: {len(found)} cells in {args.netlist}")
                continue
            cell = f"{dut}.\\{found[0]} "
            clear = next((pin for pin in ("RESET_B", "SET_B") if pin in cells[found[0]][1]), None)
            pins[key] = (f"{cell}.Q", f"{cell}.CLK", f"{cell}.{clear}" if clear else None)
        restart = core_restart_netlist(cells, "triplicated", args.netlist, missing).replace("loess_tpg_tb.dut", dut)
        count_bits = []
        for bit in range(16):
            found = [cell for cell in cells if cell.startswith(f"{VOTE_COUNT}[{bit}]$")]
            if len(found) != 1:
                missing.append(f"{VOTE_COUNT}[{bit}]: {len(found)} cells in {args.netlist}")
                continue
            count_bits.append(f"{dut}.\\{found[0]} .Q")
        vote_count = "{" + ", ".join(reversed(count_bits)) + "}"
    else:
        for key, (path, clock, clear) in flops.items():
            pins[key] = (f"{dut}.{path}", f"{dut}.{clock}", f"{dut}.{clear}")
        restart = f"{dut}.u_root_core.restart"
        vote_count = f"{dut}.{VOTE_COUNT}"
    if missing:
        for text in missing:
            print(f"window targets: not found: {text}", file=sys.stderr)
        return 1

    lines = [f"// Window case targets of the {args.design} ({args.previous} previous samples), written by upset_record.py",
             "", f"`define WINDOW_RESTART ({restart})", f"`define WINDOW_VOTE_COUNT ({vote_count})", ""]
    lines.append("function automatic logic [1:0] counter_copy(int copy);")
    lines.append("  case (copy)")
    for index in range(3):
        lines.append(f"    {index}: return {{{pins[(4, index, 1)][0]}, {pins[(4, index, 0)][0]}}};")
    lines.append("    default: return 2'bxx;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("task automatic hold_stage1(int copy, logic [1:0] value);")
    lines.append("  case (copy)")
    for index, copy in enumerate("abc"):
        low, high = pins[(1, index, 0)][0], pins[(1, index, 1)][0]
        lines.append(f"    {index}: begin")
        lines.append(f"      hold_{copy}0 = value[0];")
        lines.append(f"      hold_{copy}1 = value[1];")
        lines.append(f"      `HOLD({low}, {high}, hold_{copy}0, hold_{copy}1)")
        lines.append("    end")
    lines.append("    default: $display(\"WINDOW ERROR no copy %0d\", copy);")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic upset_flop(int kind, int copy, int bit_index);")
    lines.append("  case (kind * 8 + copy * 2 + bit_index)")
    for (kind, index, bit), (q, clock, clear) in sorted(pins.items()):
        if clear:
            lines.append(f"    {kind * 8 + index * 2 + bit}: `UPSET({q}, {clock}, {clear})")
        else:
            lines.append(f"    {kind * 8 + index * 2 + bit}: `UPSET({q}, {clock}, 1'b1)")
    lines.append("    default: $display(\"WINDOW ERROR no target %0d %0d %0d\", kind, copy, bit_index);")
    lines.append("  endcase")
    lines.append("endtask")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"window targets: {len(pins)} registers of the {args.design} in {args.out}")
    return 0


def write_window_record(args):
    """Judge one window run: its verdict, or for the old monitor its expected failure."""
    build = Path(args.build)
    failures = []
    for line in (read_text(build / "missing") or "").split():
        failures.append(f"missing file {line}")
    if (read_text(build / "targets_exit") or "").strip() != "0":
        failures.append("the window targets could not be written: "
                        + " ".join((read_text(build / "targets.log") or "").split())[:400])
    log = read_text(build / "run.log")
    lines = [line.strip() for line in (log or "").splitlines()]
    exit_code = (read_text(build / "exit") or "").strip()
    if log is None:
        failures.append("no run log")
    elif exit_code == str(TIMEOUT_EXIT):
        failures.append("timed out")
    elif exit_code != "0":
        failures.append(f"exit code {exit_code or 'missing'}")
    summary = next((line for line in lines if line.startswith("WINDOW SUMMARY")), None)
    if summary is None:
        failures.append("no WINDOW SUMMARY line")
    if any(line.startswith("WINDOW ERROR") for line in lines):
        failures.append("the case reported an error")
    violations = [line for line in lines if line.startswith("WINDOW VIOLATION")]
    passed = "WINDOW PASS" in lines and not failures

    out = [f"Window case, {DESIGNS.get(args.design, args.design)}",
           f"Design: {' '.join((read_text(build / 'design') or '').split())}", ""]
    out.append(summary or "no summary")
    out.extend(f"  {line}" for line in violations[:MAX_WINDOW_LINES])
    out.extend(f"  {line}" for line in lines if line.startswith("WINDOW ERROR"))
    out.append("")
    out.append("Failures: " + ("none" if not failures else ""))
    out.extend(f"  {text}" for text in failures)
    if args.expect_fail:
        caught = not failures and bool(violations) and "WINDOW FAIL" in lines
        fixed = [line for line in violations if re.match(r"WINDOW VIOLATION (late_copy|copies_on_both)", line)]
        failed = re.search(r"trials (\d+) failed (\d+)", summary or "")
        counts = f"{failed.group(2)} of {failed.group(1)} trials" if failed else "no trial count"
        out.append(f"WINDOW SELF-TEST {'PASS' if caught and len(fixed) == 2 else 'FAIL'}: the old design fails "
                   f"{counts}, {len(fixed)} of them the two fixed cases")
        result = 0 if caught and len(fixed) == 2 else 1
    else:
        out.append(f"WINDOW RECORD {'PASS' if passed else 'FAIL'}")
        result = 0 if passed else 1
    (build / "record.txt").write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return result


# Record

def read_text(path):
    try:
        return path.read_text(errors="replace")
    except FileNotFoundError:
        return None


def judge_run(folder, phase):
    """Failures of one phase run, and its per-flop rows and summary."""
    failures = []
    exit_code = (read_text(folder / "exit") or "").strip()
    log = read_text(folder / "run.log")
    flops = {}
    summary = None
    if log is None:
        return [f"phase {phase}: no run log"], flops, summary, []
    if exit_code == str(TIMEOUT_EXIT):
        failures.append(f"phase {phase}: timed out")
    elif exit_code != "0":
        failures.append(f"phase {phase}: exit code {exit_code or 'missing'}")

    lines = [line.strip() for line in log.splitlines()]
    notes = []
    for line in lines:
        match = FLOP_LINE.match(line)
        if match:
            name, copy, clock, run_phase, injected, tries, violations = match.groups()
            flops[name] = (copy, clock, int(injected), int(tries), int(violations))
        match = SUMMARY_LINE.match(line)
        if match:
            summary = [int(value) for value in match.groups()]
        if line.startswith(("FIGURE", "UPSET VIOLATION", "UPSET ERROR", "MISMATCH", "PROBE VIOLATION")):
            notes.append(line)

    # Injector
    if summary is None:
        failures.append(f"phase {phase}: no UPSET SUMMARY line")
    elif summary[0] != phase:
        failures.append(f"phase {phase}: the injector ran phase {summary[0]}")
    if "UPSET PASS" not in lines:
        failures.append(f"phase {phase}: the injector did not print UPSET PASS")
    if any(line.startswith("UPSET ERROR") for line in lines):
        failures.append(f"phase {phase}: the injector reported an error")

    # Probe
    if "PROBE PASS" not in lines:
        failures.append(f"phase {phase}: the gate pulse probe did not print PROBE PASS")

    # Bench
    # The one failure that upsets must give is the count of disagreeing copies in CNT_VOTE, which the bench expects
    # to be 0. Its value must lie between one count per completed upset of a counted copy and three per upset.
    bench = [line for line in lines if line.startswith("BENCH ")]
    latency = [line for line in lines if line.startswith("FIGURE trig_latency_cycles ")]
    if not bench:
        failures.append(f"phase {phase}: the bench printed no verdict")
    elif bench[-1] != "BENCH PASS":
        match = CNT_VOTE_FAIL.match(bench[-1])
        if not match or summary is None:
            failures.append(f"phase {phase}: {bench[-1]}")
        else:
            count = int(match.group(1))
            if not summary[5] <= count <= CNT_VOTE_PER_UPSET * summary[4]:
                failures.append(f"phase {phase}: CNT_VOTE {count} for {summary[4]} upsets of counted copies "
                                f"({summary[5]} completed)")
    elif summary is not None and summary[5] > 0:
        failures.append(f"phase {phase}: CNT_VOTE stayed 0 after {summary[5]} upsets of counted copies")
    if len(latency) != 1 or latency[0].split()[-1] != str(TRIG_LATENCY):
        failures.append(f"phase {phase}: trigger latency {latency or 'not printed'}, expected {TRIG_LATENCY}")
    return failures, flops, summary, notes


def write_record(args):
    build = Path(args.build)
    failures = []
    for line in (read_text(build / "missing") or "").split():
        failures.append(f"missing file {line}")
    if (read_text(build / "targets_exit") or "").strip() != "0":
        failures.append("the upset targets could not be written: " + " ".join((read_text(build / "targets.log") or "").split())[:400])

    per_flop = defaultdict(lambda: {"copy": "", "clock": "", "phases": [], "injected": 0, "violations": 0})
    summaries = {}
    notes = {}
    for phase in PHASES:
        run_failures, flops, summary, run_notes = judge_run(build / f"phase{phase}", phase)
        failures.extend(run_failures)
        summaries[phase] = summary
        notes[phase] = run_notes
        for name, (copy, clock, injected, tries, violations) in flops.items():
            row = per_flop[name]
            row["copy"], row["clock"] = copy, clock
            if injected:
                row["phases"].append(phase)
            row["injected"] += injected
            row["violations"] += violations

    # Every target at every phase
    expected = {t[0] for t in expand(single_flops() if args.flops == "single" else triplicated_flops())}
    for name in sorted(expected - per_flop.keys()):
        failures.append(f"{name}: no result from the injector")
    for name, row in sorted(per_flop.items()):
        if len(row["phases"]) != len(PHASES):
            failures.append(f"{name}: injected at {len(row['phases'])} of {len(PHASES)} phases")
    violated = sorted(name for name, row in per_flop.items() if row["violations"])
    if violated:
        failures.append(f"{len(violated)} flops gave violations: {', '.join(violated[:8])}"
                        + (" and more" if len(violated) > 8 else ""))

    out = []
    out.append(f"Upset record, {DESIGNS.get(args.design, args.design)}")
    out.append(f"Design: {' '.join((read_text(build / 'design') or '').split())}")
    out.append("")
    for phase in PHASES:
        summary = summaries[phase]
        if summary:
            out.append(f"Phase {phase} ({PHASES[phase]}): {summary[1]} targets, {summary[1] - summary[2]} injected, "
                       f"{summary[3]} windows set aside for a stop, {summary[4]} upsets of counted copies, "
                       f"{summary[7]} violations")
        else:
            out.append(f"Phase {phase} ({PHASES[phase]}): no summary")
        for line in notes[phase][:8]:
            out.append(f"  {line}")
    out.append("")
    width = max((len(name) for name in per_flop), default=10)
    out.append(f"  {'Flop':<{width}}  Copy  Clock     Phases  Injected  Violations")
    for name, row in sorted(per_flop.items()):
        out.append(f"  {name:<{width}}  {row['copy']:<4}  {row['clock']:<8}  {len(row['phases'])} of {len(PHASES)}  "
                   f"{row['injected']:>8}  {row['violations']:>10}")
    out.append("")
    out.append("Failures: " + ("none" if not failures else ""))
    for text in failures:
        out.append(f"  {text}")
    verdict = "FAIL" if failures else "PASS"
    out.append(f"UPSET RECORD {verdict}")
    (build / "record.txt").write_text("\n".join(out) + "\n")
    print("\n".join(out[-(len(failures) + 2):]))

    if args.expect_fail:
        caught = any(row["violations"] for row in per_flop.values())
        print(f"upset self-test: the single-flop design {'fails' if caught else 'does NOT fail'} with violations")
        return 0 if verdict == "FAIL" and caught else 1
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    targets = commands.add_parser("targets")
    targets.add_argument("--design", required=True)
    targets.add_argument("--flops", choices=("triplicated", "single"), default="triplicated")
    targets.add_argument("--netlist")
    targets.add_argument("--out", required=True)
    record = commands.add_parser("record")
    record.add_argument("--build", required=True)
    record.add_argument("--design", required=True)
    record.add_argument("--flops", choices=("triplicated", "single"), default="triplicated")
    record.add_argument("--expect-fail", action="store_true")
    window_targets = commands.add_parser("window-targets")
    window_targets.add_argument("--design", required=True)
    window_targets.add_argument("--previous", choices=("own", "voted"), default="own")
    window_targets.add_argument("--netlist")
    window_targets.add_argument("--out", required=True)
    window = commands.add_parser("window")
    window.add_argument("--build", required=True)
    window.add_argument("--design", required=True)
    window.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    commands = {"targets": write_targets, "record": write_record, "window-targets": write_window_targets,
                "window": write_window_record}
    return commands[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
