diff -ruN a/tb/loess_tpg_tb.sv b/tb/loess_tpg_tb.sv
--- a/tb/loess_tpg_tb.sv	2026-12-20 22:57:19.656263534 +0000
+++ b/tb/loess_tpg_tb.sv	2026-12-20 22:59:26.893265844 +0000
@@ -2031,16 +2031,37 @@
   // ------------------------------------------------------------------------------------------------------------
   // Counters
 
+  // Vote disagreements that another top applied inside dut
+  // CNT_VOTE must hold at least votes_applied and at most votes_allowed at the end of the run. Both stay 0 when the
+  // bench runs alone.
+  int votes_applied = 0;
+  int votes_allowed = 0;
+  bit vote_count_failed = 1'b0;
+
   task automatic expect_quiet_counters(string where);
     logic [15:0] data;
     register_read(ADDR_CNT_VOTE, data);
-    if (data != 0)
+    if (data != 0) begin
       fail($sformatf("%s: CNT_VOTE %0d", where, data));
+      vote_count_failed = 1'b1;
+    end
     register_read(ADDR_CNT_DROPPED, data);
     if (data != 16'(dropped_since_clear))
       fail($sformatf("%s: CNT_DROPPED %0d, expected %0d", where, data, dropped_since_clear));
   endtask
 
+  // A count that an earlier check of this run has already failed is not failed again.
+  task automatic check_missed_votes();
+    logic [15:0] data;
+    register_read(ADDR_CNT_VOTE, data);
+    $display("FIGURE missed_votes %0d", votes_applied > int'(data) ? votes_applied - int'(data) : 0);
+    if (int'(data) > votes_allowed && !vote_count_failed) begin
+      fail($sformatf("%s: CNT_VOTE %0d at the end of the run, %0d disagreements applied", test_name, data,
+                     votes_allowed));
+      $error("CNT_VOTE %0d above the %0d disagreements applied", data, votes_allowed);
+    end
+  endtask
+
   // ------------------------------------------------------------------------------------------------------------
   // Run 1: smoke
 
@@ -3300,6 +3321,20 @@
   endtask
 
   // ------------------------------------------------------------------------------------------------------------
+  // Run driven by another top
+
+  // Another top compiled beside the bench runs its own cases through the bench's tasks, from external_ready until it
+  // sets external_done.
+  bit external_ready = 1'b0;
+  bit external_done = 1'b0;
+
+  task automatic run_external();
+    detect_fir_taps();
+    external_ready = 1'b1;
+    wait (external_done);
+  endtask
+
+  // ------------------------------------------------------------------------------------------------------------
   // Run dispatch
 
   initial begin : main
@@ -3470,6 +3505,7 @@
       "latency": run_latency();
       "orbit": run_orbit();
       "counters": run_counters();
+      "external": run_external();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     if (pending_events.size() != 0)
@@ -3478,6 +3514,7 @@
       fail("an event is still open at the end of the run");
     if (!taps_known)
       fail($sformatf("FIR_TAPS never read, %0d trigger words not judged", deferred_launch.size()));
+    check_missed_votes();
     note($sformatf("accepts taken %0d, dropped %0d; events complete %0d, cut %0d, padded %0d, never seen %0d",
                    accepts_taken, accepts_dropped, events_complete, events_cut, events_padded, events_missing));
     note($sformatf("events with stale rows %0d, with rows read across a break %0d; trigger words %0d seen, %0d %s",
diff -ruN a/tests/vote_count/README.rst b/tests/vote_count/README.rst
--- a/tests/vote_count/README.rst	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/vote_count/README.rst	2026-12-20 23:08:18.906355851 +0000
@@ -0,0 +1,163 @@
+Vote count
+==========
+
+In release 1.1 a disagreement of the readout-domain triplicated registers reaches CNT_VOTE through the vote request
+(``u_ro_vote``), which holds it in three copies until the core side has taken it. These cases upset one copy at a
+time around clock stops and domain resets, and check what CNT_VOTE counts. ``vote_count.sv`` is compiled as a second
+top beside ``loess_tpg_tb``, which runs ``+test=external``: the bench brings the design up, reads FIR_TAPS, sets
+``external_ready`` and waits for ``external_done``. The cases use the bench's own tasks for the stops, the resets and
+every register read, so that the bench keeps checking the trigger words and the readout throughout.
+
+Each case reads CNT_VOTE before and after. A core reset clears the counter, so after one the count is CNT_VOTE itself.
+The top keeps the bench's ``votes_applied`` and ``votes_allowed`` at the least and most that CNT_VOTE may hold since
+the last core reset, and the bench judges them at the end of the run (see below).
+
+Targets
+-------
+
+=================================================  ==================  ==============================
+Register                                           Bits upset (A B C)  Clock
+=================================================  ==================  ==============================
+readout state (``u_readout.u_state``)              0, 8, 3             gated clk_ro
+read side FIFO handshake state                     2, 0, 1             gated clk_ro
+(``u_async_fifo.u_read_handshake.u_state``)
+vote request copies (``u_ro_vote.copy_a`` to _c)   0, 1, 0             gated clk_ro
+seen copies (``u_ro_vote.seen_a`` to _c)           single              gated clk_core
+readout root enable synchronizers, second stage    single              clk_ro root
+(``u_root_ro.u_enable_sync_a`` to _c)
+=================================================  ==================  ==============================
+
+Bit 0 of a request copy is the request and bit 1 the pending flag. The request and seen copies exist only in release
+1.1, and their cases are left out of a design without them. ``vote_count.py targets`` writes the list into
+``vote_targets.svh`` for the design under test. For a netlist it finds each register's cell by its flat name
+(``\u_ro_vote.copy_a[0]$_DFF_PP0_``) as the upset record does, and a register with no cell or with more than one stops
+the run.
+
+An upset holds the register's output at the inverted value from the injection until its next active clock edge or
+asynchronous clear, as in the upset record (``tests/upset``). In the RTL the variable is forced, in the netlists the
+cell's Q pin, released 1 ps after the edge. An upset of a register whose clock is stopped therefore lasts until the
+first gated edge after the restart.
+
+Cases
+-----
+
+Copies A, B and C take turns, and the readout state and the handshake state alternate. Counts are the rise of
+CNT_VOTE over the case, or CNT_VOTE after a core reset.
+
+=========================  =====  =====================================================================  =======
+Case                       Runs   Upset                                                                  Count
+=========================  =====  =====================================================================  =======
+``running_*``              12     both clocks running                                                    1
+``core_stop_*``            7      250 ns into a 600 ns stop of clk_core, core gate closed                1
+``ro_stop_*``              6      250 ns into a 600 ns stop of clk_ro                                    1
+``both_stop_*``            6      both clocks stopped, three with clk_ro restarting first                1
+``core_reset_during_*``    3      two readout edges after rst_core_n falls (12 core cycles held)         1
+``core_reset_long_*``      3      40 core cycles before the core reset                                   0
+``core_reset_just_*``      3      0, 2 and 4 core cycles before the core reset                           0 or 1
+``ro_reset_during_*``      4      one readout edge after rst_ro_n falls (8 readout cycles held)          0
+``ro_reset_long_*``        3      10, 20 and 30 core cycles before the readout reset                     1
+``ro_reset_just_*``        3      0, 1 and 2 core cycles before the readout reset                        0 or 1
+``ro_reset_discard_*``     2      clk_core stopped, the readout reset 100 ns after the upset, before     0
+                                  the restart
+``next_cycle_*``           3      two or six upsets one readout cycle apart                              2
+``separate_two``           1      two upsets 100 core cycles apart                                       2
+``core_stop_three``        1      three upsets 100 ns apart during one clk_core stop                     2
+``gate_*``                 5      readout root enable synchronizers, see below                           0
+=========================  =====  =====================================================================  =======
+
+In the ``running_*`` cases the counter register itself (``u_config_regs.u_count_vote.count``, in a netlist the Q pins
+of its 16 cells) must also have moved 12 core cycles after the upset, before the read comes back. The core reset
+cases run through the bench's ``reset_core_alone``, the readout reset cases through
+``reset_ro_alone``, and the stops are unwarned stops of ``stop_core`` and ``stop_ro``. The count of a case may lie
+anywhere in its range. Every other count, and a counter that has not moved in time, is a miscount, printed as
+``VOTE MISCOUNT`` with an ``$error``.
+
+Gate cases
+----------
+
+The readout gate is driven by the majority cell of the three enable synchronizers, so one wrong copy never shows on
+the gated clock. Two mutants of the sign-off command's mutant check survive the bench for that reason, because they
+only change one copy. These cases upset a second copy and watch ``dut.ro_clk`` against the port clock with
+``tests/upset/upset_gate_watch.sv``. The voted enable is read just before the upset, and the gate must then pass
+every port edge (open) or none (closed) for the edges watched.
+
+=============================  ==============================================================  ======  ===============
+Case                           Upset                                                           Gate    Edges watched
+=============================  ==============================================================  ======  ===============
+``gate_open_sync_a``, _c       copy A or C, 0.1 ns after a readout edge                        open    4
+``gate_ro_stop_sync_a``        copy A, 300 ns into a clk_ro stop, after the kill               closed  2 after restart
+``gate_ref_reset_sync_a``, _b  copy A or B, 1 ns after the second readout edge of a ref reset  closed  4
+=============================  ==============================================================  ======  ===============
+
+Each mutant is a patch in ``tests/cases/vote_count`` for a copy of the patched RTL. A mutant drawn in one instance of
+a shared module gets a parameter that only that instance sets.
+
+===================================  ==========================================================================
+Patch                                Mutant, and the cases that fail on it
+===================================  ==========================================================================
+``enable_vote_b_inverted``           Pin B of the readout root's majority cell takes its synchronizer inverted.
+                                     With the gate open, copy A or C at 0 drops the next pulse, and with it
+                                     closed, copy A at 1 adds one. Both ``gate_open`` cases fail, and
+                                     ``gate_ro_stop_sync_a`` and ``gate_ref_reset_sync_a``.
+``ro_enable_copy_c_no_reset``        Copy C of the readout monitor's enable is not cleared by the ref reset and
+                                     stays 1 until the next clk_ref edge, so its synchronizer still holds 1
+                                     when A and B have fallen. Copy A or B at 1 then adds a pulse, and both
+                                     ``gate_ref_reset`` cases fail.
+===================================  ==========================================================================
+
+Bench figure
+------------
+
+At the end of every run the bench reads CNT_VOTE and prints ``FIGURE missed_votes N``, the part of ``votes_applied``
+that CNT_VOTE has not counted. A count above ``votes_allowed`` fails the run, unless the workload's own check of
+CNT_VOTE has already failed it. Both are 0 when the bench runs alone, so the sign-off runs print 0 and fail on any
+count. The vote count top prints its own ``FIGURE missed_votes`` over all cases, then ``VOTE COUNT PASS`` or ``VOTE
+COUNT FAIL``.
+
+Running
+-------
+
+The cases run with the make targets of ``tools/vote_count.mk`` on the sources that ``make eco-sources`` writes to
+``build/eco1/src``. Each takes a few seconds.
+
+============================  ==========================================================================
+Target                        Runs
+============================  ==========================================================================
+``vote-count``                RTL, synthesized netlist and final netlist
+``vote-count-rtl``, -synth,   one design each. The netlists are ``build/eco1/synth.v`` and
+-final                        ``build/loess_tpg/results/sky130hd/loess_tpg/eco1/6_final.v`` by default
+                              (``VOTE_SYNTH``, ``VOTE_FINAL``)
+``vote-count-release10``      the frozen RTL of release 1.0 with these cases, which must fail on a count
+``vote-count-self-test``      the patched RTL (must pass), one case expecting one count too many
+                              (``VOTE_WRONG_CASE``, default ``running_readout_b``) and each mutant patch
+============================  ==========================================================================
+
+Every run leaves ``run.log``, ``exit``, ``seconds``, ``sources.f`` and ``vote_targets.svh`` in its folder under
+``build/vote_count``, and ``vote_count.py judge`` gives the verdict. A run passes only with exit code 0, ``VOTE COUNT
+PASS`` and ``BENCH PASS``. A run that cannot start, lacks a target or times out (``VOTE_TIMEOUT``, 600 s) fails, and
+so does an expected failure that ends in anything but the failure named.
+
+Results
+-------
+
+Runs made with ``VOTE_SEED=1`` (``make vote-count vote-count-release10 vote-count-self-test``) on commit 7fb57b7 with
+``eco/rtl.patch`` and the patch that adds these files. The final netlist is the one of the ECO stage
+(``eco1/6_final.v``).
+
+==================================  =====  =========  ===============  =======  =================
+Design                              Cases  Miscounts  Gate cases       Seconds  Verdict
+==================================  =====  =========  ===============  =======  =================
+patched RTL                         62     0          5 passed         0.8      VOTE COUNT PASS
+synthesized netlist                 62     0          5 passed         3.7      VOTE COUNT PASS
+final netlist                       62     0          5 passed         5.0      VOTE COUNT PASS
+release 1.0 RTL                     54     19         5 passed         0.9      fails, as it must
+patched RTL, ``running_readout_b``  62     1          5 passed         1.1      fails, as it must
+expecting 2
+``enable_vote_b_inverted``          62     0          4 of 5 failed    0.9      fails, as it must
+``ro_enable_copy_c_no_reset``       62     0          2 of 5 failed    1.2      fails, as it must
+==================================  =====  =========  ===============  =======  =================
+
+Release 1.0 counts nothing for an upset whose flag comes and goes while the core gate is closed, that is during a
+clk_core stop, a stop of both clocks in which clk_ro restarts first, or a core reset (13 cases). Its two-flop
+synchronizer on the gated core clock misses the one-cycle flag there. It counts 2 where the flag spans two core edges
+(5 cases), and 7 for the six upsets one readout cycle apart.
diff -ruN a/tests/vote_count/vote_count.py b/tests/vote_count/vote_count.py
--- a/tests/vote_count/vote_count.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/vote_count/vote_count.py	2026-12-20 23:07:35.917383331 +0000
@@ -0,0 +1,232 @@
+#!/usr/bin/env python3
+"""Write the vote count targets of a design, and judge a vote count run."""
+
+import argparse
+import re
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "upset"))
+from upset_record import netlist_cells  # noqa: E402
+
+TIMEOUT_EXIT = 124
+DUT = "loess_tpg_tb.dut"
+VOTE_COUNTER = "u_config_regs.u_count_vote.count"
+
+
+# Targets
+# Each row is one register bit: its path below dut, and the clock and clear that end an upset, named in the
+# register's own module. The request rows exist only in a design with the readout vote request.
+
+def target_rows(request):
+    rows = []
+    for copy, bit in zip("abc", (0, 8, 3)):
+        rows.append((f"u_readout.u_state.copy_{copy}[{bit}]", "clk", f"rst_{copy}_n"))
+    for copy, bit in zip("abc", (2, 0, 1)):
+        rows.append((f"u_async_fifo.u_read_handshake.u_state.copy_{copy}[{bit}]", "clk", f"rst_{copy}_n"))
+    for copy in "abc":
+        rows.append((f"u_root_ro.u_enable_sync_{copy}.stage2", "clk", "rst_n"))
+    if request:
+        for copy, bit in zip("abc", (0, 1, 0)):
+            rows.append((f"u_ro_vote.copy_{copy}[{bit}]", "source_clk", f"source_rst_{copy}_n"))
+        for copy in "abc":
+            rows.append((f"u_ro_vote.seen_{copy}", "dest_clk", f"dest_rst_{copy}_n"))
+    return rows
+
+
+def write_targets(args):
+    missing = []
+    bodies = []
+    if args.netlist and not Path(args.netlist).is_file():
+        print(f"vote count targets: no netlist {args.netlist}", file=sys.stderr)
+        return 1
+    if args.netlist:
+        text = Path(args.netlist).read_text()
+        cells = netlist_cells(args.netlist)
+        request = any(name.startswith("u_ro_vote.") for name in cells)
+        rows = target_rows(request)
+        for index, (name, _, _) in enumerate(rows):
+            found = [cell for cell in cells if cell.startswith(name + "$")]
+            if len(found) != 1:
+                missing.append(f"{name}: {len(found)} cells in {args.netlist}")
+                continue
+            cell = f"{DUT}.\\{found[0]} "
+            clear = next((pin for pin in ("RESET_B", "SET_B") if pin in cells[found[0]][1]), None)
+            if clear:
+                bodies.append(f"    {index}: `VOTE_UPSET({cell}.Q, {cell}.CLK, {cell}.{clear}, {index})")
+            else:
+                bodies.append(f"    {index}: `VOTE_UPSET({cell}.Q, {cell}.CLK, 1'b1, {index})")
+        for cell in ("u_root_ro.u_gate.u_cell", "u_root_core.u_gate.u_cell", "u_root_ro.u_enable_vote.u_cell"):
+            if not re.search(r"\\" + re.escape(cell) + r"\s", text):
+                missing.append(f"{cell}: no cell in {args.netlist}")
+        count_bits = []
+        for bit in range(16):
+            found = [cell for cell in cells if cell.startswith(f"{VOTE_COUNTER}[{bit}]$")]
+            if len(found) != 1:
+                missing.append(f"{VOTE_COUNTER}[{bit}]: {len(found)} cells in {args.netlist}")
+                continue
+            count_bits.append(f"{DUT}.\\{found[0]} .Q")
+        counter = "{" + ", ".join(reversed(count_bits)) + "}"
+        ro_gate = f"{DUT}.\\u_root_ro.u_gate.u_cell .GCLK"
+        core_gate = f"{DUT}.\\u_root_core.u_gate.u_cell .GCLK"
+        ro_open = f"{DUT}.\\u_root_ro.u_enable_vote.u_cell .X"
+    else:
+        top = next((Path(name) for name in args.rtl if Path(name).name == "loess_tpg.sv"), None)
+        if top is None:
+            missing.append("loess_tpg.sv: not among the RTL files")
+            request = False
+        else:
+            request = re.search(r"\bvote_request\s+u_ro_vote\b", top.read_text()) is not None
+        rows = target_rows(request)
+        for index, (name, clock, clear) in enumerate(rows):
+            scope = name.rsplit(".", 1)[0]
+            pins = f"{DUT}.{name}, {DUT}.{scope}.{clock}, {DUT}.{scope}.{clear}"
+            bodies.append(f"    {index}: `VOTE_UPSET({pins}, {index})")
+        counter = f"{DUT}.{VOTE_COUNTER}"
+        ro_gate = f"{DUT}.ro_clk"
+        core_gate = f"{DUT}.core_clk"
+        ro_open = f"{DUT}.u_root_ro.gate_open"
+
+    if missing:
+        for text in missing:
+            print(f"vote count targets: not found: {text}", file=sys.stderr)
+        return 1
+
+    names = ", ".join(f'"{row[0]}"' for row in rows)
+    lines = [f"// Vote count targets of the {args.design}, written by vote_count.py", ""]
+    if request:
+        lines.append("`define VOTE_HAS_REQUEST")
+    lines.append(f"`define VOTE_RO_GATE ({ro_gate})")
+    lines.append(f"`define VOTE_CORE_GATE ({core_gate})")
+    lines.append(f"`define VOTE_RO_GATE_OPEN ({ro_open})")
+    lines.append(f"`define VOTE_COUNTER ({counter})")
+    lines.append("")
+    lines.append(f"localparam int TARGETS = {len(rows)};")
+    lines.append(f"string target_name [TARGETS] = '{{{names}}};")
+    lines.append("logic upset_value [TARGETS];")
+    lines.append("")
+    lines.append("task automatic upset_target(int index);")
+    lines.append("  case (index)")
+    lines.extend(bodies)
+    lines.append("    default: $display(\"VOTE ERROR no target %0d\", index);")
+    lines.append("  endcase")
+    lines.append("endtask")
+    Path(args.out).write_text("\n".join(lines) + "\n")
+    print(f"vote count targets: {len(rows)} registers of the {args.design} in {args.out}"
+          + ("" if request else ", without the vote request"))
+    return 0
+
+
+# Verdict
+
+def read_text(path):
+    try:
+        return path.read_text(errors="replace")
+    except FileNotFoundError:
+        return None
+
+
+def judge(args):
+    """Failures of one run, then the verdict that the run's purpose asks for."""
+    build = Path(args.build)
+    failures = []
+    for line in (read_text(build / "missing") or "").split():
+        failures.append(f"missing file {line}")
+    if (read_text(build / "targets_exit") or "").strip() != "0":
+        failures.append("the targets could not be written: "
+                        + " ".join((read_text(build / "targets.log") or "").split())[:400])
+    log = read_text(build / "run.log")
+    exit_code = (read_text(build / "exit") or "").strip()
+    lines = [line.strip() for line in (log or "").splitlines()]
+    if log is None:
+        failures.append("no run log")
+    elif exit_code == str(TIMEOUT_EXIT):
+        failures.append("timed out")
+    elif not exit_code:
+        failures.append("no exit code")
+    summary = next((line for line in lines if line.startswith("VOTE SUMMARY")), None)
+    if log is not None and summary is None:
+        failures.append("no VOTE SUMMARY line, the cases did not finish")
+    errors = [line for line in lines if line.startswith("VOTE ERROR")]
+    miscounts = [line for line in lines if line.startswith("VOTE MISCOUNT")]
+    gate = [line for line in lines if line.startswith("VOTE GATE VIOLATION")]
+    bench = [line for line in lines if line.startswith("BENCH ")]
+    figures = [line for line in lines if line.startswith("FIGURE missed_votes")]
+
+    label = f"vote count {args.design}"
+    commit = (read_text(build / "commit") or "").strip()
+    dirty = (read_text(build / "dirty") or "").strip()
+    design = (read_text(build / "design") or "").split()
+    if len(design) > 1:
+        print(f"{label}: design of {len(design)} files, top {design[-1]}")
+    elif design:
+        print(f"{label}: design {design[0]}")
+    if commit:
+        changes = " with local changes to eco/ or tests/cases/vote_count" if dirty else ""
+        print(f"{label}: commit {commit[:12]}{changes}")
+    if summary:
+        print(f"{label}: {summary}")
+    for line, source in zip(figures, ("cases", "bench, since the last core reset")):
+        print(f"{label}: {line} ({source})")
+    for line in errors[:5]:
+        print(f"{label}: {line}")
+
+    if args.expect == "pass":
+        for line in (miscounts + gate)[:10]:
+            print(f"{label}: {line}")
+        if exit_code and exit_code not in ("0", str(TIMEOUT_EXIT)):
+            failures.append(f"exit code {exit_code}")
+        if errors:
+            failures.append("the testbench reported a setup error")
+        if "VOTE COUNT PASS" not in lines:
+            failures.append("no VOTE COUNT PASS line")
+        if not bench or bench[-1] != "BENCH PASS":
+            failures.append(f"bench verdict: {bench[-1] if bench else 'none'}")
+        for text in failures:
+            print(f"{label}: {text}")
+        print(f"VOTE COUNT {args.design.upper()} {'FAIL' if failures else 'PASS'}")
+        return 1 if failures else 0
+
+    # Expected failures: the run must have gone through its cases and failed the way named, and no other way
+    # that would hide it (a setup error or a missing target).
+    if errors:
+        failures.append("the testbench reported a setup error")
+    if args.expect == "miscount":
+        wanted = [line for line in miscounts if args.case is None or line.split()[2].rstrip(":") == args.case]
+        if not wanted:
+            failures.append("no CNT_VOTE miscount" + (f" in case {args.case}" if args.case else ""))
+        first = wanted[0] if wanted else None
+    else:
+        if not gate:
+            failures.append("no dropped or extra pulse of the gated readout clock")
+        first = gate[0] if gate else None
+    if "VOTE COUNT PASS" in lines:
+        failures.append("the run passed")
+    if first:
+        print(f"{label}: first failure: {first}")
+    for text in failures:
+        print(f"{label}: {text}")
+    print(f"VOTE COUNT {args.design.upper()} {'FAIL' if failures else 'PASS'}: "
+          + ("fails as expected" if not failures else "does not fail as expected"))
+    return 1 if failures else 0
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    commands = parser.add_subparsers(dest="command", required=True)
+    targets = commands.add_parser("targets")
+    targets.add_argument("--design", required=True)
+    targets.add_argument("--netlist")
+    targets.add_argument("--rtl", nargs="*", default=[])
+    targets.add_argument("--out", required=True)
+    verdict = commands.add_parser("judge")
+    verdict.add_argument("--build", required=True)
+    verdict.add_argument("--design", required=True)
+    verdict.add_argument("--expect", choices=("pass", "miscount", "gate"), default="pass")
+    verdict.add_argument("--case")
+    args = parser.parse_args()
+    return {"targets": write_targets, "judge": judge}[args.command](args)
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/tests/vote_count/vote_count.sv b/tests/vote_count/vote_count.sv
--- a/tests/vote_count/vote_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/vote_count/vote_count.sv	2026-12-20 23:07:35.917895339 +0000
@@ -0,0 +1,531 @@
+`timescale 1ns/1ps
+
+// Vote count cases beside loess_tpg_tb (+test=external), on the targets that vote_count.py writes
+
+// An upset holds the register's output at the inverted value until its next active edge or clear, as in
+// tests/upset/upset_injector.sv. In the RTL the force ends at that edge, in the netlists 1 ps after it.
+`ifdef UPSET_NETLIST
+`define VOTE_RELEASE #0.001;
+`else
+`define VOTE_RELEASE
+`endif
+
+`define VOTE_UPSET(q, clock, clear, index) \
+  begin \
+    upset_value[index] = ~q; \
+    force q = upset_value[index]; \
+    @(posedge clock or negedge clear); \
+    `VOTE_RELEASE \
+    release q; \
+  end
+
+module vote_count;
+  import loess_tpg_model::*;
+
+  `include "vote_targets.svh"
+
+  localparam int OPEN_EDGES = 8;
+  localparam int SETTLE_EDGES = 30;
+  localparam int COUNT_EDGES = 12;
+  localparam int MAX_REPORTS = 40;
+
+  // Registers
+  localparam string READOUT [3] = '{"u_readout.u_state.copy_a[0]", "u_readout.u_state.copy_b[8]",
+                                    "u_readout.u_state.copy_c[3]"};
+  localparam string HANDSHAKE [3] = '{"u_async_fifo.u_read_handshake.u_state.copy_a[2]",
+                                      "u_async_fifo.u_read_handshake.u_state.copy_b[0]",
+                                      "u_async_fifo.u_read_handshake.u_state.copy_c[1]"};
+  localparam string REQUEST [3] = '{"u_ro_vote.copy_a[0]", "u_ro_vote.copy_b[1]", "u_ro_vote.copy_c[0]"};
+  localparam string SEEN [3] = '{"u_ro_vote.seen_a", "u_ro_vote.seen_b", "u_ro_vote.seen_c"};
+  localparam string ENABLE_SYNC [3] = '{"u_root_ro.u_enable_sync_a.stage2", "u_root_ro.u_enable_sync_b.stage2",
+                                        "u_root_ro.u_enable_sync_c.stage2"};
+
+  // Scenarios
+  typedef enum int {
+    RUNNING,
+    NEXT_CYCLE,
+    SEPARATE,
+    CORE_STOP,
+    RO_STOP,
+    BOTH_STOP,
+    CORE_RESET_DURING,
+    CORE_RESET_BEFORE,
+    RO_RESET_DURING,
+    RO_RESET_BEFORE,
+    RO_RESET_DISCARD,
+    GATE_OPEN,
+    GATE_RO_STOP,
+    GATE_REF_RESET
+  } scenario_t;
+
+  // delay: the phase of the upset in a readout cycle (RUNNING), the core cycles between upsets (SEPARATE) or
+  // before a reset (CORE_RESET_BEFORE, RO_RESET_BEFORE), or which clock restarts first (BOTH_STOP, 0 clk_ro).
+  // low and high bound the count, which is CNT_VOTE itself after a core reset and its rise otherwise.
+  typedef struct {
+    string name;
+    scenario_t scenario;
+    string target [$];
+    int delay;
+    int low;
+    int high;
+  } vote_case_t;
+
+  vote_case_t cases [$];
+
+  function automatic void add_case(string name, scenario_t scenario, int delay, int low, int high,
+                                   string first, string second = "", string third = "");
+    vote_case_t entry;
+    entry.name = name;
+    entry.scenario = scenario;
+    entry.delay = delay;
+    entry.low = low;
+    entry.high = high;
+    entry.target.push_back(first);
+    if (second != "")
+      entry.target.push_back(second);
+    if (third != "")
+      entry.target.push_back(third);
+    cases.push_back(entry);
+  endfunction
+
+  function automatic void add_many(string name, scenario_t scenario, int low, int high, string targets [$]);
+    vote_case_t entry;
+    entry.name = name;
+    entry.scenario = scenario;
+    entry.delay = 0;
+    entry.low = low;
+    entry.high = high;
+    entry.target = targets;
+    cases.push_back(entry);
+  endfunction
+
+  // Case list
+  // Copies A, B and C take turns, and the readout state and the read handshake state alternate.
+  function automatic string register_of(int copy, bit handshake);
+    return handshake ? HANDSHAKE[copy] : READOUT[copy];
+  endfunction
+
+  function automatic void build_cases();
+    string letter [3] = '{"a", "b", "c"};
+
+    // Both clocks running
+    for (int copy = 0; copy < 3; copy++) begin
+      add_case({"running_readout_", letter[copy]}, RUNNING, copy, 1, 1, READOUT[copy]);
+      add_case({"running_handshake_", letter[copy]}, RUNNING, copy + 1, 1, 1, HANDSHAKE[copy]);
+    end
+`ifdef VOTE_HAS_REQUEST
+    for (int copy = 0; copy < 3; copy++) begin
+      add_case({"running_request_", letter[copy]}, RUNNING, copy, 1, 1, REQUEST[copy]);
+      add_case({"running_seen_", letter[copy]}, RUNNING, copy + 2, 1, 1, SEEN[copy]);
+    end
+`endif
+
+    // Clock stops
+    for (int turn = 0; turn < 6; turn++) begin
+      bit handshake = turn % 2;
+      string suffix = {"readout_", letter[turn % 3]};
+      string order = "_ro_first";
+      if (handshake)
+        suffix = {"handshake_", letter[turn % 3]};
+      if (turn >= 3)
+        order = "_core_first";
+      add_case({"core_stop_", suffix}, CORE_STOP, 0, 1, 1, register_of(turn % 3, handshake));
+      add_case({"ro_stop_", suffix}, RO_STOP, 0, 1, 1, register_of(turn % 3, handshake));
+      add_case({"both_stop_", suffix, order}, BOTH_STOP, turn < 3 ? 0 : 1, 1, 1, register_of(turn % 3, handshake));
+    end
+`ifdef VOTE_HAS_REQUEST
+    add_case("core_stop_request_b", CORE_STOP, 0, 1, 1, REQUEST[1]);
+`endif
+
+    // Core reset
+    for (int copy = 0; copy < 3; copy++) begin
+      add_case({"core_reset_during_", letter[copy]}, CORE_RESET_DURING, 0, 1, 1, register_of(copy, copy % 2));
+      add_case({"core_reset_long_before_", letter[copy]}, CORE_RESET_BEFORE, 40, 0, 0, register_of(copy, !(copy % 2)));
+      add_case({"core_reset_just_before_", letter[copy]}, CORE_RESET_BEFORE, 2 * copy, 0, 1,
+               register_of(copy, copy % 2));
+    end
+
+    // Readout reset
+    for (int copy = 0; copy < 3; copy++) begin
+      add_case({"ro_reset_during_", letter[copy]}, RO_RESET_DURING, 0, 0, 0, register_of(copy, copy % 2));
+      add_case({"ro_reset_long_before_", letter[copy]}, RO_RESET_BEFORE, 10 + 10 * copy, 1, 1,
+               register_of(copy, !(copy % 2)));
+      add_case({"ro_reset_just_before_", letter[copy]}, RO_RESET_BEFORE, copy, 0, 1, register_of(copy, copy % 2));
+    end
+    add_case("ro_reset_discard_a", RO_RESET_DISCARD, 0, 0, 0, READOUT[0]);
+    add_case("ro_reset_discard_b", RO_RESET_DISCARD, 0, 0, 0, HANDSHAKE[1]);
+`ifdef VOTE_HAS_REQUEST
+    add_case("ro_reset_during_request_c", RO_RESET_DURING, 0, 0, 0, REQUEST[2]);
+`endif
+
+    // Merges
+    add_case("next_cycle_two_registers", NEXT_CYCLE, 0, 2, 2, READOUT[0], HANDSHAKE[1]);
+    add_case("next_cycle_two_copies", NEXT_CYCLE, 0, 2, 2, HANDSHAKE[2], HANDSHAKE[0]);
+    add_many("next_cycle_six", NEXT_CYCLE, 2, 2, '{READOUT[0], HANDSHAKE[1], READOUT[2], HANDSHAKE[0], READOUT[1],
+                                                  HANDSHAKE[2]});
+    add_case("separate_two", SEPARATE, 100, 2, 2, READOUT[1], HANDSHAKE[2]);
+    add_case("core_stop_three", CORE_STOP, 0, 2, 2, READOUT[0], HANDSHAKE[1], READOUT[2]);
+
+    // Readout root enable path
+    add_case("gate_open_sync_a", GATE_OPEN, 0, 0, 0, ENABLE_SYNC[0]);
+    add_case("gate_open_sync_c", GATE_OPEN, 0, 0, 0, ENABLE_SYNC[2]);
+    add_case("gate_ro_stop_sync_a", GATE_RO_STOP, 0, 0, 0, ENABLE_SYNC[0]);
+    add_case("gate_ref_reset_sync_a", GATE_REF_RESET, 0, 0, 0, ENABLE_SYNC[0]);
+    add_case("gate_ref_reset_sync_b", GATE_REF_RESET, 0, 0, 0, ENABLE_SYNC[1]);
+  endfunction
+
+  // Gate watches
+  upset_gate_watch #(.PERIOD_PS(12475)) u_core_watch (
+    .port_clock (loess_tpg_tb.clk_core),
+    .gate_clock (`VOTE_CORE_GATE)
+  );
+
+  upset_gate_watch #(.PERIOD_PS(15625)) u_ro_watch (
+    .port_clock (loess_tpg_tb.clk_ro),
+    .gate_clock (`VOTE_RO_GATE)
+  );
+
+  // Results
+  int cases_run = 0;
+  int miscounts = 0;
+  int late = 0;
+  int gate_violations = 0;
+  int setup_errors = 0;
+  int reports = 0;
+  int applied = 0;
+  int counted_total = 0;
+  int missed = 0;
+  int since_reset_low = 0;
+  int since_reset_high = 0;
+  int upsets_active = 0;
+
+  function automatic void setup_error(string text);
+    setup_errors++;
+    $display("VOTE ERROR at %0.3f ns: %s", $realtime, text);
+    $error("vote count setup: %s", text);
+  endfunction
+
+  // Upsets run on their own, so that a case can go on while one is held.
+  task automatic upset(string name);
+    int index = -1;
+    foreach (target_name[i])
+      if (target_name[i] == name)
+        index = i;
+    if (index < 0) begin
+      setup_error($sformatf("no target %s in this design", name));
+      return;
+    end
+    upsets_active++;
+    fork
+      begin
+        automatic int held = index;
+        upset_target(held);
+        upsets_active--;
+      end
+    join_none
+    #0;
+  endtask
+
+  task automatic read_votes(output int value);
+    logic [15:0] data;
+    loess_tpg_tb.register_read(ADDR_CNT_VOTE, data);
+    value = int'(data);
+  endtask
+
+  task automatic at_ro_phase(int phase);
+    @(posedge loess_tpg_tb.clk_ro);
+    #(phase == 0 ? 0.1 : 4.0 * phase);
+  endtask
+
+  function automatic bit clocks_settled();
+    return !loess_tpg_tb.core_stop_request && !loess_tpg_tb.ro_stop_request && !loess_tpg_tb.core_stopped
+           && !loess_tpg_tb.ro_stopped && loess_tpg_tb.rst_core_n === 1'b1 && loess_tpg_tb.rst_ro_n === 1'b1
+           && loess_tpg_tb.rst_ref_n === 1'b1 && u_core_watch.open(OPEN_EDGES) && u_ro_watch.open(OPEN_EDGES);
+  endfunction
+
+  task automatic settle(int edges);
+    while (!clocks_settled())
+      #(5.0);
+    loess_tpg_tb.wait_core_edges(edges);
+  endtask
+
+  // Gate verdict
+  // While the gate is meant to be open every port edge must pass it, and while it is meant to be closed none may.
+  function automatic void judge_gate(vote_case_t entry, bit open);
+    bit good;
+    if (open)
+      good = u_ro_watch.faults() == 0 && u_ro_watch.gate_edges == u_ro_watch.port_edges;
+    else
+      good = u_ro_watch.gate_edges == 0;
+    if (!good) begin
+      gate_violations++;
+      $display("VOTE GATE VIOLATION %s: gate meant %s, %s", entry.name, open ? "open" : "closed",
+               u_ro_watch.describe("clk_ro"));
+      $error("gate of clk_ro changed by one upset in case %s", entry.name);
+    end else begin
+      $display("VOTE GATE %s: gate meant %s, %0d port edges, %0d gated", entry.name, open ? "open" : "closed",
+               u_ro_watch.port_edges, u_ro_watch.gate_edges);
+    end
+  endfunction
+
+  // The voted enable is read just before the upset, so that it tells what the gate would do without it.
+  task automatic start_gate_window(vote_case_t entry, bit open);
+    if (`VOTE_RO_GATE_OPEN !== open)
+      setup_error($sformatf("%s: the readout gate enable is %b before the upset, not %b", entry.name,
+                            `VOTE_RO_GATE_OPEN, open));
+    u_ro_watch.start();
+    upset(entry.target[0]);
+  endtask
+
+  task automatic end_gate_window(vote_case_t entry, bit open, int edges);
+    repeat (edges)
+      @(posedge loess_tpg_tb.clk_ro);
+    #(0.002);
+    u_ro_watch.finish();
+    judge_gate(entry, open);
+  endtask
+
+  // One case
+  task automatic run_case(vote_case_t entry);
+    int count_before;
+    int count_after;
+    int counted;
+    bit absolute = entry.scenario inside {CORE_RESET_DURING, CORE_RESET_BEFORE};
+
+    settle(SETTLE_EDGES);
+    read_votes(count_before);
+
+    case (entry.scenario)
+      // The counter register itself must have moved within COUNT_EDGES core cycles, before the read comes back.
+      RUNNING: begin
+        logic [15:0] counter;
+        at_ro_phase(entry.delay % 4);
+        counter = `VOTE_COUNTER;
+        upset(entry.target[0]);
+        loess_tpg_tb.wait_core_edges(COUNT_EDGES);
+        if (`VOTE_COUNTER === counter) begin
+          late++;
+          $display("VOTE MISCOUNT %s: CNT_VOTE still %0d %0d core cycles after the upset", entry.name, counter,
+                   COUNT_EDGES);
+          $error("CNT_VOTE late in case %s", entry.name);
+        end
+      end
+
+      NEXT_CYCLE: begin
+        at_ro_phase(1);
+        foreach (entry.target[i]) begin
+          if (i > 0)
+            at_ro_phase(1);
+          upset(entry.target[i]);
+        end
+      end
+
+      SEPARATE: begin
+        foreach (entry.target[i]) begin
+          if (i > 0)
+            loess_tpg_tb.wait_core_edges(entry.delay);
+          at_ro_phase(2);
+          upset(entry.target[i]);
+        end
+      end
+
+      CORE_STOP: begin
+        fork
+          loess_tpg_tb.stop_core(1'b0, 0.0, 600.0);
+          begin
+            wait (loess_tpg_tb.core_stopped);
+            #(250.0);
+            foreach (entry.target[i]) begin
+              if (i > 0)
+                #(100.0);
+              upset(entry.target[i]);
+            end
+          end
+        join
+      end
+
+      RO_STOP: begin
+        fork
+          loess_tpg_tb.stop_ro(1'b0, 0.0, 600.0);
+          begin
+            wait (loess_tpg_tb.ro_stopped);
+            #(250.0);
+            upset(entry.target[0]);
+          end
+        join
+      end
+
+      BOTH_STOP: begin
+        fork
+          loess_tpg_tb.stop_core(1'b0, 0.0, entry.delay == 0 ? 900.0 : 500.0);
+          begin
+            wait (loess_tpg_tb.core_stopped);
+            loess_tpg_tb.stop_ro(1'b0, 0.0, entry.delay == 0 ? 500.0 : 900.0);
+          end
+          begin
+            wait (loess_tpg_tb.core_stopped && loess_tpg_tb.ro_stopped);
+            #(250.0);
+            upset(entry.target[0]);
+          end
+        join
+      end
+
+      CORE_RESET_DURING: begin
+        fork
+          loess_tpg_tb.reset_core_alone(12, loess_tpg_tb.FIRST_PACKET);
+          begin
+            @(negedge loess_tpg_tb.rst_core_n);
+            repeat (2)
+              @(posedge loess_tpg_tb.clk_ro);
+            #(2.0);
+            upset(entry.target[0]);
+          end
+        join
+      end
+
+      CORE_RESET_BEFORE: begin
+        at_ro_phase(1);
+        upset(entry.target[0]);
+        loess_tpg_tb.wait_core_edges(entry.delay);
+        loess_tpg_tb.reset_core_alone(8, loess_tpg_tb.FIRST_PACKET);
+      end
+
+      RO_RESET_DURING: begin
+        fork
+          loess_tpg_tb.reset_ro_alone(8);
+          begin
+            @(negedge loess_tpg_tb.rst_ro_n);
+            @(posedge loess_tpg_tb.clk_ro);
+            #(2.0);
+            upset(entry.target[0]);
+          end
+        join
+        loess_tpg_tb.loss_allowance = 0;
+      end
+
+      RO_RESET_BEFORE: begin
+        at_ro_phase(1);
+        upset(entry.target[0]);
+        loess_tpg_tb.wait_core_edges(entry.delay);
+        loess_tpg_tb.reset_ro_alone(6);
+        loess_tpg_tb.loss_allowance = 0;
+      end
+
+      // The readout reset comes while clk_core is still stopped, before the core side could take the request.
+      RO_RESET_DISCARD: begin
+        fork
+          loess_tpg_tb.stop_core(1'b0, 0.0, 900.0);
+          begin
+            wait (loess_tpg_tb.core_stopped);
+            #(200.0);
+            upset(entry.target[0]);
+            #(100.0);
+            loess_tpg_tb.reset_ro_alone(6);
+          end
+        join
+        loess_tpg_tb.loss_allowance = 0;
+      end
+
+      GATE_OPEN: begin
+        while (!u_ro_watch.open(OPEN_EDGES))
+          #(5.0);
+        at_ro_phase(0);
+        start_gate_window(entry, 1'b1);
+        end_gate_window(entry, 1'b1, 4);
+      end
+
+      // The gate has closed and the kill has cleared the synchronizers before the upset, and the first edges
+      // after the restart must still be held.
+      GATE_RO_STOP: begin
+        fork
+          loess_tpg_tb.stop_ro(1'b0, 0.0, 600.0);
+          begin
+            wait (loess_tpg_tb.ro_stopped);
+            #(300.0);
+            start_gate_window(entry, 1'b0);
+            wait (!loess_tpg_tb.ro_stopped);
+            end_gate_window(entry, 1'b0, 2);
+          end
+        join
+      end
+
+      // The enable copies are cleared with the reset, and the synchronizers hold 0 from the second readout edge.
+      GATE_REF_RESET: begin
+        fork
+          loess_tpg_tb.reset_ref_alone(5);
+          begin
+            @(negedge loess_tpg_tb.rst_ref_n);
+            repeat (2)
+              @(posedge loess_tpg_tb.clk_ro);
+            #(1.0);
+            start_gate_window(entry, 1'b0);
+            end_gate_window(entry, 1'b0, 4);
+          end
+        join
+      end
+
+      default: setup_error($sformatf("%s: no scenario %0d", entry.name, entry.scenario));
+    endcase
+
+    wait (upsets_active == 0);
+    if (entry.scenario != RUNNING)
+      settle(SETTLE_EDGES);
+    read_votes(count_after);
+
+    // Verdict
+    counted = absolute ? count_after : count_after - count_before;
+    cases_run++;
+    applied += entry.low;
+    counted_total += counted;
+    if (counted < entry.low)
+      missed += entry.low - counted;
+    if (absolute) begin
+      since_reset_low = entry.low;
+      since_reset_high = entry.high;
+    end else begin
+      since_reset_low += entry.low;
+      since_reset_high += entry.high;
+    end
+    loess_tpg_tb.votes_applied = since_reset_low;
+    loess_tpg_tb.votes_allowed = since_reset_high;
+    if (counted < entry.low || counted > entry.high) begin
+      miscounts++;
+      reports++;
+      if (reports <= MAX_REPORTS)
+        $display("VOTE MISCOUNT %s: CNT_VOTE %0d before, %0d after, counted %0d, expected %0d to %0d", entry.name,
+                 count_before, count_after, counted, entry.low, entry.high);
+      $error("CNT_VOTE miscount in case %s", entry.name);
+    end else begin
+      $display("VOTE CASE %s: CNT_VOTE %0d before, %0d after, counted %0d, expected %0d to %0d", entry.name,
+               count_before, count_after, counted, entry.low, entry.high);
+    end
+  endtask
+
+  // Every case in turn, then the bench's end of run
+  initial begin
+    string wrong_case;
+    build_cases();
+    if ($value$plusargs("vote_wrong_case=%s", wrong_case)) begin
+      foreach (cases[i])
+        if (cases[i].name == wrong_case) begin
+          cases[i].low++;
+          cases[i].high++;
+          $display("VOTE NOTE case %s expects one count more than the rules give", wrong_case);
+        end
+    end
+    wait (loess_tpg_tb.external_ready);
+    $display("VOTE START %0d cases, %0d targets, at %0.3f ns", cases.size(), TARGETS, $realtime);
+    foreach (cases[i])
+      run_case(cases[i]);
+    $display("VOTE SUMMARY cases %0d miscounts %0d late %0d gate_violations %0d errors %0d %s %0d %s %0d %s %0d",
+             cases_run, miscounts, late, gate_violations, setup_errors, "applied", applied, "counted", counted_total,
+             "missed", missed);
+    $display("FIGURE missed_votes %0d", missed);
+    if (cases_run == cases.size() && miscounts == 0 && late == 0 && gate_violations == 0 && setup_errors == 0)
+      $display("VOTE COUNT PASS");
+    else
+      $display("VOTE COUNT FAIL");
+    loess_tpg_tb.external_done = 1'b1;
+  end
+
+endmodule
