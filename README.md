# LOESS-TPG

LOESS-TPG is the trigger-primitive generator and readout buffer of a radiation-tolerant calorimeter front-end ASIC.
It reads 30 crystal channels at the 40.08 MHz crossing rate, sends one 24-bit trigger word per crossing at a fixed
latency, keeps the raw samples of the last 256 crossings in eight SRAMs under SEC-DED, and reads five crossings out as
a 78-word event on each accept, through two more SRAMs and an asynchronous FIFO to the readout clock. It is one flat
block, `loess_tpg`, in sky130hd at clk_core 80.16 MHz: about 40,000 cells and ten 512x32 SRAMs on an L-shaped
outline around a fixed northeast notch, with three asynchronous clocks that stop and restart and triplicated control.

![Routed layout, release 1.1 (run r19)](doc/images/loess_tpg_routed.png)

The picture shows the routed layout of release 1.1 (run r19) on the frozen outline (macros blue-grey, logic green,
flip-flops blue, SRAM pin drivers orange, clock roots and reset synchronizers at the inner corner; fill cells left
out). It is drawn by `checks/layout_picture.py` from the final DEF. Release 1.1 differs from release 1.0 by 51 cells
added and 3 removed beside the inner corner.

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | 82d48e5 (layout and checks from 410c206) | the design as signed off first | SIGNOFF PASS with the release bars, r17 (clean checkout of 410c206); rebuilt unchanged and passed again in r19 |
| 1.1 | e48960a | a functional ECO on the final database of 1.0, so that CNT_VOTE counts every readout vote disagreement | SIGNOFF PASS with the release bars, r19 (clean checkout of e48960a) |

A tag does not travel with every clone, so the releases are named here by their commits. The commits after e48960a
add only the records of r19 and the documents that name it. Release 1.0 keeps its
RTL (`rtl/`), testbench (`tb/`) and flow settings and scripts as they are, and `make` still rebuilds its database:
in r19 the final DEF and netlist hash to the values of r17 (`runs/release10_hashes.txt`, own check
`release10-unchanged`). Release 1.1 is built from them by the patches in `eco/` and a scripted ECO on the routed
database (run records r18 and r19).

In release 1.0 a readout vote disagreement reached CNT_VOTE through a plain synchronizer on the gated core clock, so
one that came and went while the core gate was closed was not counted. Release 1.1 raises a request, held in three
copies on the A, B and C trees until the core side has taken it, and acknowledged back per copy
(`rtl/vote_request.sv` in `eco/rtl.patch`). The interface specification (CNT_VOTE) gives the count in every case of
clock stops and resets, and keeps the 1.0 text in its release notes. The change had its own review (review table,
H1 to H4); two of its findings lost a count after a readout reset and were fixed in the patch before the layout was
final.

## Status

`make signoff` from a clean checkout of e48960a (run r19, 131 minutes on 8 threads) rebuilt release 1.0
to GDS and its hand-off views, ran the sign-off command on it with the release bars (SIGNOFF PASS, 31 checks), then
synthesized the patched RTL, ran the ECO on 1.0's final database, built and read back the views of 1.1, and ran the
ECO's configuration with the release bars (SIGNOFF PASS, 32 checks, the frozen comparison with 1.0 and the ECO's own
goal included). Every own check passed on both releases. The self-tests of the checks passed on release 1.0's
layout, and those of the vote-count cases and of the restart record on release 1.1's sources. Both releases are
signed off.

The ECO added 51 cells (22 flip-flops, 12 gates, 17 buffers of the slew repair), removed 3 (the two stages of the
old synchronizer and a buffer), resized and moved none of the start's, and rerouted 103 nets. The 22 new flip-flops
are outside the scan chains, for the reason given in the integration notes (Test).

## Targets and results, release 1.1

Every figure names its run (see `runs/`) and the commit it was made from. Sign-off figures are from the sign-off
command on the routed layout of release 1.1 in r19 (e48960a), own figures from the project's scripts under the
same `make signoff`. The side-by-side figures of both releases are in `runs/r19_release11.rst`.

