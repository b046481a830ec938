# LOESS-TPG

LOESS-TPG is the trigger-primitive generator and readout buffer of a radiation-tolerant calorimeter front-end ASIC.
It reads 30 crystal channels at the 40.08 MHz crossing rate, sends one 24-bit trigger word per crossing at a fixed
latency, keeps the raw samples of the last 256 crossings in eight SRAMs under SEC-DED, and reads five crossings out as
a 78-word event on each accept, through two more SRAMs and an asynchronous FIFO to the readout clock. It is one flat
block, `loess_tpg`, in sky130hd at clk_core 80.16 MHz: about 40,000 cells and ten 512x32 SRAMs on an L-shaped
outline around a fixed northeast notch, with three asynchronous clocks that stop and restart and triplicated control.

![Routed layout, run r12](doc/images/loess_tpg_routed.png)

The picture shows the routed layout of run r12 on the frozen outline (macros blue-grey, logic green, flip-flops
blue, SRAM pin drivers orange, clock roots and reset synchronizers at the inner corner; fill cells left out). It is
drawn by `checks/layout_picture.py` from the final DEF.

## Status

The design is signed off. `make signoff` from a clean checkout of commit 5a415fe (run r12) rebuilt the layout to
GDS, the whole sign-off command gave SIGNOFF PASS in both modes (func and shift), its record of figures included, and
every one of the project's own checks and their self-tests passed. The RTL is frozen at commit bcdc8f5, with one change since (dbccce8, review finding F1), and the outline
is frozen at 3775 x 2704 um (bounding box 10.208 mm2, L of 7.778 mm2), derived in the plan for 46% utilization.
What remains open is listed below.

## Targets and results

Every figure names its run (see `runs/`) and the commit it was made from. Sign-off figures are from the sign-off
command on the routed layout; own figures from the project's scripts under `make signoff`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | planned 40,000, at most 80,000 | 40,076 after synthesis, 62,092 placed with taps, tree and repair | r12, 5a415fe |
| FIR_TAPS | 4 to 6, nearest 40,000 cells | 4 (39,735 cells; 5 taps 41,825, 6 taps 43,383) | r01, 777a63f |
| Setup at ss, every mode | no negative slack | +1.836 ns func (clk_core 12.475 ns), +2.070 ns shift | r12, 5a415fe |
| Hold at ss and ff, every mode | no negative slack | +0.094 ns func at ff, +0.125 ns shift at ff, +0.330 ns func at ss | r12, 5a415fe |
| Recovery and removal | every corner, every reset net, no exception | in sign-off slack, which passes at every corner in both modes (45 of 45 items); port and kill nets are held to a maximum delay (open point) | r12, 5a415fe |
| Utilization on the L | 46% | 46.17% (3.591 of 7.778 mm2) | r12, own check |
| Outline | frozen at RTL freeze | 3775 x 2704 um, bounding box 10.208 mm2 | r06, bcdc8f5 |
| Skew, per domain and in shift | 0.6 ns at every corner | 0.417 ns worst (clk_core in func and clk_scan in shift, at ss) | r12, own check |
| Insertion delay | 3.5 ns at every corner | 3.459 ns worst (clk_scan at ss); clk_core 3.402 ns | r12, own check |
| Static IR drop | 3% per rail | 0.58% (10.4 mV at tt), fed at the straps' outer ends | r12, 5a415fe |
| Power (workload, tt) | estimate | 181.9 mW, of which the ten SRAMs 100.8 mW | r12, 5a415fe |
| DRC, LVS | clean | 0 DRC violations (KLayout deck), LVS matches | r12, 5a415fe |
| Routing, antennas | clean, met1 to met4 | 0 router violations, 0 antenna violations; global route 292 gcell edges above the adjusted capacity, all with free tracks | r12, 5a415fe |
| Trigger latency | at most 15 core cycles | 11 | r12, bench and restart record |
| Sustained accept rate | at least 500 kHz | 718 kHz (sign-off bench), 714 kHz (restart record) | r12, 5a415fe |
| Recovery after a restart | at most 16 crossings | 11 on the RTL, synthesized and routed netlists | r12, restart record |
| Gated clock pulses | none shorter than half a period | shortest high phase equals the port's (6.238, 7.812, 12.475 ns) | r12, restart record |
| Reset trees A, B, C | share no cell | 0 shared cells over 1,242 register copies, 12 held synchronizer ties | r12, own check |
| Coverage | 90% of lines and branches | 99.41% lines, 99.27% branches | r12, 5a415fe |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | r12, 5a415fe |

The design is flat, so flat timing across levels does not arise. The SRAM macros have a typical Liberty view only,
so their timing at ss and ff and their power are estimates (with a 10% derate on their cells at every corner).

