Runs
====

One row for each run that decided something. Timing is at the slow corner (ss, 100 C, 1.60 V) for setup and at the
fast corner (ff, -40 C, 1.95 V) for hold, with ideal clocks before the clock tree. Area is the sign-off cell area,
standard cells without taps and macros, unless the row says otherwise. Overflow counts the gcell edges that end
global routing above the capacity that the layer adjustments leave.

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 10 10 10 10 10 12

   * - Run
     - Stage reached
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - synthesis, FIR_TAPS 4 to 6
     - 777a63f
     - (estimate) +0.01
     - 0
     - not run
     - not run
     - not run
     - 39,735 cells at 4 taps
   * - r02
     - global and detailed placement
     - 1eb983e
     - +0.622
     - 0
     - +0.054
     - not run
     - not run
     - 652,905
   * - r03
     - testbench, eight runs on the RTL
     - e1398b9
     - 
     - 
     - 
     - 
     - 
     - 
   * - r04
     - detailed route and GDS
     - ca8aae6
     - +1.106 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 9 tracks
     - 0, 79 markers
     - 

   * - r05
     - whole sign-off, first outline
     - eecdccf
     - +1.120 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 7 edges, 1 track each
     - 0
     - 664,111
   * - r06
     - GDS at RTL freeze, first outline
     - bcdc8f5
     - +1.17 (flow)
     - 0
     - not run
     - 10 edges, 1 track each
     - not run
     - 3.577 mm2 with taps and macros
   * - r07
     - whole sign-off, frozen outline
     - 9a24cf0
     - +1.119 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 5 edges, 1 track each
     - 0
     - 664,161
   * - r08
     - global route, three placement changes and one router setting
     - 9a24cf0
     - 
     - 
     - 
     - 3, 21, 8 and 3 edges
     - 
     - 
   * - r09
     - make signoff from a clean checkout
     - 538cde7
     - +1.119 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 5 edges, 1 track each
     - 0
     - 664,161
   * - r10
     - make signoff after the review fix
     - ba737bd
     - +1.836 (sign-off)
     - 0
     - +0.094 (sign-off)
     - 292 edges, 350 tracks
     - 0
     - 667,620
   * - r11
     - whole sign-off with --record, on the r10 build
     - ba737bd
     - +1.836 (sign-off)
     - 0
     - +0.094 (sign-off)
     - as r10
     - 0
     - 667,620
   * - r12
     - make signoff from a clean checkout, signed off
     - 5a415fe
     - +1.836 (sign-off)
     - 0
     - +0.094 (sign-off)
     - 292 edges, 350 tracks
     - 0
     - 667,620
   * - r13
     - detailed route of the triplicated gate control, global-route and clock-tree trials
     - 2893b47, 9ea29c2
     - +0.473 (flow, 9ea29c2)
     - 0
     - +0.070 (flow)
     - 5 edges (2893b47), 585 edges (9ea29c2)
     - 0
     - 
   * - r14
     - GDS with the wide gap, then with the new leaf clusters
     - 6af0d99, 6e8ccb9
     - +1.369 (flow)
     - 0
     - +0.099 (flow)
     - 4 edges, then 3 edges
     - 0
     - 
   * - r15
     - sign-off figures recorded on the r14 layout
     - 6e8ccb9
     - +1.452 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 3 edges, 3 tracks
     - not run
     - 661,437
   * - r16
     - make signoff from a clean checkout; SIGNOFF PASS, one own self-test missed a mutation
     - ec5e628
     - +1.452 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 3 edges, 3 tracks
     - 0
     - 661,437
   * - r17
     - make signoff from a clean checkout, release 1.0
     - 410c206
     - +1.452 (sign-off)
     - 0
     - +0.083 (sign-off)
     - 3 edges, 3 tracks
     - 0
     - 661,437
   * - r18
     - ECO stage of release 1.1 on the r17 database, routed, whole ECO sign-off (not with the release bars)
     - 633781c
     - +1.452 (sign-off)
     - 0
     - +0.066 (sign-off)
     - incremental, 103 nets
     - 0
     - 662,089
   * - r19
     - make signoff from a clean checkout, releases 1.0 and 1.1
     - e48960a
     - +1.452 (sign-off, both)
     - 0
     - +0.083 (1.0), +0.066 (1.1)
     - incremental, 103 nets
     - 0
     - 661,437 (1.0), 662,089 (1.1)
   * - r20
     - ECO stage of release 1.2 on the r19 database, six layouts, three sign-off runs, the last with the release bars
     - 75a6485 to 0b86936
     - +1.451 (sign-off)
     - 0
     - +0.079 (sign-off)
     - incremental, 482 nets (900 counted)
     - 0
     - 674,745
   * - r21
     - make signoff from a clean checkout, releases 1.0, 1.1 and 1.2
     - 0b86936
     - +1.452 (1.0, 1.1), +1.451 (1.2) (sign-off)
     - 0
     - +0.083 (1.0), +0.066 (1.1), +0.079 (1.2)
     - incremental, 103 nets (1.1), 900 (1.2)
     - 0
     - 661,437 (1.0), 662,089 (1.1), 674,745 (1.2)
   * - r22
     - releases 1.0 to 1.2 rebuilt; release 1.3 as a metal-only ECO (two attempts, the first through the sign-off
       command, electrical check failed), then with new cells (SIGNOFF PASS)
     - a23e079 to the README's 1.3 commit
     - +1.451 (sign-off, 1.3 with new cells)
     - 0
     - +0.079 (sign-off, 1.3 with new cells)
     - incremental, 137 nets (new cells); 106 routed, 141 changed (metal-only)
     - 0; the metal-only layout had 130 pins over the transition limit
     - 675,444 (1.3 with new cells), 674,745 (metal-only)
   * - r23
     - releases 1.0 to 1.3 rebuilt; release 1.4 as an ECO with new cells on 1.3 (seven layouts, the last through
       the sign-off command with --record and then with the release bars)
     - 59679d0 (layout)
     - +1.451 (sign-off)
     - 0
     - +0.061 (sign-off, removal at ff; hold +0.082)
     - incremental, 500 nets
     - 0
     - 677,630