| Target | Specification | Measured, release 1.1 | Run, commit |
|---|---|---|---|
| Cells | planned 40,000, at most 80,000 | 39,875 after synthesis of the patched RTL; the layout has 51 cells more than 1.0's and 3 fewer | r19, e48960a |
| FIR_TAPS | 4 to 6, nearest 40,000 cells | 4 (39,735 cells; 5 taps 41,825, 6 taps 43,383) | r01, 777a63f |
| Die area | at most 10,207,600 um2 (frozen outline) | 10,207,600 um2, outline, pins and pin order as in 1.0 (frozen check) | r19, e48960a |
| Setup at ss, every mode | no negative slack | +1.452 ns func (clk_core 12.475 ns), +2.081 ns shift | r19, e48960a |
| Hold at ss and ff, every mode | no negative slack | +0.066 ns at ff in both modes (removal of a new request copy from ro reset tree C), +0.276 ns at ss | r19, e48960a |
| Recovery and removal | every corner, every reset net, no exception | 6,893 reset-tree pins of the 12 synchronizers timed in func and shift at ss, tt and ff, none matched by any of the 30 exceptions; worst recovery +3.608 ns (clk_core, ss), worst removal +0.066 ns (clk_ro, ff, a new request copy) | r19, own check |
| Utilization on the L | 46% | 46.10% (3.585 of 7.778 mm2) | r19, own check |
| Skew, per domain and in shift | 0.6 ns at every corner | 0.449 ns worst (clk_core in func and clk_scan in shift, at ss) | r19, own check |
| Insertion delay | 3.5 ns at every corner | 3.192 ns worst (clk_scan at ss); clk_core 3.138 ns | r19, own check |
| Static IR drop | 3% per rail | 0.58% (10.5 mV at tt), fed at the straps' outer ends | r19, e48960a |
| Power (workload, tt) | estimate | 182.6 mW, of which the ten SRAMs 100.8 mW | r19, e48960a |
| DRC, LVS | clean | 0 DRC violations (KLayout deck), LVS matches | r19, e48960a |
| Routing, antennas | clean, met1 to met4 | 0 router violations, 0 antenna violations | r19, e48960a |
| Trigger latency | at most 15 core cycles | 11 | r19, bench and restart record |
| Sustained accept rate | at least 500 kHz | 718 kHz (sign-off bench), 936 kHz in the restart record, outside the intervals drained for the idle stops | r19, e48960a |
| Recovery after a restart | at most 16 crossings | 11 crossings on the patched RTL and both ECO netlists, 20 + 20 stops each, 10 of each clock meeting the readout idle | r19, restart record |
| Gated clock pulses | none shorter than half a period | shortest high phase equals the port's (6.238, 7.812, 12.475 ns) | r19, restart record |
| Single upsets on the gate control | no gated pulse cut, dropped or added | 123 flops upset one copy at a time at four phases of the port clock, on the patched RTL and both ECO netlists: 0 violations; out-of-step window case, 403 trials each, 0 failed | r19, upset record |
| Reset trees A, B, C | share no cell | 0 shared cells over 1,323 register copies (21 of them the request's), kill copies each clearing only their own root copies | r19, own check |
| Missed vote disagreements (the ECO's goal) | 0 | 0 in the sign-off bench (FIGURE missed_votes), which causes none; 0 missed in the 74 vote-count cases on the patched RTL and both ECO netlists (14 missed in 62 on release 1.0's RTL) | r19, e48960a |
| Coverage | 90% of lines and branches | 99.01% lines, 98.88% branches | r19, e48960a |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 and 17 of 20 (the same survivors as 1.0) | r19, e48960a |

The design is flat, so flat timing across levels does not arise. The SRAM macros have a typical Liberty view only,
so their timing at ss and ff and their power are estimates (with a 10% derate on their cells at every corner).
Release 1.0's own table stands in `runs/r17_release.rst`, and its figures are unchanged in r19.

## What is closed and what is open

Closed:
- Both releases signed off with the release bars from one clean checkout (r19), with the committed hand-off views of
  each (`handoff/`, `handoff/eco1/`) compared with the views just built, and the figures of `runs/signoff.csv`.
- Release 1.0 rebuilds unchanged: the final DEF and netlist of r19 hash to r17's.
- CNT_VOTE counts every readout vote disagreement across clock stops. The vote-count testbench
  (`tests/vote_count`, in the test patch) upsets one copy at a time of readout registers, request and seen copies,
  with both clocks running, with either or both stopped, and around resets of either domain, 74 cases on the patched
  RTL and both ECO netlists with 0 missed. On release 1.0's RTL the same cases fail, first with `VOTE MISCOUNT
  core_stop_readout_a: CNT_VOTE 6 before, 6 after, counted 0, expected 1 to 1`.
- The request's 21 triplicated flip-flops are control state, on trees A, B and C (plan, Triplication), and the
  reset-tree check covers them.
- The two surviving gate-control mutants of 1.0 (an inverted input of the readout root's majority cell, the readout
  enable's copy C never reset) are caught by vote-count cases that upset a second copy and watch the gated readout
  clock (`make vote-count-self-test`).
- The restart record of 1.1 has 10 stops of each clock that meet the readout idle, beside the mid-event stops, and
  ran with the upset record and window case on the patched RTL and both ECO netlists.
- The items closed for release 1.0 (README of 82d48e5) hold for both releases in r19, whose sign-off runs and own
  checks repeated them on each layout.

Open:
- The two gate-control mutants above still count as survivors in the sign-off command's mutant run, for both
  releases. Its own bench may not reach inside the design, and its mutant run simulates a flattened netlist that
  keeps no internal names, so no bench that it runs can upset one copy of a register. The project's own self-test is
  where they are caught. The mutant bars are met without them.
- A request held in the core side's first synchronizer stage alone when clk_core stops, followed by a readout reset
  during the stop and a new readout disagreement before the restart, counts one for the two (interface
  specification, CNT_VOTE). Removing it would need the acknowledge from the first stage, which may be metastable.
- The sign-off bench's figure of missed vote disagreements is 0 by construction, because it causes none; the
  vote-count runs give the real figure (0).
- The 22 new flip-flops are outside the scan chains (integration notes, Test).
- The latency bounds of the handshake assume at most one lost edge in each synchronizer; the simulations never
  resolve a synchronizer late, so the worst case is derived, not simulated.
- From release 1.0 and unchanged in 1.1: global routing ends with 3 gcell edges one track above the adjusted
  capacity, all with free tracks (r13, r14); the core tree's depth is not monotonic in the leaf-cluster setting (r14);
  the other surviving mutants (a bit of the header's trigger select, the builder's never-reset half flag, the SRAM
  wrapper's read register loading every cycle and in scan mode, r17); the bunch counter counts the first half of a
  crossing cut by a stop while it is flagged unsynchronized; the hand-off timing views hold no on-chip variation in
  their clock-to-output arcs and the timer drops false paths at ports (integration notes, Open points); the protocol
  models run outside CI (about 23 minutes); the SRAM macros have typical views only, so their timing at ss and ff,
  the power and the IR drop are estimates. The skew check judges the mean of the early and late arrival, as sign-off
  does; with the 5% derate the latest late arrival is 3.353 ns in shift at ss (r19).

## Running it

The test command is `make ci`. It runs, from a clean checkout:

1. `signoff run signoff/loess_tpg.toml --only lock,design,bench,mutants,coverage` (the testbench, its coverage and
   its mutants on the RTL), and the same for release 1.1 on the patched sources (`make eco-bench`,
   `signoff/loess_tpg_eco1.toml`),
2. the event-path unit testbench (`make unit-tests`),
3. synthesis and the layout flow through placement (`make flow-place`),
4. equivalence of the placed netlist to the RTL (`make equivalence`),
5. `signoff run --early` on the placed DEF (`make early`),
6. the floorplan and scan check on the placed DEF, and its self-test on mutated layouts (`make floorplan-check`),
7. the self-tests of the restart record and of the four-state reset simulation, which need no layout,
8. the proof behind the shift-mode hold cut from the kill flops to the clock roots, and its self-test.

CI took 16 minutes on 8 threads on a clean clone of e48960a.

`make signoff` (outside CI, 131 minutes on 8 threads) rebuilds release 1.0 from a clean checkout to GDS,
builds and reads back its hand-off views, runs the whole sign-off command with the release bars into
`build/signoff/full`, then the project's own checks and their self-tests. It then builds release 1.1 (`make
eco-final`: the patched sources, their synthesis, the ECO stage on 1.0's final database as the flow variant `eco1`,
its final report and GDS), builds and reads back its hand-off views, runs `signoff/loess_tpg_eco1.toml` with the
release bars into `build/signoff/eco1_full`, and runs the own checks on the ECO's layout and netlists (`make
eco-own-checks`). The own checks:

| Target | What it checks |
|---|---|
| `utilization-check` | utilization on the L, outline, notch, pin sides, macros and gaps, scan chains, routing layers (final DEF) |
| `notch-check` | no shape of the GDS on any layer inside the notch |
| `reset-tree-check` | the A, B and C reset trees, from each reset pin to every triplicated register, share no cell, and each kill copy clears only its own root copies |
| `reset-timing` | every reset-tree pin has recovery and removal at every corner in both modes, and no exception matches one |
| `clock-tree-check` | skew 0.6 ns and insertion delay 3.5 ns at every corner, per domain in func and over all clk_scan sinks in shift |
| `scan-shift` | a shift through all eight chains of the routed netlist |
| `four-state` | no control output unknown after reset, on the RTL and both netlists, started from unknown state |
| `restart-record` | the workload with 20 stops of clk_core and 20 of clk_ro on the RTL and both netlists, with a probe on the root gate outputs and a line for each stop |
| `upset-record` | each flop of the gate control upset one copy at a time, at four phases of the port clock, on the RTL and both netlists |
| `upset-window` | the counter copies out of step with a core edge in every sampling window, on the RTL and both netlists |
| `scan-kill-proof` | scan mode holds every kill copy off the root clear nets |
| `handoff-check` | the hand-off views read back: pins, obstructions and supply pins of the LEF, arcs of the Liberty views, the SDCs in a plain timer, the notch of the GDS |
| `release10-unchanged` | the rebuilt final DEF and netlist of release 1.0 against the hashes of its release run |
| `vote-count` | release 1.1's vote-count cases on the patched RTL and both ECO netlists; `vote-count-release10` runs them on release 1.0's RTL, where they must fail |
| `restart-record-eco1`, `upset-record-eco1`, `upset-window-eco1` | the records above on the patched sources and the ECO's netlists |

On release 1.1, `eco-own-checks` runs the checks of the first table from `utilization-check` to `reset-timing` on the
ECO's DEF, GDS and netlists, then the vote-count and `-eco1` targets.

Other targets: `make model` (protocol models, outside CI), `make bench`, `make synth`, `make flow-floorplan`,
`make flow-cts`, `make flow-route`, `make flow-final`, `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC for
chip integration), `make handoff-update` (copies the LEF and Liberty views into `handoff/`), `make
restart-record-document` (writes `runs/restart_record.rst`), `make pin-table` (the pin and chain tables of the
integration notes), `make mutant-proofs`, `make eco-sources` (the patched copy in `build/eco1/src`), `make
eco-synth`, `make eco-layout`, `make eco-final`, `make eco-handoff-update` (copies the 1.1 views into
`handoff/eco1/`), `make eco-frozen-update` (writes the frozen comparison's list of removed cells from the ECO
stage's report), `make restart-record-document-eco1`. Build output goes to `build/`. `NUM_CORES` sets the thread
count (default 4).

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the sky130hd platform,
the sky130A PDK with its SRAM macros, Yosys, Verilator, KLayout and Python 3.11. The synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are listed in `tools/README.rst`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `loess_tpg.sv` |
| `tb/` | top-level testbench and reference model |
| `sim/` | behavioural model of the SRAM macro for simulation |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | layout settings and hooks |
| `tools/` | tool calls, synthesis script, tool notes |
| `checks/` | the project's own layout checks and the layout picture |
| `model/` | protocol models of the event path |
| `eco/` | release 1.1: the RTL patch, the test patches and the script that describes the patched sources |
| `signoff/` | sign-off configurations of both releases, the locked limits, the IR-drop feed points and the ECO's frozen comparison |
| `handoff/` | LEF abstract and Liberty views for chip integration, generated by `make handoff-update`; release 1.1's in `handoff/eco1/` |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table, records and the recorded sign-off figures |
| `tests/cases/` | test inputs written by the project |
| `tests/event_path/`, `tests/scan_shift/`, `tests/four_state/`, `tests/restart/`, `tests/upset/` | unit and netlist testbenches; `tests/vote_count/` comes with the test patch of release 1.1 |
