# LOESS-TPG

LOESS-TPG is the trigger-primitive generator and readout buffer of a radiation-tolerant calorimeter front-end ASIC.
It reads 30 crystal channels at the 40.08 MHz crossing rate, sends one 24-bit trigger word per crossing at a fixed
latency, keeps the raw samples of the last 256 crossings in eight SRAMs under SEC-DED, and reads five crossings out as
a 78-word event on each accept, through two more SRAMs and an asynchronous FIFO to the readout clock. It is one flat
block, `loess_tpg`, in sky130hd at clk_core 80.16 MHz: about 40,000 cells and ten 512x32 SRAMs on an L-shaped
outline around a fixed northeast notch, with three asynchronous clocks that stop and restart and triplicated control.

![Routed layout, release 1.0 (run r17)](doc/images/loess_tpg_routed.png)

The picture shows the routed layout of release 1.0 (run r17) on the frozen outline (macros blue-grey, logic green,
flip-flops blue, SRAM pin drivers orange, clock roots and reset synchronizers at the inner corner; fill cells left
out). It is drawn by `checks/layout_picture.py` from the final DEF.

## Status

Release 1.0 is the commit tagged `v1.0`. `make signoff` from a clean checkout of 410c206 (run r17), from which the
release commit differs only in `README.md`, `doc/` and `runs/`, rebuilt the layout to GDS and the hand-off
views, and the whole sign-off command with the release bars gave SIGNOFF PASS (31 checks passed, and frozen, levels and faults not applicable) in both modes (func and shift),
its record of figures and the comparison of the committed hand-off views included. Every one of the project's own
checks and their self-tests passed. The design is signed off. The clean run before it, of ec5e628 (r16), passed
all of this but the scan shift self-test, whose swap of two flip-flops went unseen until the check gained a second
pass with alternating bits (410c206).

The RTL was frozen at bcdc8f5. Four changes came after the freeze, each for a listed reason: the kill reset after
review finding F1 (dbccce8), the triplicated gate control for F1's third case (db00b60 to 3888b26), its review
fixes G1 to G6 (1b01985, 9ea29c2), and the raw crossing index counting sampled crossings only (b4b4ac2). The outline
is frozen at 3775 x 2704 um (bounding box 10.208 mm2, L of 7.778 mm2), derived in the plan for 46% utilization.

## Targets and results

Every figure names its run (see `runs/`) and the commit it was made from. Sign-off figures are from the sign-off
command on the routed layout of r17 (410c206); own figures from the project's scripts under the same `make signoff`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | planned 40,000, at most 80,000 | 39,633 after synthesis, 59,748 placed with taps, tree and repair | r17, 410c206 |
| FIR_TAPS | 4 to 6, nearest 40,000 cells | 4 (39,735 cells; 5 taps 41,825, 6 taps 43,383) | r01, 777a63f |
| Die area | at most 10,207,600 um2 (frozen outline) | 10,207,600 um2 | r17, 410c206 |
| Setup at ss, every mode | no negative slack | +1.452 ns func (clk_core 12.475 ns), +2.082 ns shift | r17, 410c206 |
| Hold at ss and ff, every mode | no negative slack | +0.083 ns func at ff, +0.092 ns shift at ff, +0.344 ns at ss | r17, 410c206 |
| Recovery and removal | every corner, every reset net, no exception | 6,873 reset-tree pins of the 12 synchronizers timed in func and shift at ss, tt and ff, none matched by any of the 30 exceptions; worst recovery +3.617 ns (clk_core, ss), worst removal +0.092 ns (clk_ro, ff). The reset ports are held to 2 ns and the kill nets to 12.475 ns as asynchronous inputs of synchronizers | r17, own check |
| Utilization on the L | 46% | 46.09% (3.585 of 7.778 mm2) | r17, own check |
| Skew, per domain and in shift | 0.6 ns at every corner | 0.449 ns worst (clk_core in func and clk_scan in shift, at ss) | r17, own check |
| Insertion delay | 3.5 ns at every corner | 3.191 ns worst (clk_scan at ss); clk_core 3.139 ns | r17, own check |
| Static IR drop | 3% per rail | 0.58% (10.5 mV at tt), fed at the straps' outer ends | r17, 410c206 |
| Power (workload, tt) | estimate | 182.5 mW, of which the ten SRAMs 100.8 mW | r17, 410c206 |
| DRC, LVS | clean | 0 DRC violations (KLayout deck), LVS matches | r17, 410c206 |
| Routing, antennas | clean, met1 to met4 | 0 router violations, 0 antenna violations; global route 3 gcell edges above the adjusted capacity, all with free tracks | r17, 410c206 |
| Trigger latency | at most 15 core cycles | 11 | r17, bench and restart record |
| Sustained accept rate | at least 500 kHz | 718 kHz (sign-off bench), 714 kHz (restart record) | r17, 410c206 |
| Recovery after a restart | at most 16 crossings | 11 crossings on the RTL, synthesized and routed netlists, 20 + 20 stops each | r17, restart record |
| Gated clock pulses | none shorter than half a period | shortest high phase equals the port's (6.238, 7.812, 12.475 ns) | r17, restart record |
| Single upsets on the gate control | no gated pulse cut, dropped or added | 123 flops upset one copy at a time at four phases of the port clock, on the RTL and both netlists: 0 violations; out-of-step window case, 403 trials each, 0 failed | r17, upset record |
| Reset trees A, B, C | share no cell | 0 shared cells over 1,302 register copies, kill copies each clearing only their own root copies | r17, own check |
| Coverage | 90% of lines and branches | 99.16% lines, 99.07% branches | r17, 410c206 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 and 17 of 20 (2 and 3 more proved equivalent by the sign-off command) | r17, 410c206 |

