# LOESS-TPG

LOESS-TPG is the trigger-primitive generator and readout buffer of a radiation-tolerant calorimeter front-end ASIC.
It reads 30 crystal channels at the 40.08 MHz crossing rate, sends one 24-bit trigger word per crossing at a fixed
latency, keeps the raw samples of the last 256 crossings in eight SRAMs under SEC-DED, and reads five crossings out as
a 78-word event on each accept, through two more SRAMs and an asynchronous FIFO to the readout clock. It is one flat
block, `loess_tpg`, in sky130hd at clk_core 80.16 MHz: about 40,000 cells and ten 512x32 SRAMs on an L-shaped
outline around a fixed northeast notch, with three asynchronous clocks that stop and restart and triplicated control.

![Routed layout, release 1.4 (run r23)](doc/images/loess_tpg_routed.png)

The picture shows the routed layout of release 1.4 (run r23) on the frozen outline (macros blue-grey, logic green,
flip-flops blue, SRAM pin drivers orange, spare-cell clusters yellow, clock roots and reset synchronizers at the inner
corner, the 187 cells that the release 1.4 ECO plans framed in cyan, most of them beside the supervisor and the roots;
fill cells left out). It is drawn by `checks/layout_picture.py --mark` from the final DEF and the ECO's list of new
cells. Release 1.1 differs from release 1.0 by 51 cells added and 3 removed beside the inner corner, release 1.2 from
release 1.1 by 64 clusters of spare cells and the vote request's flip-flops in the scan chains, release 1.3 from
release 1.2 by 43 new cells and 17 repair buffers, and release 1.4 from release 1.3 by 187 new cells and 104 repair
buffers, with 74 cells of the old logic gone. Release 1.3's picture is `doc/images/loess_tpg_release13.png`.

## Releases

| Release | Commit | What it is | Sign-off |
|---|---|---|---|
| 1.0 | 82d48e5 (layout and checks from 410c206) | the design as signed off first | SIGNOFF PASS with the release bars, r17 (clean checkout of 410c206); rebuilt unchanged and passed again in r19 and r21 |
| 1.1 | e48960a | a functional ECO on the final database of 1.0, so that CNT_VOTE counts every readout vote disagreement | SIGNOFF PASS with the release bars, r19 (clean checkout of e48960a); rebuilt unchanged and passed again in r21 |
| 1.2 | 0b86936 | an ECO on the final database of 1.1 with its function: 1,158 spare cells in 64 clusters for metal-only fixes, and every functional flip-flop in a scan chain | SIGNOFF PASS with the release bars, r21 (clean checkout of 0b86936) |
| 1.3 | 2af3e0a (layout from 1c593bc) | the supervisor's vote request in three copies, as an ECO with new cells on the final database of 1.2, after two metal-only attempts on its spare cells that missed the electrical limits | SIGNOFF PASS without the release bars, r22 (`signoff run --record`); four faults found later (review M1 to M4), repaired in 1.4 |
| 1.4 | 3529599 (layout from 59679d0) | the repair of the age rule, of trig_busy at a gate reopening, of a ref reset inside an unwarned stop, and of the kill's untimed release, as an ECO with new cells on the final database of 1.3 | SIGNOFF PASS with the release bars, r23 (32 checks, the record of figures among them, on the layout of 59679d0) |

A tag does not travel with every clone, so the releases are named here by their commits. The commits after 0b86936
change nothing that releases 1.0 to 1.2 are built from, and the commits after 3529599 add only records and the
documents that name them. They add release 1.3's and 1.4's patches, ECO stages, checks
and records. Release 1.4's changes to the shared ECO stage and planner are settings and additions that leave the
edits of releases 1.1 and 1.3 as they were, and only the reasons written in the older sign-off configurations
changed. Release 1.0 keeps its RTL (`rtl/`), testbench (`tb/`)
and flow settings and scripts as they are, and `make` still rebuilds its database. Release 1.1 is built from them by
the patches in `eco/` and a scripted ECO on the routed database (records r18 and r19), and release 1.2 by a second
scripted ECO on 1.1's routed database (records r20 and r21). In r21 the final DEF and netlist of 1.0 hash to r17's
and those of 1.1 to r19's, and in r22 all three rebuilt to the same hashes again, with 1.2's DEF equal to r21's
(`runs/release10_hashes.txt`, `runs/release11_hashes.txt`, `runs/release12_hashes.txt`, own checks
`release10-unchanged`, `release11-unchanged` and `release12-unchanged`).

