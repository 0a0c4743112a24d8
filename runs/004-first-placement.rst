004 First placement of both levels
==================================

Both levels ran from their synthesized netlists (run 001) through detailed
placement at the 1.111 ns clock, with setup repair after global placement.
The engine was placed on an abstract of the placed tile and on its timing
views, written one corner a session from the tile constraints without their
driving cell. Clocks are ideal and wires estimated, and the SRAM views are
typical only, so all figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Cells (buffers)
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - SLVT
   * - tile
     - 146.88 x 95.04
     - 54.7%
     - 34,907 (2,032)
     - +0.066
     - 0
     - -0.003
     - 0
   * - engine
     - 328.32 x 406.08
     - 13.6% of the spine and channels
     - 15,648 (5,258)
     - +0.131
     - 0
     - -0.009
     - 0

Both levels meet the target of -0.055 ns with margin and without SLVT, so
no RTL path needs a change yet. The closest paths are:

- tile: ``g_lane[1].u_lane.u_adder_high.l3_subtract`` to
  ``l4_leading_zeros[0]``, 15 cells, +0.066 ns, inside the lane adder's
  third stage.
- engine: the input ``res_ready`` (555 ps of input delay) to
  ``u_result_collector.res_data[19]``, +0.131 ns. ``res_ready`` is not
  registered at the port and steers the enable of all 64 output bits through
  two buffer levels of 55 and 64 loads.

Scan: the tile has 8 chains, 7 of 980 or 981 ``clk`` flops and one of 63
``ring_clk`` flops. The engine has 16 chains, 14 led by 377 or 378 of its own
``clk`` flops and 2 by 50 or 51 ``ring_clk`` flops, each continuing through
its four tiles. ``scan_en`` has a buffer tree of 273 leaf nets in the tile and
224 in the engine, with at most 78 scan enables on one net.

The floorplan check passes all 23 tile checks and 13 engine checks on the
placed DEFs and the tile abstract. It was seen to fail once on a bad input: a
copy of the tile DEF with the lane 0 west bank turned from MY to R0 gave::

  FAIL macros in their slots and orientations: g_lane[0].u_lane.u_bank0.u_macro at 44.0 67.008 N
  FAIL lane 0 banks face each other on the north edge: N N
  mve_tile: 2 checks failed

and exit code 1. A missing DEF also fails it, with "the check could not run".

Not run or open:

- Hold is not repaired before the clock tree, and flat timing of the engine
  with the tiles' netlists has not been run.
- The engine's timing views of the tile come from the placed tile with ideal
  clocks, so its clock pin carries the load of every flop (820 fF).
- The early sign-off checks and equivalence were not run on these netlists.
- The grid squares the M6 pads of stacks in the spine and channels to 0.054
  um, which is not among M6's allowed widths. Only the pads over the tiles
  are redrawn.
