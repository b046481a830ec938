# LOESS-TPG

LOESS-TPG is the trigger-primitive generator and readout buffer of a radiation-tolerant calorimeter front-end ASIC.
It reads 30 crystal channels at the 40.08 MHz crossing rate, sends one 24-bit trigger word per crossing at a fixed
latency, keeps the raw samples of the last 256 crossings in eight SRAMs under SEC-DED, and reads five crossings out as
a 78-word event on each accept, through two more SRAMs and an asynchronous FIFO to the readout clock. It is one flat
block, `loess_tpg`, in sky130hd at clk_core 80.16 MHz: about 40,000 cells and ten 512x32 SRAMs on an L-shaped
outline around a fixed northeast notch, with three asynchronous clocks that stop and restart and triplicated control.

![Placed layout, run r02](doc/images/loess_tpg_placed.png)

The picture shows the placement of run r02 (macros blue-grey, logic green, flip-flops blue, SRAM pin drivers orange,
clock roots and reset synchronizers at the inner corner). It is drawn by `checks/layout_picture.py` from the placed
DEF.

## Targets and results

Every figure names its run (see `runs/`) and the commit it was made from. The design is not signed off: one layout
has been routed (r04), and the whole sign-off has not been run on it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | planned 40,000, at most 80,000 | 39,879 after synthesis | r02, 1eb983e |
| FIR_TAPS | 4 to 6, nearest 40,000 cells | 4 (39,735 cells; 5 taps 41,825, 6 taps 43,383) | r01, 777a63f |
| Setup at ss, clk_core 12.475 ns | no negative slack at sign-off | +1.106 ns routed (sign-off slack, func); +0.622 ns placed | r04, ca8aae6; r02, 1eb983e |
| Hold at ss and ff | no negative slack at sign-off | +0.058 ns at ff routed (sign-off slack, func; shift +0.095 ns) | r04, ca8aae6 |
| Utilization on the L | 46% | 47.6% placed (first outline 3775 x 2633 um) | r02, 1eb983e |
| Trigger latency | at most 15 core cycles | 11 | bench workload, see below |
| Sustained accept rate | at least 500 kHz | 715 kHz with 20 stops of clk_core and 20 of clk_ro | bench workload, see below |
| Recovery after a restart | at most 16 crossings | 11 | bench workload, see below |
| Skew 0.6 ns, insertion 3.5 ns | every domain, every corner | sign-off figures 0.39 ns and 3.36 ns at ss; the own per-domain script is not written yet | r04, ca8aae6 |
| Recovery and removal | every corner, every reset net | in sign-off slack, which passed at every corner | r04, ca8aae6 |
| Static IR drop | 3% per rail | not measured | |
| Routing, antennas | clean | sign-off routing and antenna passed; global route ended with 9 tracks of overflow | r04, ca8aae6 |
| DRC, LVS | clean | not run | |

The bench figures are from `signoff run signoff/loess_tpg.toml --only lock,design,bench` on commit e1398b9.

## What is closed and what is open

Closed:
- The RTL of every unit at full size, with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros behind a wrapper.
- The top-level testbench: eight runs on the RTL pass under the sign-off command (lock, design and bench pass).
- Mutants: the runs catch 28 of 30 mutants drawn over all modules and 16 of 20 in control logic (commit f24ffcf). The survivors are listed below.
- Synthesis, floorplan on the L with the notch kept free, macro placement, pins, power grid, scan swap and eight
  chains, placement with repair at the slow corner. Placed setup slack at ss is positive.
- The placed netlist is proved equivalent to the RTL (scan enable held at 0).
- `signoff run --early` on the placed DEF passes lock, sdc, constrained, exceptions and the tap rule.
- The floorplan and scan check passes, and fails as it should on eight mutated layouts.
- Two protocol models of the event path (messages, and the drain and FIFO pipeline cycle by cycle). The pipeline
  model found a stale-acknowledge trace in the FIFO reset handshake, which was fixed in the RTL (d6aaf81); the
  event-path unit testbench reproduces it on the old handshake (108 of 330 runs fail) and passes on the new one.

Open:
- The whole sign-off in both modes. A first routed layout (r04) passed sign-off slack, clocks, electrical,
  routing and antenna; DRC, LVS, IR drop, power, equivalence of the routed netlist and crossings were not run.
- Global routing ends with 9 tracks of overflow above the top SRAM row in the west arm.
- Each reset port now drives one buffer per synchronizer, which the sign-off port-buffer rule asks for; the plan
  asks for no buffer on the reset port nets. The reset-tree check (`checks/reset_trees.py`) finds no cell shared
  between the A, B and C trees on the placed or the routed layout (r04), so each buffer serves one tree only.
- One tie cell drives the first-stage data pins of the A, B, C and D reset synchronizers of the core and ref
  banks. It lies on no path from a reset pin, so the reset-tree check passes, but an upset on that net could pull
  the three trees low together. Each synchronizer needs its own tie.
- Coverage and gate-level simulation under the sign-off command.
- Surviving mutants with no test yet: the saturation value of a 16-bit error counter and a counter bit above 2,047
  (no short run saturates a counter), and the SRAM wrapper's read register loading every cycle (its data is only used
  in the cycle after a read). Two more survivors change nothing at the ports: a bit inverted on both sides of the
  half select of the header's trigger word, and the never-reset half flag of the builder, which reloads before use.
- Own checks on the routed layout: skew and insertion, reset-tree disjointness, scan shift simulation, four-state
  reset run, the restart record on netlists.
- The protocol models of the event path (`make model`) run outside CI. Both pass on the handshake now in the RTL
  (see `model/README.rst`); the pipeline model with two resets takes about 23 minutes and is run by hand.
- The raw crossing index skips one value when a stop falls between the two halves of a crossing. Every crossing
  before a stop is stale, so no data is lost, but the specification counts sampled crossings only.

## Running it

The test command is `make ci`. It runs, from a clean checkout:

1. `signoff run signoff/loess_tpg.toml --only lock,design,bench,mutants` (the testbench and its mutants on the RTL),
2. the event-path unit testbench (`make unit-tests`),
3. synthesis and the layout flow through placement (`make flow-place`),
4. equivalence of the placed netlist to the RTL (`make equivalence`),
5. `signoff run --early` on the placed DEF (`make early`),
6. the floorplan and scan check on the placed DEF, and its self-test on mutated layouts (`make floorplan-check`).

Other targets: `make model` (protocol models, outside CI), `make bench`, `make synth`, `make flow-floorplan`,
`make flow-cts`, `make flow-route` and `make flow-final` (clock tree, routing, final DEF and GDS, outside CI).
Build output goes to `build/`. `NUM_CORES` sets the thread count (default 4).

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
| `checks/` | floorplan and scan check, reset-tree check, layout picture |
| `model/` | protocol models of the event path |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written by the project |
| `tests/event_path/` | unit testbench of the event buffer, FIFO and readout |
