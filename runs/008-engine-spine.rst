008 Engine spine: no fence, denser placement
============================================

Two faults kept the engine from a clean placement at 3 lanes.

The flow's untimed-endpoint check stopped at the first stages of the reset
synchronizers (run 005). Sign-off's early check of the engine passed its
constraints, because a ``set_max_delay`` from the reset inputs bounds those
endpoints. The flow now counts an endpoint as timed when a path with a
finite slack reaches it, which such a bound gives, and still fails where
nothing times it: on the tile with its clocks alone it stopped with "6530
endpoints are untimed, such as drain_done". The sign-off configuration also
reads a typical view of the tile, which the flow now writes beside the slow
and fast ones.

The fence around the spine's southern 120 um held the operand buffer,
codebook fan-out, result collector and ring master there, but the placer
kept every other cell out of it, those units' unnamed logic included. Station
0, which belongs beside row 0, went north of the row and into the channels,
and the 236 port buffers sat in the channel at 88 um, away from their ports
at the south edge:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS (ns)
     - Station 0, median (um)
     - Collector, median (um)
     - Cells outside the spine
   * - fence, density 0.60
     - +0.145
     - 135
     - 104
     - 137 of station 0 and the port buffers
   * - no fence, density 0.75
     - +0.166
     - 69
     - 135
     - 0
   * - no fence, density 0.85
     - +0.180
     - 68
     - 130
     - 0

Without the fence the spine holds every cell, station 0 sits beside row 0,
and the operand buffer (median 78 um), fan-out (58 um) and ring master
(21 um) stay in the southern 120 um. The collector settles between rows 0
and 1, from 122 to 148 um, next to the station that merges the result bus.
The denser setting moves it only 5 um further south and leaves the spine's
routing less room, so the engine places at 0.75. The floorplan check reports
the collector as the one miss::

  FAIL spine units within the southern 120 um: u_result_collector at 135 um

The engine placed with 14,269 cells (4,384 buffers, so 9,885 without them)
and 2,636 um2 of cells, no SLVT, and a worst setup slack of +0.166 ns, on
the scan output of ``u_tile_e3`` to ``scan_out[14]``.

Open: the collector's place against the plan's southern 120 um.