Records
-------

- ``r01_first_synthesis.rst``: cell count by unit at four, five and six taps, and the choice of FIR_TAPS.
- ``r02_trial_placement.rst``: the first placement on the L floorplan.
- ``r03_first_bench.rst``: the first runs of the top-level testbench, the faults they found and the fixes.
- ``r04_first_route.rst``: the first clock tree, route and GDS, and the sign-off timing on it.
- ``r05_first_full_signoff.rst``: the first whole sign-off, and the four faults that the own checks found.
- ``r06_rtl_freeze_layout.rst``: the layout at RTL freeze that the frozen outline is derived from.
- ``r07_frozen_outline.rst``: the whole sign-off and the own checks on the frozen outline.
- ``r08_global_route_hot_spots.rst``: four tries at the last global-route hot spots.
- ``r09_make_signoff.rst``: ``make signoff`` from a clean checkout, SIGNOFF PASS and every own check passing.
- ``r10_review_fix_signoff.rst``: ``make signoff`` after the review fix; every check passed but the record of moved figures.
- ``r11_record.rst``: the figures of r10 recorded again.
- ``r12_make_signoff.rst``: ``make signoff`` from a clean checkout of the recorded state, SIGNOFF PASS and every own
  check passing.
- ``r13_gate_control_layout.rst``: the layout of the triplicated gate control, the global-route trials over the
  accept queue, the clock latency and the SRAM clock pins, and the gap hot spot after the review fixes.
- ``r14_wide_gap_leaf_clusters.rst``: the wider gap between columns 2 and 3, and the leaf clusters of the core tree.
- ``r15_record.rst``: the figures of the r14 layout recorded for the sign-off.
- ``r16_make_signoff.rst``: ``make signoff`` from a clean checkout, with the own checks and the reset-net tables; the
  scan shift self-test missed its swap.
- ``r17_release.rst``: ``make signoff`` from a clean checkout of the release, SIGNOFF PASS with the release bars and
  every own check and self-test passing; ``r17_reset_timing.rst`` holds its full reset-net tables.
- ``restart_record.rst``: the restart record of r17, per stop, on the RTL and both netlists, with the upset runs.
- ``r18_eco_stage.rst``: the ECO stage of release 1.1, how the planner finds the change, the OR tree kept by
  substitution, the slew repair of the new cells, and the scan chains.
- ``r19_release11.rst``: ``make signoff`` from a clean checkout, both releases with the release bars, release 1.0
  rebuilt unchanged, and the figures of both releases side by side.
- ``restart_record_eco1.rst``: the restart record of r19 on the patched sources and the ECO's netlists, with the
  idle stops.
- ``r20_eco2_stage.rst``: the ECO stage of release 1.2, the spare clusters and their flip-flop parts, the scan
  enable of the swapped flip-flops, the chain balance by block moves, and the sign-off runs that decided them.
- ``r21_release12.rst``: ``make signoff`` from a clean checkout, the three releases with the release bars, releases
  1.0 and 1.1 rebuilt unchanged, the spare cells by region and type, and the figures of releases 1.1 and 1.2 side by
  side.
- ``r22_release13.rst``: releases 1.0 to 1.2 rebuilt unchanged, release 1.3 as a metal-only ECO on
  release 1.2's spare cells (its wiring by layer, the met1 and met2 trial, the sign-off run that failed the
  electrical check, the leaf shifts, the second attempt and the count), then release 1.3 with new cells, its
  sign-off and own checks, and the figures of 1.2 and 1.3 side by side.
- ``r23_release14.rst``: release 1.4, the four faults of release 1.3 reproduced by the new testbench runs, the review,
  the layouts that failed and their fixes, the ECO, its sign-off and own checks, and the figures of 1.3 and 1.4 side
  by side.
- ``release10_hashes.txt``: the hashes of release 1.0's final DEF and netlist from r17.
- ``release11_hashes.txt``: the hashes of release 1.1's final DEF and netlist from r19.
- ``release12_hashes.txt``: the hashes of release 1.2's final DEF and netlist, from r22's rebuild, whose DEF has the
  hash that r21 recorded.

``signoff.csv`` holds the main figures of release 1.0 from r15 (rows ``loess_tpg``), of release 1.1 from r18
(rows ``loess_tpg_eco1``) and of release 1.2 from r20 (rows ``loess_tpg_eco2``), written by ``signoff run --record``.
Release 1.3's rows (``loess_tpg_eco3``) are from r22, the layout with new cells, and release 1.4's
(``loess_tpg_eco4``) from r23. The sign-off command compares every later whole run
of each configuration with its rows.

