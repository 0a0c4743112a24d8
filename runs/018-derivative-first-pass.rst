018 The 4-lane derivative from synthesis to its first full pass
================================================================

The derivative ``mve_tile_l4`` and ``mve_engine_l4`` is built with ``make
LANES=4`` from release 1.0's RTL and its own package, with the flow of
release 1.0. The figures below are from one build of every stage with 8
threads, from commit ``12bfb78`` (``make LANES=4 NUM_CORES=8
signoff-layouts``, then flat timing, views and bus plan), which took about
3 minutes for both levels to GDS with their ECOs.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Cells
     - Registers
     - Area with macros
   * - tile, 4 lanes
     - about 26,000
     - 32,006
     - 6,930
     - 6,739 um2
   * - spine
     - about 13,000
     - 10,537
     - 5,321
     -
   * - engine in all
     - about 221,000
     - 266,585
     -
     -

Release 1.0's trial synthesis gave 32,759 cells for a 4-lane tile, before
the RTL changes that followed its freeze. Release 1.0's tile has 28,083
cells and its spine 9,889 in the same build. Synthesis estimates that the
tile meets its clock with 4 ps to spare and the spine with 17 ps.

Floorplan and placement
-----------------------

The tile is 146.88 by 95.04 um (13,959 um2), which the floorplan generator
derives at 52.2% from the synthesized area against 54%. Its floorplan
check passes with the macros in their slots: lanes 0 and 1 on the north
edge, lanes 2 and 3 on the south edge, the codebook macro in its own
column near the pin edge, 236 pins on the west edge, 495 M6 tracks left to
the engine and 136 M5 straps. Placed utilization is 53.9%.

The engine is 328.32 by 406.08 um (133,324 um2) with the 34.56 um spine and
8.64 um channels. The station bands were moved up with the taller rows,
and the bump map was derived for the wider outline: nine columns at 36 um
and eight rows at 50 um, 72 bumps of each net (integration notes, bumps of
the derivative). Its floorplan check passes (1,728 station registers in
their bands, 353 ports, 16 scan chains).

Scan outputs of the last tile
-----------------------------

The first placement of the engine missed setup by 0.082 ns at its port
``scan_out[14]``, from ``scan_out[6]`` of ``u_tile_e3``, and flat timing of
the routed derivative by 0.006 ns on the same path. In ``func`` mode the
engine passes the last tiles' scan outputs to its ports without a register,
so the tile's path and the engine's wire of about 170 ps from row 3 share
one budget. The tile timed those outputs against its port limit of 444 ps
only. Its layout now times them at 700 ps of output delay
(``flow/mve_tile/scan_out_budget.sdc``, derivative only, so release 1.0's
layouts are unchanged), which brings the tile's own arrival at
``scan_out[6]`` from 763 to 606 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Engine, placed, setup
     - -0.082 ns
     - +0.137 ns
   * - Flat, ``func`` SS, setup
     - -0.006 ns
     - +0.043 ns

A margin of 30 ps on the engine's setup repair was tried first. Flat setup
stayed at -0.006 ns, because the path's delay lies in the tile, so the
margin was taken out.

First full pass
---------------

Both levels routed with no violation of the router. Flat timing on the
hold-repaired databases (``build/flat_timing_l4``, input digest
``133798cf3d90``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS, ``clk``
     - +0.043 ns
     - +0.036 ns
   * - ``func`` FF, ``clk``
     -
     - +0.012 ns
   * - ``func`` SS and FF, ``ring_clk``
     - +2.207 ns
     - +0.019 ns (FF)
   * - ``shift`` SS and FF, ``scan_clk``
     - +3.736 ns
     - +0.012 ns (FF)

The sign-off command's slack, electrical and IR checks alone passed at both
levels (``build/signoff/l4_tile_triage``, ``build/signoff/l4_engine_triage``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (SS)
     - Hold
     - IR VDD
     - IR VSS
   * - tile
     - +0.053 ns
     - +0.012 ns
     - 0.30%
     - 0.35%
   * - engine
     - +0.040 ns
     - +0.019 ns
     - 0.88%
     - 1.02%

The engine's IR figures of this run leave out the tiles' power, which only
a whole run takes from the tile's own run, so they put the worst drop in the
southern spine. The whole run (run 019) gives 2.04% and 2.05% inside tiles
of rows 0 and 1, and the sum 2.40% against 3%. The least slack of the spine's
buses is on the row-to-tile hops of rows 2 and 3 (0.186 ns for row 3's
operand bus), not on the long hops along the trunk (derivative's bus plan).

The own checks at 4 lanes pass: operand latency 5 cycles at all 8 tiles,
accumulate loop 4, four-state reset, the internal checks, scan shift through
every chain at both levels, and the feed points of both IR checks against
their generator.