## What is closed and what is open

Closed:
- RTL freeze at bcdc8f5, the outline frozen from its routed area (plan, section Area), and one change since for a
  review finding (F1), with the review of the freeze changes in the review table.
- The whole sign-off command in both modes: SIGNOFF PASS under `make signoff` from a clean checkout of 5a415fe (r12),
  with the figures of `runs/signoff.csv` (r11). Before the F1 change it also passed (r07, r09).
- The own checks on the layout of r10 and r12: utilization and floorplan targets, nothing in the notch on any GDS layer, reset
  trees disjoint, skew and insertion at every corner, scan shift through all eight chains of the routed netlist,
  four-state reset run on the RTL and both netlists, and the restart record on the RTL and both netlists. Each has a
  self-test that fails on bad inputs in `tests/cases/`.
- Coverage runs in CI with the bench and its mutants.
- The hand-off views (`make handoff`), checked by reading each back, on the layout of r12 (clk_core to trig_valid
  5.19 ns at ss and 1.79 ns at ff in the Liberty views).

Open:
- Global routing ends with gcell edges above the capacity that the layer adjustments leave, all with free tracks and
  none short of tracks; detailed routing is clean. On r07 and r09 there were 5 such edges, and four changes were
  tried (r08) with none kept. After the F1 change the new synthesis moved the hot spot into the 60 um gap between
  macro columns 2 and 3, with 292 edges (r10 to r12), which has not been worked on.
- Insertion delay at ss in shift mode is 3.459 ns against 3.5 ns (r12), 41 ps of margin.
- Surviving mutants with no test: the saturation value of a 16-bit error counter and a counter bit above 2,047 (no
  short run saturates a counter), the SRAM wrapper's read register loading every cycle (its data is only used in the
  cycle after a read), a bit inverted in the half select of the header's trigger register (from reading the code,
  both trigger rows pass that select on consecutive steps of every event, so the bit is inverted twice and the
  header is right; this is not proved), and the never-reset half flag of the
  builder, which reloads before use.
- The skew check judges the mean of the early and late arrival, as sign-off does. The spread from the earliest early
  to the latest late arrival, with the 5% derate, reaches 0.74 ns in shift at ss (r12), and the latest late arrival
  3.633 ns.
- Recovery and removal are closed on every synchronized reset net. The reset port nets and the supervisor's kill
  nets are held to a maximum delay instead, as asynchronous inputs; whether that meets "every reset net, no
  exception" is an open point for the chip team (integration notes, Open points).
- The supervisor's kill leaves a single flop after the vote. An upset on that flop while a clock runs would clear the
  root's enable synchronizer at once and could cut one gated pulse short in all three copies (review finding F1,
  third case). It is not mended.
- The protocol models (`make model`) run outside CI. The pipeline model with two resets takes about 23 minutes.
- The raw crossing index skips one value when a stop falls between the two halves of a crossing. Every crossing
  before a stop is stale, so no data is lost, but the specification counts sampled crossings only.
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
7. the self-tests of the restart record and of the four-state reset simulation, which need no layout.

`make signoff` (outside CI, about an hour on 8 threads) rebuilds the layout from a clean checkout to GDS, runs the
whole sign-off command into `build/signoff/full`, then the project's own checks and their self-tests:

| Target | What it checks |
|---|---|
| `utilization-check` | utilization on the L, outline, notch, pin sides, macros, scan chains, routing layers (final DEF) |
| `notch-check` | no shape of the GDS on any layer inside the notch |
| `reset-tree-check` | the A, B and C reset trees, from each reset pin to every triplicated register, share no cell |
| `clock-tree-check` | skew 0.6 ns and insertion delay 3.5 ns at every corner, per domain in func and over all clk_scan sinks in shift |
| `scan-shift` | a shift through all eight chains of the routed netlist |
| `four-state` | no control output unknown after reset, on the RTL and both netlists, started from unknown state |
| `restart-record` | the workload with 20 stops of clk_core and 20 of clk_ro on the RTL and both netlists, with a probe on the root gate outputs |

Other targets: `make model` (protocol models, outside CI), `make bench`, `make synth`, `make flow-floorplan`,
`make flow-cts`, `make flow-route`, `make flow-final`, `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC for
chip integration). Build output goes to `build/`. `NUM_CORES` sets the thread count (default 4).

The project needs the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the sky130hd platform,
the sky130A PDK with its SRAM macros, Verilator, KLayout and Python 3.11. The synthesis, layout, simulation and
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
| `tests/event_path/`, `tests/scan_shift/`, `tests/four_state/`, `tests/restart/` | unit and netlist testbenches |