In release 1.0 a readout vote disagreement reached CNT_VOTE through a plain synchronizer on the gated core clock, so
one that came and went while the core gate was closed was not counted. Release 1.1 raises a request, held in three
copies on the A, B and C trees until the core side has taken it, and acknowledged back per copy
(`rtl/vote_request.sv` in `eco/rtl.patch`). The interface specification (CNT_VOTE) gives the count in every case of
clock stops and resets, and keeps the 1.0 text in its release notes.

Release 1.2 is the base for the next tapeout. Its spare cells (plan, Spare cells) are gate parts in every cluster
(a majority cell, XOR2, MUX2, NAND2, NOR2, inverters, AOI21, OAI21 and a buffer) and flip-flop parts (three sdfrtp_1
and one sdfstp_1, the control registers' cells) where a clock leaf is near. Their inputs are tied, each flip-flop on
a tie cell of its own, their outputs open, and the integration notes (Spare cells) give each cluster's distance to
every clock and reset tree, so that a later fix can wire them in metal alone. The 22 flip-flops of the vote request
are scan flip-flops in the chains, whose six core chains stay equal within one flip-flop. The change had its own
review (review table, J1 to J8). Its two serious findings and two more from the sign-off command were dealt with
before the layout was final.

Release 1.3 holds the supervisor's vote request (clk_ref to clk_core) in three copies with voted feedback, as 1.1
did for the readout's, so that an upset of any one flip-flop of the request adds or drops no count. Its RTL is a
second patch (`eco/rtl_release13.patch`) with its testbench cases (`eco/bench_release13.patch`), and the interface
specification (CNT_VOTE) describes it. It was made first as a metal-only ECO: 42 spare cells wired in metal and vias
on release 1.2's database, every layer from via3 up unchanged but one reset net's (plan, Fix of release 1.3). That
layout passed every check of the sign-off command but the electrical one: the X1 spares drive nets between clusters
290 to 470 um apart, and 130 pins exceeded the 0.5 ns transition limit at ss. A second attempt with a drive model
and repeaters still left 52, and the count in the plan shows that the clusters in reach lack the long-reach drivers
(review K1 and K8). Release 1.3 is therefore made as an ECO with new cells on 1.2's database, as 1.1 was on 1.0
(`make eco3n-final`; plan, Release 1.3 with new cells): 42 new cells and a tie cell, 17 repair buffers, 7 cells of
the old request logic swept, every other cell of 1.2 where it was, the spares unused. The review of the change also
found a case that still drops a count (K3), in both requests, which four vote-count cases reproduce.

Release 1.4 repairs four faults that release 1.3 still had (review table, M1 to M4, each with a testbench run that
fails on 1.3 and passes on 1.4). The age rule counted one build short, so a burst at the TR1 and TR3 limits gave
stale events at L = 29, 48, 67, 86 and more; it now counts P + 5 builds, and ACCEPT_LATENCY is supported up to 149
instead of 160 (`age_burst`). trig_busy showed its value from before a gate closure for two samples at the reopening;
the restart cycle and the three gated cycles after it are now forced busy (`reopen_busy`). A ref reset inside an
unwarned stop took away the kill that the stopped root waited for, so the restarted clock passed two edges with the
outputs not forced; the clock monitors now watch through the first ten clk_ref edges of a ref reset (`ref_stop`).
The kill cleared 27 root flip-flops straight from clk_ref, so recovery and removal were not timed on them; each kill
copy now enters a reset synchronizer on its root clock, and the reset-timing check covers those clears. Its RTL and
testbench are patches (`eco/rtl_release14.patch`, `eco/bench_release14.patch`), its constraints stand in
`constraints/eco4`, and it is built by release 1.1's planner and stage on release 1.3's database (`make eco4-final`;
plan, Release 1.4): 48 new flip-flops in the scan chains, 139 copied cells, 104 repair buffers, 74 cells swept,
every other cell of 1.3 where it was, the spares unused. The change had its own review (N1 and N2, both fixed).

## Status

Release 1.4 was built in r23 from a clean build folder, in which releases 1.0 to 1.2 rebuilt to the hashes of their
release runs (`release10-unchanged` to `release12-unchanged`). r22 recorded no hash of release 1.3's layout, so r23's
rebuild of it gives `runs/release13_hashes.txt`, and release 1.4's layout gives `runs/release14_hashes.txt`
(`release13-unchanged`, `release14-unchanged`). Its sign-off run with `--record` (SIGNOFF PASS, 31 checks) wrote its figures, and a second run with the release bars gave SIGNOFF PASS on 32 checks, the record among them, in 38 minutes on 8 threads. Every own check and self-test of release 1.4 passed but the vote-count cases of review K3, which stay in as known misses. Release 1.4 is signed off.

Releases 1.0 to 1.2 are signed off with the release bars (r17, r19, r21: `make signoff` from a clean checkout of
0b86936, 194 minutes on 8 threads, SIGNOFF PASS for all three and every own check and self-test passing). Release 1.3
passed its sign-off run without the release bars (r22), and four faults were found in it later (M1 to M4); its
targets table below marks the one that its constraints hid. `make signoff` runs the releases' checks side by side,
each in a lane of its own, but has not been run from a clean checkout since r21. The targets tables of releases 1.0
to 1.2 stand in `runs/r17_release.rst` and in the README of e48960a and of 0b86936.

## Targets and results, release 1.4

Sign-off figures are from the sign-off command on release 1.4's layout in r23 (the run with the release bars), own figures from the
project's scripts on the same layout and netlists (r23, layout of 59679d0). Release 1.3's figures beside them stand in
`runs/r23_release14.rst`.

| Target | Specification | Measured, release 1.4 | Met |
|---|---|---|---|
| Layers changed | an ECO with new cells | the base layers where 291 cells are added and 74 swept, and the wiring of the 500 nets routed again (met1 to met4); met5 and the power grid unchanged | — |
| Frozen start | release 1.3's ports, pins, pin order, outline and placement kept | kept; 187 planned cells and 104 repair buffers added, 74 cells of the old logic removed (listed in the frozen table), no cell of 1.3 moved | yes |
| Cell area (the ECO's goal) | at most 678,081.58 um2 (1.3's area, the 187 new cells at their masters, 60 buf_4 for repair) | 677,629.90 um2 | yes |
| Setup at ss, every mode | no negative slack | +1.451 ns func (clk_core 12.475 ns), +11.456 ns shift | yes |
| Hold at ss and ff, every mode | no negative slack | +0.082 ns at ff in func, +0.093 ns in shift | yes |
| Transition and capacitance | 0.5 ns, Liberty limits, every corner | no pin over at any corner (19 of 19 items) | yes |
| Recovery and removal | every corner, every reset net, no exception | 6,940 reset-tree pins timed in func and shift at ss, tt and ff, no exception matching one, among them the 27 root flip-flops behind the kill synchronizers and the 90 monitor copies behind the watch resets; worst recovery +3.568 ns (clk_core, ss), worst removal +0.061 ns (clk_ref, ff), +0.063 ns on the kill and watch trees | yes |
| Skew, per domain and in shift | 0.6 ns at every corner | 0.449 ns worst (clk_core in func and clk_scan in shift, at ss); clk_ref 0.189 ns | yes |
| Insertion delay | 3.5 ns at every corner | 3.209 ns worst (clk_scan at ss); clk_core 3.149 ns | yes |
| Utilization on the L | 46% | 46.30% (3.601 of 7.778 mm2) | yes |
| Static IR drop | 3% per rail | 0.57% (10.3 mV at tt) | yes |
| DRC, LVS | clean | 0 DRC violations (KLayout deck), LVS matches | yes |
| Routing, antennas | clean, met1 to met4 | 0 router violations, 0 opens or shorts, 0 antenna violations; 500 nets routed again | yes |
| Scan | every functional flip-flop in a chain, core chains within one flip-flop | 9,079 flip-flops in 8 chains (1,465 once and 1,464 five times on clk_core, 145 on clk_ro, 149 on clk_ref), the 48 new ones among them; shift passes through every chain of the final netlist | yes |
| Four-state | no control output unknown after reset | passes on the 1.4 RTL and both netlists | yes |
| Reset trees A, B, C | share no cell | passes, 1,345 register copies, the monitors' copies through the hold flop and delay line of their own letter, each kill copy through its own kill synchronizer | yes |
| Equivalence | final netlist equal to the synthesized 1.4 netlist | proved (6 of 6), and the final netlist matches the 1.4 RTL (7 of 7) | yes |
| The age rule (M1) | no stale event at the TR1 to TR3 limits, L from 10 to 149 | `age_burst` passes on the 1.4 RTL and both netlists (28 latencies, both halves); it fails on 1.3 at 29, 48-49, 67-69, 86-89, 105-109, 124-129, 143-149 | yes |
| trig_busy at a reopening (M2) | high at every port sample from the fourth after an accept | `reopen_busy` passes (stops and pll_lock closures after a+1 to a+4); fails on 1.3 after a+1 and a+2 | yes |
| A ref reset inside a stop (M3) | gates closed, outputs forced until the reopening, restarts as after a stop | `ref_stop` passes (clk_core and clk_ro stopped, resets 5 to 130 ns after the last edge, and 30 resets with both clocks running); fails on 1.3 in 12 of 16 cases | yes |
| Cells | planned 40,000, at most 80,000 | 39,878 after synthesis of the 1.4 sources; the layout adds the spare, tie and repair cells | yes |
| Trigger latency | at most 15 core cycles | 11 | yes |
| Sustained accept rate | at least 500 kHz | 696 kHz (sign-off bench), 1,027 kHz in the restart record | yes |
| Recovery after a restart | at most 16 crossings | 12 crossings on the 1.4 netlist, 20 + 20 stops, gates reopening within 172 ns; after a ref reset 19 at most in the bench (plan bound 21) | yes |
| Gated clock pulses | none shorter than half a period | shortest high phase equals the port's (6.238, 7.812, 12.475 ns) | yes |
| Single upsets on the gate control | no gated pulse cut, dropped or added | upset record and window case pass on the 1.4 netlist | yes |
| Supervisor request cases | no miscount | as in 1.3: the 4 split-and-stop cases of review K3 count one for two, listed as known misses | no (K3) |
| Missed vote disagreements (1.1's goal) | 0 | 0 in the sign-off bench | yes |
| Spare cells | as in 1.2 | 1,158 spares unused and tied, held to release 1.2's rules with ref tree D given as unloaded | yes |

## Targets and results, release 1.3

Sign-off figures are from the sign-off command on release 1.3's layout with new cells in r22 (the layout built from
1c593bc; the commits up to 2af3e0a change none of its inputs),
own figures from the project's scripts on the same layout and netlists. The metal-only attempts and their figures,
and the figures of releases 1.2 and 1.3 side by side, stand in `runs/r22_release13.rst`.

| Target | Specification | Measured, release 1.3 | Met |
|---|---|---|---|
| Layers changed | an ECO with new cells, after the metal-only attempts | the base layers where the 60 cells are added and the 7 swept, and the wiring of the 137 nets routed again (met1 to met4); met5 and the power grid unchanged | — |
| Frozen start | release 1.2's ports, pins, pin order, outline and placement kept | kept; 43 cells and 17 repair buffers added, 7 swept cells of the old request logic removed (listed in the frozen table), no cell of 1.2 moved | yes |
| Cell area (the ECO's goal) | at most 675,560.42 um2 (1.2's bound, the 43 new cells at their masters, 20 buf_4 for repair) | 675,444.05 um2 | yes |
| Setup at ss, every mode | no negative slack | +1.451 ns func (clk_core 12.475 ns), +2.080 ns shift | yes |
| Hold at ss and ff, every mode | no negative slack | +0.079 ns at ff in both modes, +0.297 ns at ss | yes |
| Transition and capacitance | 0.5 ns, Liberty limits, every corner | no pin over at any corner (19 of 19 items) | yes |
| Recovery and removal | every corner, every reset net, no exception | 6,908 reset-tree pins timed in func and shift at ss, tt and ff, no exception matching one; worst recovery +3.584 ns (clk_core, ss), worst removal +0.080 ns (clk_ro, ff); ref tree D releases no pin in 1.3. The 27 root flip-flops that the supervisor's kill clears (enable synchronizers, restart and activity copies) were left out: their clears came straight from clk_ref under the crossing bound, with no recovery or removal check (review M4) | no |
| Skew, per domain and in shift | 0.6 ns at every corner | 0.449 ns worst (clk_core in func and clk_scan in shift, at ss); clk_ref 0.113 ns | yes |
| Insertion delay | 3.5 ns at every corner | 3.202 ns worst (clk_scan at ss); clk_core 3.143 ns | yes |
| Utilization on the L | 46% | 46.27% (3.599 of 7.778 mm2) | yes |
| Static IR drop | 3% per rail | 0.58% (10.5 mV at tt) | yes |
| DRC, LVS | clean | 0 DRC violations (KLayout deck), LVS matches | yes |
| Routing, antennas | clean, met1 to met4 | 0 router violations, 0 antenna violations; 137 nets routed again | yes |
| Scan | every functional flip-flop in a chain, core chains within one flip-flop | 9,032 flip-flops in 8 chains (1,463 five times and 1,462 on clk_core, 139 on clk_ro, 116 on clk_ref), the 15 new ones among them; shift passes through every chain of the final netlist | yes |
| Four-state | no control output unknown after reset | passes on the 1.3 RTL and both netlists | yes |
| Reset trees A, B, C | share no cell | passes, with the 21 copies of the request on their own trees by the register map and the count on core tree D; ref tree D has no load | yes |
| Equivalence | final netlist equal to the synthesized 1.3 netlist | proved (6 of 6) | yes |
| Supervisor request cases (the ECO's own target) | no miscount | 266 vote-count cases on the 1.3 RTL, synthesized and final netlists: 262 count as specified, and the 4 split-and-stop cases of review K3 (2 for each request) count one for two, listed as known misses; release 1.2's final netlist miscounts all 29 named cases (`vote-count-eco3`, `vote-count-release12`); the sign-off bench cannot run them, so the own check stands in | no (K3) |
| Missed vote disagreements (1.1's goal) | 0 | 0 in the sign-off bench | yes |
| Restart record, upset record, window case | as for 1.2 | pass on the 1.3 final netlist: 20 + 20 stops, recovery 11 crossings, no short gated pulse; 0 upset violations; window case 0 failed | yes |
| Spare cells | as in 1.2 | 1,158 spares unused and tied, held to release 1.2's rules with ref tree D given as unloaded | yes |

## What is closed and what is open

Closed:
- Release 1.4: SIGNOFF PASS with the release bars (r23), its hand-off views (`handoff/eco4/`) read back and compared,
  its figures recorded in `runs/signoff.csv`, and its own layout and netlist checks passing, but for the four
  vote-count cases of review K3.
- The four faults of release 1.3 (review M1 to M4) are repaired in release 1.4, each with a testbench run that fails on
  release 1.3 and passes on 1.4 (age_burst, reopen_busy, ref_stop) or, for the constraints, with the reset-timing
  check's kill rule, which fails on release 1.3's layout; recovery and removal are timed on the 27 root flip-flops
  behind the kill synchronizers and on the clock monitors' copies behind the watch resets, with no exception on any.
- The interface specification states in ten places what release 1.3 already did (bunch counting, stray packet bytes,
  the event header's fields, the dropped flag, the present flag, accepts around a cut crossing, the fall of
  trig_busy, the timing of a register read, COMMAND[1] and STATUS[4]).
- Releases 1.0 to 1.2 signed off with the release bars from one clean checkout (r21), with the committed hand-off
  views of each (`handoff/`, `handoff/eco1/`, `handoff/eco2/`) compared with the views just built, and the figures
  of `runs/signoff.csv`.
- Releases 1.0 and 1.1 rebuild unchanged: the final DEF and netlist of r21 hash to r17's and r19's.
- Release 1.2 has 1,158 spare cells for metal-only fixes, placed, tied and documented (plan, Spare cells; integration
  notes, Spare cells), held to the plan by `make spare-check` on the layout and to their area by the ECO's goal.
- Every functional flip-flop is in a scan chain, and the scan shift check passes through every chain of the 1.2
  netlist.
- The vote-count, restart and upset records of release 1.1 pass on the 1.2 netlist.
- The items closed for releases 1.0 and 1.1 (README of e48960a) hold for all three in r21, whose sign-off runs and
  own checks repeated them on each layout.
- Releases 1.0, 1.1 and 1.2 rebuild unchanged: in r22 their final DEFs and netlists hash as in their release runs.
- Release 1.3 with new cells: SIGNOFF PASS in r22 (without the release bars), with its hand-off views
  (`handoff/eco3/`) read back and compared, its figures recorded in `runs/signoff.csv`, and its own layout and
  netlist checks passing, but for the four vote-count cases of review K3, which stay in as known misses.
- Release 1.3's function: the RTL patch, the interface specification (CNT_VOTE), the supervisor cases of the
  vote-count bench on the 1.3 RTL and both netlists, each seen to fail on release 1.2's netlist, and the
  restart, upset and window records on the 1.3 netlist (r22).
- The spare-cell, reset-tree, reset-timing and clock-tree checks take an ECO's used spares, register map and
  unloaded trees, each with self-test cases of its own; the floorplan and clock-tree exclusions of 1.2's spares have
  their own self-test cases.

Open:
- `make signoff` of the five releases from a clean checkout, with the release bars, and its time. Release 1.3 was
  signed off without the release bars only (r22), and release 1.4 replaces it. Release 1.3's metal-only attempt missed the transition and capacitance limits (130 pins over
  0.5 ns at ss), a second one left 52, and the count shows that the spares in reach cannot close them (plan,
  Electrical limits and the outcome of the metal-only attempts; review K1 and K8), so the release uses new cells.
- One upset of a request synchronizer's second stage, with the copies split by one core edge and frozen by a clk_core
  stop and a second disagreement in the stop, counts once for two, in both vote requests (review K3,
  `signoff/pending`). Four vote-count cases reproduce it and stay in as known misses, so `vote-count-eco3` and
  `vote-count-eco4` fail. Release 1.4 does not change the vote requests.
  A scan-enable net shared by acknowledge copies B and C was a single point of the metal-only layout (review K4); on
  the layouts of releases 1.3 and 1.4 the three copies take different scan-enable nets, which r23 read from their
  DEFs, and no check of the project holds later layouts to it.
- The plan's estimate of a leaf's shift (plan, Using a spare flip-flop) is low at ss, and is corrected by the
  measurement: on the 1.3 metal-only layout the 15 leaves that gained a spare moved by 40.0 ps on average against
  23.7 ps estimated (1.69 times at ss, 1.04 at tt, 0.65 at ff), and the clock-tree check fails 11 of them at ss on
  its rule (estimate plus the larger of 10 ps and half the estimate). The method leaves out the coupling of the new
  nets onto the clock trunk (a median of +11 ps on every clk_core sink), the wire of a leaf routed again whole, and
  the clkinv_8 drivers of the clk_ref leaves. Skew and insertion delay stayed within their limits. The release with
  new cells does not use the estimate.
- Only 15 of the 34 clusters with spare flip-flops lie within 300 um of all three core reset trees A, B and C, and
  only 4 are near the clk_ro and clk_ref trees (integration notes, Spare cells), so a triplicated fix, or one in the
  readout or ref domain, has few clusters to use.
- The spare cells' stuck-at faults cannot be tested, as with any spare population; the unused spare flip-flops are
  in no chain.
- The cells of a cluster lie within 60 um of its mean, so the copies of a spare triplicated register can lie up to
  120 um apart (70 um at most in this layout), and a flip-flop's tie cell up to 52 um from it.
- Release 1.4 asks two things of the chip that the block cannot enforce: rst_ref_n held for at least twelve clk_ref
  cycles at power-up, because the watch delay lines have no reset and are defined only once a ref reset has lasted
  ten edges (integration notes, Resets), and clk_core and clk_ro kept stopped for twelve clk_ref cycles of ref reset
  after scan mode is left, because the kill flops may hold a pattern bit until the watch resets clear them (review
  N3; integration notes, Test).
- The testbench leaves the event header's bunch number and unsynchronized flag unchecked when the accept's crossing n
  lies before a clk_core restart, and sends no accept in the first half of a cut crossing on purpose. The header of
  such an accept (interface specification, Sampling and counters) rests on a reading of the fast-command decoder.
- The chain balance sends five of release 1.4's nine new core flip-flops into far chains, with up to 1,068 um of scan
  wire for one of them, which the stage's repair buffers.
- The two gate-control mutants of 1.0 still count as survivors in the sign-off command's mutant run, for all
  releases; the project's vote-count self-test catches them (README of e48960a).
- From release 1.1: a request held in the core side's first synchronizer stage alone at a clk_core stop, followed by a
  readout reset and a new disagreement before the restart, counts one for the two; the sign-off bench's figure of
  missed vote disagreements is 0 by construction; the handshake's latency bounds are derived, not simulated.
- From release 1.0 and unchanged: global routing ends with 3 gcell edges one track above the adjusted capacity, all
  with free tracks (r13, r14); the core tree's depth is not monotonic in the leaf-cluster setting (r14); the other
  surviving mutants (r17); the hand-off timing views hold no on-chip variation in their clock-to-output arcs and the
  timer drops false paths at ports (integration notes, Open points); the protocol models run outside CI (about 23
  minutes); the SRAM macros have typical views only, so their timing at ss and ff, the power and the IR drop are
  estimates. The skew check judges the mean of the early and late arrival, as sign-off does; with the 5% derate the
  latest late arrival is 3.357 ns in shift at ss (r21).

## Running it

The test command is `make ci`. It runs, from a clean checkout:

1. `signoff run signoff/loess_tpg.toml --only lock,design,bench,mutants,coverage` (the testbench, its coverage and
   its mutants on the RTL) and, side by side with it, the same for release 1.1 on the patched sources (`make eco-bench`,
   `signoff/loess_tpg_eco1.toml`), and the lock and design checks of releases 1.2, 1.3 and 1.4 (`make eco2-design`,
   `make eco3-design`, `make eco4-design`, `signoff/loess_tpg_eco2.toml`, `signoff/loess_tpg_eco3.toml`,
   `signoff/loess_tpg_eco4.toml`),
2. the event-path unit testbench (`make unit-tests`),
3. synthesis and the layout flow through placement (`make flow-place`),
4. equivalence of the placed netlist to the RTL (`make equivalence`),
5. `signoff run --early` on the placed DEF (`make early`),
6. the floorplan and scan check on the placed DEF, and its self-test on mutated layouts (`make floorplan-check`),
7. the self-tests of the restart record and of the four-state reset simulation, which need no layout,
8. the proof behind the shift-mode hold cut from the kill flops to the clock roots, and its self-test, for the roots
   of release 1.0 and of release 1.4 (`scan-kill-proof-eco4`).

CI took 12.5 minutes on 8 threads on a clean clone of 4b592bc (r23), with the benches of releases 1.0 and 1.1 side by
side; its last landing before release 1.4 (4436464) took 25 minutes, on a busier machine. The mutant runs of the two
benches take most of it (6 and 8 minutes in r23).

`make signoff` (outside CI) rebuilds release 1.0 from a clean checkout to GDS at `NUM_CORES` threads. It then runs
each release's checks in a lane of its own at `SIGNOFF_LANE_CORES` threads (default 3), while the later releases'
layouts build one after the other at `NUM_CORES`: release 1.1 (`make eco-final`: the patched sources, their
synthesis, the ECO stage on 1.0's final database as the flow variant `eco1`), release 1.2 (`make eco2-final`: the
spare plan and the ECO stage on 1.1's final database as `eco2`), release 1.3 (`make eco3-synth eco3n-final`: the
sources patched again, their synthesis, and the ECO stage with new cells on 1.2's final database as `eco3n`) and
release 1.4 (`make eco4-synth eco4-final`: its patches, their synthesis, the planner and the ECO stage with new cells
on 1.3's final database as `eco4`).
A lane builds and reads back its release's hand-off views, runs its sign-off configuration with the release bars
into `build/signoff/full`, `eco1_full`, `eco2_full`, `eco3_full` or `eco4_full`, and runs the own checks on its layout
and netlists (`own-checks` and `own-self-tests`, `eco-own-checks`, `eco2-own-checks`, `eco3n-own-checks`,
`eco4-own-checks`). Release 1.3's
own checks wait for the 1.2 sign-off run, as the clock-tree comparison of an ECO made on 1.2's layout may need its
extracted layout. Each
lane's log and exit status stand in `build/signoff/lanes`. r21 ran the three earlier releases one after the other in
194 minutes on 8 threads; the lanes have not yet been timed from a clean checkout. The own checks:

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
| `release10-unchanged`, `release11-unchanged` | the rebuilt final DEF and netlist of releases 1.0 and 1.1 against the hashes of their release runs |
| `vote-count` | release 1.1's vote-count cases on the patched RTL and both ECO netlists; `vote-count-release10` runs them on release 1.0's RTL, where they must fail |
| `restart-record-eco1`, `upset-record-eco1`, `upset-window-eco1` | the records above on the patched sources and the ECO's netlists |
| `spare-check` | release 1.2's spare cells against the plan: count by type, cluster and region, ties, open outputs, no spare on a clock, reset or scan net, the distance rules; and each cluster's distance to every tree |
| `chain-balance-self-test` | the floorplan check's chain balance rule (`--chain-balance 1`, used for release 1.2) fails on release 1.1's chains |
| `restart-record-final-eco2`, `upset-record-final-eco2`, `upset-window-final-eco2`, `vote-count-final-eco2` | release 1.1's records and vote-count cases on the 1.2 netlist |
| `vote-count-eco3`, `vote-count-release12` | the vote-count cases with the supervisor request's, on the 1.3 RTL and both netlists (the final one through the ECO's register map), and on release 1.2's netlist, where each named case must miscount |
| `restart-record-final-eco3`, `upset-record-final-eco3`, `upset-window-final-eco3` | the records on the 1.3 netlist with the 1.3 sources |
| `reset-timing-unloaded-self-test` | the reset-timing setting of release 1.3 (ref tree D releases no pin) fails on release 1.2's layout |
| `release12-unchanged` | the rebuilt final DEF and netlist of release 1.2 against the hashes of `runs/release12_hashes.txt` |
| `reset-timing-kill-self-test` | the reset-timing check's kill rule of release 1.4 (every kill copy reaches its root only through its own kill synchronizer) fails on release 1.3's layout |
| `restart-record-final-eco4`, `upset-record-final-eco4`, `upset-window-final-eco4`, `vote-count-eco4` | the records and vote-count cases on the 1.4 netlist with the 1.4 sources (the restart record with the gate's first edge within 7 crossings) |
| `scan-kill-proof-eco4` | scan mode holds the kill synchronizers' inputs and the roots' clears released in release 1.4's root, with its self-test |

On release 1.1, `eco-own-checks` runs the checks of the first table from `utilization-check` to `reset-timing` on the
ECO's DEF, GDS and netlists, then the vote-count and `-eco1` targets. On release 1.2, `eco2-own-checks` runs the same
checks on its DEF, GDS and netlist (with the chain balance rule), the spare-cell check and its self-test, the
`-eco2` targets and the rebuild checks of releases 1.0 and 1.1. On release 1.3, `eco3-own-checks` runs the same
layout checks with the used-spare list (`spare-check`), the register map (`reset-tree-check`), the leaf comparison
with release 1.2 (`clock-tree-check`) and ref tree D given as unloaded (`reset-timing`), with their self-tests, then
the `-eco3` targets, the 1.3 vote-count cases and the rebuild checks of releases 1.0 to 1.2. That describes the
metal-only attempt. On release 1.3 itself, `eco3n-own-checks` runs them on the layout with new cells, with all spares
held to release 1.2's rules (ref tree D given as unloaded) and the register map of the new cells, and
`spare-unloaded-self-test` fails that setting on release 1.2's layout. On release 1.4, `eco4-own-checks` runs the
same layout checks with release 1.4's constraints (`constraints/eco4`) and the reset-timing check's kill rule, then
the `-eco4` records, the vote-count cases, the scan-kill proof of its root and the kill rule's self-test.

Other targets: `make model` (protocol models, outside CI), `make bench`, `make synth`, `make flow-floorplan`,
`make flow-cts`, `make flow-route`, `make flow-final`, `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC for
chip integration), `make handoff-update` (copies the LEF and Liberty views into `handoff/`), `make
restart-record-document` (writes `runs/restart_record.rst`), `make pin-table` (the pin and chain tables of the
integration notes), `make mutant-proofs`, `make eco-sources` (the patched copy in `build/eco1/src`), `make
eco-synth`, `make eco-layout`, `make eco-final`, `make eco-handoff-update` (copies the 1.1 views into
`handoff/eco1/`), `make eco-frozen-update` (writes the frozen comparison's list of removed cells from the ECO
stage's report), `make restart-record-document-eco1`, and for release 1.2 `make eco2-plan`, `make eco2-layout`, `make
eco2-final`, `make eco2-handoff-update` (copies the 1.2 views into `handoff/eco2/`), `make eco2-frozen-update` (the
moved swapped flip-flops from the stage's report) and `make spare-table` (the spare-cell tables of the integration
notes), and for release 1.3 `make eco3-sources`, `make eco3-synth`, `make eco3-plan`, `make eco3-layout`, `make
eco3-final` (the metal-only attempt), `make eco3n-plan`, `make eco3n-layout`, `make eco3n-final`, `make
eco3n-handoff-update` (copies the 1.3 views into `handoff/eco3/`) and `make eco3n-frozen-update` (the swept cells from
the stage's report), and for release 1.4 `make eco4-sources`, `make eco4-bench`, `make eco4-synth`, `make eco4-plan`,
`make eco4-layout`, `make eco4-final`, `make eco4-handoff-update` (copies the 1.4 views into `handoff/eco4/`) and
`make eco4-frozen-update`. Build output goes to `build/`. `NUM_CORES` sets the thread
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
| `constraints/` | SDC for the modes func and shift; release 1.4's in `constraints/eco4/` |
| `flow/` | layout settings and hooks |
| `tools/` | tool calls, synthesis script, tool notes |
| `checks/` | the project's own layout checks and the layout picture |
| `model/` | protocol models of the event path |
| `eco/` | release 1.1: the RTL patch, the test patches and the script that describes the patched sources (release 1.2 has no RTL change); release 1.3 and release 1.4: their RTL and testbench patches |
| `signoff/` | sign-off configurations of the five releases, the locked limits, the IR-drop feed points and the ECOs' frozen comparisons |
| `handoff/` | LEF abstract and Liberty views for chip integration, generated by `make handoff-update`; release 1.1's in `handoff/eco1/`, release 1.2's in `handoff/eco2/`, release 1.3's in `handoff/eco3/`, release 1.4's in `handoff/eco4/` |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table, records and the recorded sign-off figures |
| `tests/cases/` | test inputs written by the project |
| `tests/event_path/`, `tests/scan_shift/`, `tests/four_state/`, `tests/restart/`, `tests/upset/` | unit and netlist testbenches; `tests/vote_count/` comes with the test patch of release 1.1 |