The design is flat, so flat timing across levels does not arise. The SRAM macros have a typical Liberty view only,
so their timing at ss and ff and their power are estimates (with a 10% derate on their cells at every corner).

## What is closed and what is open

Closed:
- The whole sign-off command in both modes with the release bars, SIGNOFF PASS under `make signoff` from a clean
  checkout (r17), with the figures of `runs/signoff.csv` (r15) and the committed hand-off views compared with the
  ones just built.
- Clock gating against single upsets (review finding F1, third case): the supervisor's enable and kill, its status
  and activity synchronizers, and each root's enable synchronizers, restart register and activity counter are held
  in three copies on the disjoint reset trees, with a kept majority cell at each gate's enable. An independent
  review of the change found one serious fault (G1, a false kill from out-of-step counter copies) and five minor
  ones, all fixed or written into the plan (review table, G1 to G6). The upset record flips each of the 123 flops,
  one copy at a time, at four phases of the port clock in mid-traffic, on the RTL and both netlists, and the window
  case drives the copies out of step with a core edge in every sampling window. The residual window is the gate
  cell's own latch, the scan_mode net, the majority cell's output and the clk_ref gate (plan, section Single upsets).
- Reset nets: every net from a reset synchronizer to the clear and set pins that it releases is timed for recovery
  and removal at every corner in both modes, and no exception matches any of them (own check `reset-timing`, tables
  in r17). The reset ports into the synchronizers' own clear pins are held to 2 ns and the kill nets to one core
  period, as asynchronous inputs of synchronizers, each with its written reason.
- Clock latency: the insertion delay is at most 3.191 ns at every corner in both modes, under the 3.3 ns aim, with
  skew 0.449 ns and hold closed (r14, r17).
- The raw crossing index counts sampled crossings only (b4b4ac2), with a bench case that stops clk_core between the
  two halves of a crossing.
- The gap between macro columns 2 and 3 is 27.6 um wider, which removed the global-routing hot spot there (585 gcell
  edges on r13, 3 elsewhere on r14 and r17).
- The two counter mutants are killed by a bench run that takes error counters past 2,047 and into saturation
  (`+test=counters`), and the read register's scan-mode mutant is proved equivalent (`make mutant-proofs`).
- Hand-off: GDS, LEF abstract on the L with the supply pins at the feed points, Liberty for func and shift at every
  corner, netlists with and without supplies, SPEF at every corner and stand-alone SDCs, built by `make handoff` and
  read back; the LEF and Liberty views are committed in `handoff/` and compared at every sign-off. The restart record
  is handed over as `runs/restart_record.rst`.

