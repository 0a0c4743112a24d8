Runs
====

Each run that decided something has a record beside this table. Slacks are
at the slow corner (SS, 0.63 V, 100 C) against the 1.111 ns clock, with
ideal clocks before the clock tree and estimated wires. Hold is at the fast
corner under the same estimate, so it only shows that nothing is far off. The
SRAM views are typical only, so every slack here is an estimate. Overflow is
the global placer's final overflow. DRC is not run before routing. Areas are
standard cells (taps left out) and macros.

Rows of the speed grade (runs 028 on) are against its 1.000 ns clock.

From run 010 on, a routed level's slacks are sign-off's, from extracted
parasitics with propagated clocks, where a sign-off ran, and its hold is
the worst of both modes and all corners. Overflow is then the global
router's, in gcell edges over capacity before its repairs, and DRC counts
the router's violations after detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - tile
     - synthesis
     - met (estimate, 5 ps)
     - 0
     - not timed
     - n/a
     - not run
     - 4,553 cells, 2,224 macros
   * - 001
     - engine
     - synthesis
     - met (estimate, 4 ps)
     - 0
     - not timed
     - n/a
     - not run
     - 1,997 cells
   * - 002
     - tile
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - outline 146.88 x 95.04
   * - 003
     - engine
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - outline 328.32 x 406.08
   * - 004
     - tile
     - detailed placement
     - +0.066
     - 0
     - -0.003
     - 0.099
     - not run
     - 5,310 cells, 2,224 macros
   * - 004
     - engine
     - detailed placement
     - +0.131
     - 0
     - -0.009
     - 0.099
     - not run
     - 2,822 cells
   * - 005
     - tile
     - detailed placement
     - +0.051
     - 0
     - -0.007
     - 0.098
     - not run
     - 5,377 cells, 2,224 macros
   * - 005
     - engine
     - placement, stopped by 2 unconstrained endpoints
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - 006
     - tile
     - detailed placement
     - +0.049
     - 0
     - -0.010
     - 0.096
     - not run
     - 5,367 cells, 2,224 macros
   * - 007
     - tile, 3 lanes
     - detailed placement
     - +0.049
     - 0
     - -0.010
     - 0.096
     - not run
     - 4,778 cells, 1,756 macros
   * - 007
     - engine, 3 lanes
     - placement, stopped by 2 unconstrained endpoints
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 1,872 cells at synthesis
   * - 008
     - engine, 3 lanes
     - detailed placement
     - +0.166
     - 0
     - -0.009
     - 0.100
     - not run
     - 2,636 cells
   * - 009
     - tile and engine
     - placement, netlists proven equal to the RTL
     - not timed
     - n/a
     - not timed
     - n/a
     - not run
     - n/a
   * - 010
     - tile
     - GDS, first sign-off
     - +0.053
     - 0
     - -0.168 (shift)
     - 24 edges
     - 0
     - 5,033 cells, 1,756 macros
   * - 011
     - tile
     - GDS, sign-off
     - +0.053
     - 0
     - -0.044 (shift)
     - 5 edges
     - 0
     - 4,914 cells, 1,756 macros
   * - 011
     - engine
     - global route failed, then detailed route
     - +0.105 (global route)
     - 0
     - +0.012 (global route)
     - 230,198 tracks, then 0
     - 2,560, then 0
     - n/a
   * - 012
     - tile
     - GDS, whole sign-off
     - +0.054
     - 0
     - -0.001 (shift)
     - 6 edges
     - 0
     - 4,946 cells, 1,756 macros
   * - 013
     - tile, power grid
     - routed, static IR 0.30% (VDD) and 0.37% (VSS)
     - +0.081
     - 0
     - -0.009
     - 0.099
     - 0 after detailed routing
     - 4,722 cells, 1,756 macros
   * - 014
     - tile, after the hold ECO
     - GDS, whole sign-off (mutants open)
     - +0.070
     - 0
     - +0.011
     - 3 edges
     - 0
     - 4,925 cells, 1,756 macros
   * - 014
     - engine, after the hold ECO
     - GDS, sign-off up to LVS, DRC running
     - +0.124
     - 0
     - -0.0003 (shift)
     - 0 edges
     - 0
     - 2,939 cells, 95,551 tiles
   * - 015
     - tile, after the hold ECO
     - GDS, whole sign-off (mutants open)
     - +0.058
     - 0
     - +0.010
     - 5 edges
     - 0
     - 4,959 cells, 1,756 macros
   * - 015
     - engine, after the hold ECO
     - GDS, whole sign-off (open: the tile's run)
     - +0.129
     - 0
     - +0.019
     - 1 edge
     - 0
     - 3,255 cells, 95,551 tiles
   * - 016
     - tile, after the hold ECO
     - GDS, whole sign-off (mutants open, 24 of 30)
     - +0.071
     - 0
     - +0.013
     - 1 edge
     - 0
     - 4,976 cells, 1,756 macros
   * - 016
     - engine, first rebuild
     - GDS, whole sign-off (open: the tile's run)
     - +0.130
     - 0
     - +0.015
     - not recorded
     - 0
     - 3,303 cells, 95,551 tiles
   * - 017
     - tile, release 1.0
     - GDS, ``--release`` sign-off PASS
     - +0.071
     - 0
     - +0.013
     - 1 edge
     - 0
     - 4,976 cells, 1,756 macros
   * - 017
     - engine, release 1.0
     - GDS, ``--release`` sign-off PASS
     - +0.047
     - 0
     - +0.019
     - 6 edges
     - 0
     - 3,308 cells, 95,551 tiles
   * - 018
     - tile, derivative
     - GDS, slack, electrical and IR checks
     - +0.053
     - 0
     - +0.012
     - 1 edge
     - 0
     - 5,524 cells, 2,224 macros
   * - 018
     - engine, derivative
     - GDS, slack, electrical and IR checks
     - +0.040
     - 0
     - +0.019
     - 3 edges
     - 0
     - 3,640 cells, 111,672 tiles
   * - 019
     - tile, derivative
     - GDS, whole sign-off PASS
     - +0.053
     - 0
     - +0.012
     - 1 edge
     - 0
     - 5,524 cells, 2,224 macros
   * - 019
     - engine, derivative
     - GDS, whole sign-off PASS
     - +0.040
     - 0
     - +0.019
     - 3 edges
     - 0
     - 3,640 cells, 111,672 tiles
   * - 020
     - tile, release 1.0
     - rebuilt with equal checksums, whole sign-off PASS
     - +0.071
     - 0
     - +0.013
     - 1 edge
     - 0
     - 4,976 cells, 1,756 macros
   * - 020
     - engine, release 1.0
     - rebuilt with equal checksums, ``levels`` PASS
     - +0.047
     - 0
     - +0.019
     - 6 edges
     - 0
     - 3,308 cells, 95,551 tiles
   * - 021
     - trial top on both engine abstracts
     - routed, trial check PASS
     - not timed
     - n/a
     - not timed
     - n/a
     - 0
     - 127,651 and 146,313 die
   * - 022
     - tile, release 1.0
     - release 1.1, ``make signoff`` and ``--release`` PASS
     - +0.071
     - 0
     - +0.013
     - 1 edge
     - 0
     - 4,976 cells, 1,756 macros
   * - 022
     - engine, release 1.0
     - release 1.1, ``make signoff`` and ``--release`` PASS
     - +0.047
     - 0
     - +0.019
     - 6 edges
     - 0
     - 3,308 cells, 95,551 tiles
   * - 022
     - tile, derivative
     - release 1.1, ``make signoff`` and ``--release`` PASS
     - +0.053
     - 0
     - +0.012
     - 1 edge
     - 0
     - 5,524 cells, 2,224 macros
   * - 022
     - engine, derivative
     - release 1.1, ``make signoff`` and ``--release`` PASS
     - +0.040
     - 0
     - +0.019
     - 3 edges
     - 0
     - 3,640 cells, 111,672 tiles
   * - 023
     - all four levels
     - DRC draws with ``--seed``, no violation
     - not timed
     - n/a
     - not timed
     - n/a
     - 0
     - n/a
   * - 024
     - tile, ECO 1
     - ECO stage on the routed derivative tile, first sign-off (bench only failed)
     - +0.019
     - 0
     - +0.011
     - n/a (incremental)
     - 0
     - 5,539 cells, 2,224 macros; 127 cells added
   * - 025
     - tile, ECO 1
     - sign-off with ``--record``, mutants 25 of 30, then 26 of 30 after a better test
     - +0.019
     - 0
     - +0.011
     - n/a (incremental)
     - 0
     - 5,539 cells, 2,224 macros
   * - 025
     - engine, ECO 1
     - sign-off with ``--record``, the frozen check refuses an unchanged layout
     - +0.040
     - 0
     - +0.019
     - unchanged
     - 0
     - 3,640 cells, 111,672 tiles
   * - 026
     - all six levels
     - release 1.2, ``make RELEASE=1 signoff``: PASS at five levels, the ECO engine FAIL on ``frozen`` alone (``tool:`` row)
     - +0.071, +0.047, +0.053, +0.040, +0.019, +0.040
     - 0
     - +0.013, +0.019, +0.012, +0.019, +0.011, +0.019
     - as runs 022 and 024
     - 0
     - as runs 022 and 024
   * - 027
     - engine, ECO 1
     - sign-off with ``--record`` after the frozen table took the derivative's netlist: frozen and goals pass, ``levels`` fails on a tile GDS streamed again
     - +0.040
     - 0
     - +0.019
     - unchanged
     - 0
     - 3,640 cells, 111,672 tiles
   * - 028
     - tile and engine, 1.0 GHz grade
     - trial at placement at 1.000 ns, ideal clocks; IR estimate 2.27% at the engine
     - +0.038, +0.063
     - 0
     - -0.008, -0.011 (estimate)
     - n/a
     - not run
     - 5,215 and 2,599 um2 of cells
   * - 029
     - tile and engine, 1.0 GHz grade
     - first full pass to GDS: the tile meets, the engine misses on ``res_ready`` and operand inputs
     - +0.047, -0.087 (flow)
     - not read
     - +0.007, not read
     - 6 and 9 edges
     - 0, 0
     - 36,844 and 24,214 cells
   * - 030
     - engine, 1.0 GHz grade
     - attempt 2, LVT flops and SLVT on failing paths: meets at global route, misses after the hold ECO
     - -0.087 (flow)
     - not read
     - not read
     - not kept
     - 0
     - 24,561 cells, SLVT 4.3%
   * - 031
     - engine, 1.0 GHz grade
     - attempt 3, the collector's port stage, with the denser M8 mesh
     - -0.034
     - -0.138
     - +0.012
     - not kept
     - 0
     - SLVT 3.7%
   * - 032
     - engine, 1.0 GHz grade
     - hold ECO in both modes: sign-off ``slack`` passes
     - +0.006
     - 0
     - +0.011
     - not kept
     - 0
     - 25,184 cells, SLVT 3.7%
   * - 033
     - engine, 1.0 GHz grade
     - engine pins and M8 mesh as the derivative's: the abstract equals ECO 1's
     - +0.013
     - 0
     - +0.019
     - 3 edges
     - 0
     - 23,617 cells, SLVT 4.1%
   * - 034
     - all six levels
     - release 1.2.1, ``make RELEASE=1 signoff`` with the lock beside the clone: SIGNOFF PASS at every level
     - +0.071, +0.047, +0.053, +0.040, +0.019, +0.040
     - 0
     - +0.013, +0.019, +0.012, +0.019, +0.011, +0.019
     - as runs 022 and 024
     - 0
     - as runs 022 and 024
   * - 035
     - tile and engine, 1.0 GHz grade
     - sign-off with ``--record``: SIGNOFF PASS at both levels
     - +0.047, +0.013
     - 0
     - +0.007, +0.019
     - as run 033
     - 0
     - 5,516 um2 of cells and 2,224 of macros; 3,577 um2 of cells in the spine
   * - 036
     - all eight levels
     - release 1.3, ``make RELEASE=1 signoff`` with the lock beside the clone: SIGNOFF PASS at every level
     - +0.071, +0.047, +0.053, +0.040, +0.019, +0.040, +0.047, +0.013
     - 0
     - +0.013, +0.019, +0.012, +0.019, +0.011, +0.019, +0.007, +0.019
     - as runs 022, 024 and 033
     - 0
     - as runs 022, 024 and 035
   * - 037
     - spare tile, spare engine
     - trial at placement with 37 and 19 spare clusters
     - +0.085, +0.121
     - 0
     - -0.008, -0.010 (estimate)
     - 0.099, 0.098
     - not run
     - 7,664 and 114,425 um2 design area (55% and 86%)
   * - 038
     - spare tile, spare engine
     - first full pass: tile passes all but ``record``, engine misses setup on ``res_ready`` behind hold buffers
     - +0.066, -0.024
     - 0, -0.524
     - +0.012, +0.020 at the ECO
     - 9,397 and 5,613 tracks of first routes
     - 0, 0
     - 5,678 um2 of cells in the tile
   * - 039
     - spare engine
     - hold ECO in both modes, ``--only slack``
     - +0.039
     - 0
     - +0.013
     - as run 038
     - 0
     - as run 038
   * - 040
     - spare tile, spare engine
     - sign-off with ``--record``: SIGNOFF PASS at both
     - +0.066, +0.039
     - 0
     - +0.012, +0.013
     - as runs 038 and 039
     - 0
     - 5,678 um2 of cells and 2,224 of macros; 3,709 um2 of cells in the spine
   * - 041
     - ECO 2 tile
     - metal-only stage: 32 spares, 85 nets rerouted, no cell changed
     - +0.059 (stage's extraction)
     - 0
     - +0.012
     - none (incremental)
     - 0
     - as run 040
   * - 042
     - ECO 2 tile
     - sign-off with ``--record``: SIGNOFF PASS (a first run failed ``frozen`` on M1)
     - +0.066
     - 0
     - +0.012
     - as run 041
     - 0
     - as run 040
   * - 043
     - ECO 2 engine
     - sign-off with ``--record``: SIGNOFF PASS
     - +0.039
     - 0
     - +0.013
     - as run 040
     - 0
     - as run 040
   * - 044
     - all twelve levels, laid out again with the crossing mend
     - sign-off with ``--record``: SIGNOFF OPEN at every level, on the tile mutant row (tiles) and ``levels`` (engines); the grade engine's first run failed slack (-0.009) and electrical
     - tiles +0.044, +0.057, +0.047, +0.036, +0.054, +0.054; engines +0.054, +0.102, +0.102, +0.007, +0.060, +0.060
     - 0
     - tiles +0.011, +0.006, +0.010, +0.008, +0.012, +0.012; engines +0.019, +0.019, +0.019, +0.018, +0.019, +0.019
     - 6,044, 9,463, 9,725 and 10,314 tracks of first routes in the tiles of release 1.0, the derivative, the grade and the spare base; 2,180, 5,040, 5,671 and 8,829 in their engines; ECO stages incremental
     - 0
     - cells of the tiles 4,947, 5,498, 5,513, 5,519, 5,635 and 5,635 um2 and of the spines 3,322, 3,566, 3,566, 3,610, 3,656 and 3,656 um2 (release 1.0, derivative, ECO 1, grade, spare base, ECO 2)
   * - 045
     - all twelve levels, laid out again with the status copy cleared in a core reset
     - sign-off with ``--record``: SIGNOFF PASS at every level
     - tiles +0.064, +0.088, +0.026, +0.034, +0.056, +0.056; engines +0.045, +0.027, +0.027, +0.020, +0.064, +0.064
     - 0
     - tiles +0.009, +0.006, +0.007, +0.005, +0.012, +0.012; engines +0.012, +0.018, +0.018, +0.015, +0.015, +0.015
     - 5,937, 7,925, 10,097 and 11,592 tracks of first routes in the tiles of release 1.0, the derivative, the grade and the spare base; 2,502, 5,031, 4,684 and 6,086 in their engines; ECO stages incremental
     - 0
     - cells of the tiles 4,961, 5,629, 5,643, 5,568, 5,555 and 5,555 um2 and of the spines 3,345, 3,543, 3,543, 3,543, 3,575 and 3,575 um2 (release 1.0, derivative, ECO 1, grade, spare base, ECO 2)
