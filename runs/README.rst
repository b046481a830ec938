Runs
====

One row for each run that decided something. Timing is at the slow corner (ss, 100 C, 1.60 V) for setup and at the
fast corner (ff, -40 C, 1.95 V) for hold, with ideal clocks before the clock tree. Area is standard cells without
taps and macros.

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

Records
-------

- ``r01_first_synthesis.rst``: cell count by unit at four, five and six taps, and the choice of FIR_TAPS.
- ``r02_trial_placement.rst``: the first placement on the L floorplan.
- ``r03_first_bench.rst``: the first runs of the top-level testbench, the faults they found and the fixes.
- ``r04_first_route.rst``: the first clock tree, route and GDS, and the sign-off timing on it.
