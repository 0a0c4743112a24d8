028 Speed grade: trial at placement
===================================

The grade's copy of the sources (ECO 1's patches, no patch of the grade's
own yet) was synthesized at 1.000 ns and placed on the derivative's
floorplans with the derivative's flow and threshold mix (RVT and LVT
logic, RVT flops), at commit ``b63fa12`` with the grade's make rules in the
working tree. Placed timing is at SS with the scan flops and clock gates
in, 5% OCV and 35 ps of setup uncertainty, ideal clocks and estimated
wires. ``make LANES=4 GRADE=1ghz tile-classes engine-classes`` gives the
worst path of each class of the plan (``flow/path_classes.tcl``).

Worst setup slack by class at placement (ns)

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Slack
     - Worst path
   * - tile
     - loop
     - +0.044
     - ``g_lane[3].u_lane.u_adder_low.l3_operand_b[0]`` to ``l4_overflow_high``
   * - tile
     - bypass
     - +0.062
     - ``g_lane[0].u_lane.written_address[1]`` to ``u_adder_high.l2_shift[0]``
   * - tile
     - counters
     - +0.254
     - ``u_saturation_counter.count[0]`` to ``count[9]``
   * - tile
     - MAC
     - +0.038
     - ``g_mac[0].u_mac.a5_slot[2]`` to ``g_accumulate[0].u_adder.l2_shift[0]``
   * - tile
     - ports
     - +0.411 in, +0.042 out
     - ``cb_valid`` in, ``scan_out[4]`` out
   * - engine
     - station hops
     - +0.157
     - ``u_core_reset_sync.sync_stage2`` to ``u_station_r3.trunk_core_reset_n``
   * - engine
     - ``res_ready`` into the collector
     - +0.102
     - ``res_ready`` to ``u_result_collector.res_data[46]``
   * - engine
     - ports
     - +0.102 in, +0.226 out
     - as above, and ``res_data[59]`` out
   * - engine
     - ring
     - +0.535
     - ``u_ring_master.u_config_crossing`` request to its data

Both levels meet at placement: the tile by 38 ps on a MAC adder, the engine
by 63 ps on ``res_ready``. The derivative tile had 64 ps at placement and 53
ps at sign-off, so the tile was expected to close without an attempt. The
engine's placed figure leaves out what only the clock tree and the hold
repairs show at the ports, so its first full pass decides (run 029).

Figures

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Engine
   * - Cells, synthesis's report (with macros)
     - 32,198 (6,946 registers), estimate -0.077 ns before repair
     - 12,901 placed, taps and tiles left out
   * - Cells placed, taps and macros left out
     - 33,507 (997 buffers)
     - 12,901 (2,383 buffers)
   * - Threshold mix
     - RVT 30,027, LVT 4,054 (11.9%), SLVT 0
     - RVT and LVT, SLVT 0 (10.6% LVT after routing, run 029)
   * - Setup, hold at placement (ns)
     - +0.038, -0.008 (estimate before the tree)
     - +0.063, -0.011 (estimate before the tree)
   * - Cell area (um2)
     - 5,215.4
     - 2,599.3

IR-drop estimate
----------------

The grade counts 2.23 and 0.67 mW per macro, and logic power rises with
the clock. A run of the tile's ``power`` and ``ir`` checks alone on its
first routed database (run 029) gave 79.06 mW on the workload at 1.000 ns,
against 71.39 mW for the derivative tile at 1.111 ns (run 025), a ratio of
1.107. Scaled by that ratio the derivative's drops become:

- tile: 0.35% x 1.107 = 0.39%, 78% of its 0.5% share (the routed tile then
  read 0.389%);
- engine: 2.05% x 1.107 = 2.27%, 91% of its 2.5% share. The engine's drop
  lies inside the tiles of rows 0 and 1 (run 019) and is almost all the
  tiles' current, so the tile's ratio carries over.

The engine is above 90% of its share, so its grid was to be strengthened
before any timing attempt, inside what its abstract allows. The M9 straps
sit under the bump sites and the M7 power columns are fixed, so the change
was made in the M8 mesh. Each M8 strap reaches the tile M5 straps that it
crosses through single-cut stacks (about 28 ohm from V5 to V7), one per
crossing, about 750 per tile and net, which at 113 mA a tile is about 4 mV
of the 14.3 mV. Two pairs of M8 straps in each 8.64 um pitch, 1.0 um wide
so that wide M8 keeps its 1 um spacing, doubled the stacks and added 11% of
M8 metal. Runs 031 and 032 were laid out with that mesh.

The comparison of the grade engine's views with ECO 1's then showed that
the engine's abstract gives every M8 strap as a supply pin (94 on M8 and 90
on M9 in ECO 1's), so the SoC sees the M8 mesh, and a denser mesh changes
the abstract. The mesh was set back to the derivative's (run 033). No other
change is left inside the abstract: the M9 straps, the bump sites, the M7
power columns and the M8 straps are all in it, and the tile's M5 straps
stand under the fixed power columns. The estimate of 2.27% therefore stands
without a fix, and the engine's whole sign-off run gives the figure.