Open:
- Global routing ends with 3 gcell edges one track above the capacity that the layer adjustments leave, over the
  local datapath of linearizers 1 and 2, all with free tracks; the router stops its rounds once every such edge still
  has free tracks. Detailed routing is clean. Seven changes were tried (r13, r14); the wider gap and smaller met1 and
  met3 reserves were kept.
- The core tree's depth moves with the leaf-cluster setting but not in step with it (2.98 to 3.85 ns over eight
  settings on one placement, r14). The setting kept gives the shallowest tree on the release placement; another
  netlist or placement may need another, and the clock tree check judges it at every sign-off.
- Surviving mutants (r17): a bit inverted in the low-half select of the header's trigger register (both trigger
  rows pass that select in consecutive cycles of every event, so the bit is inverted twice before the header uses
  it; the proof of this ends without an answer, `make mutant-proofs-open`), the builder's never-reset half flag
  (read only while `recent` is set, which the same reset clears; also no answer), the SRAM wrapper's read register
  loading every cycle (its data is used only two cycles after a read; no answer) and loading in scan mode (proved
  equivalent with scan_mode at 0, `make mutant-proofs`). Two survivors lie in the triplicated gate control: one
  input of the readout root's majority cell inverted, and the readout enable's copy C never reset. The vote masks a
  fault in one copy by design, and no port shows it in a run without upsets; a test would need to observe the root
  copies apart, which the bench does not do.
- The skew check judges the mean of the early and late arrival, as sign-off does. With the 5% derate the latest late
  arrival is 3.352 ns in shift at ss and the spread from the earliest early arrival 0.748 ns (r17).
- A supervisor vote error is held until counted, but a readout vote error that comes and goes while the core gate is
  closed is not counted (interface specification, CNT_VOTE). The bench cannot make the supervisor's copies disagree
  from the ports, so the vote-error request branches are covered only by the upset runs.
- The bunch counter still counts the first half of a crossing cut by a stop. It matters only while the bunch number
  is flagged as unsynchronized, until the next BC0.
- The restart record's stops always meet the readout in mid-event.
- The hand-off timing views hold no on-chip variation in their clock-to-output arcs, and the timer drops the false
  paths that end at ports (integration notes, section Open points).
- The protocol models (`make model`) run outside CI. The pipeline model with two resets takes about 23 minutes.
- The SRAM macros have typical views only, so their timing at ss and ff, the power and the IR drop are estimates.

## Running it

The test command is `make ci`. It runs, from a clean checkout:

1. `signoff run signoff/loess_tpg.toml --only lock,design,bench,mutants,coverage` (the testbench, its coverage and
   its mutants on the RTL),
2. the event-path unit testbench (`make unit-tests`),
3. synthesis and the layout flow through placement (`make flow-place`),
4. equivalence of the placed netlist to the RTL (`make equivalence`),
5. `signoff run --early` on the placed DEF (`make early`),
6. the floorplan and scan check on the placed DEF, and its self-test on mutated layouts (`make floorplan-check`),
7. the self-tests of the restart record and of the four-state reset simulation, which need no layout,
8. the proof behind the shift-mode hold cut from the kill flops to the clock roots, and its self-test.

`make signoff` (outside CI, about 65 minutes on 8 threads) rebuilds the layout from a clean checkout to GDS, builds
and reads back the hand-off views, runs the whole sign-off command with the release bars into `build/signoff/full`,
then the project's own checks and their self-tests:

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

Other targets: `make model` (protocol models, outside CI), `make bench`, `make synth`, `make flow-floorplan`,
`make flow-cts`, `make flow-route`, `make flow-final`, `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC for
chip integration), `make handoff-update` (copies the LEF and Liberty views into `handoff/`), `make
restart-record-document` (writes `runs/restart_record.rst`), `make pin-table` (the pin and chain tables of the
integration notes), `make mutant-proofs`. Build output goes to `build/`. `NUM_CORES` sets the thread count (default 4).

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
| `signoff/` | sign-off configuration, the locked limits and the IR-drop feed points |
| `handoff/` | LEF abstract and Liberty views for chip integration, generated by `make handoff-update` |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table, records and the recorded sign-off figures |
| `tests/cases/` | test inputs written by the project |
| `tests/event_path/`, `tests/scan_shift/`, `tests/four_state/`, `tests/restart/`, `tests/upset/` | unit and netlist testbenches |
