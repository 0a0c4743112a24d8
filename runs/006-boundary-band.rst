006 Tile boundary registers: the width of the band
==================================================

Run 005 held the tile's boundary registers to the whole strip west of the
codebook's keep-out, 15.12 um wide. The placer treats the region as a fence
for the rest of the logic too, so only those registers, at its east side,
used the strip, and about 1,100 um2 along the pin edge stayed empty:

.. list-table::
   :header-rows: 1

   * - x from the pin edge (um)
     - 0 to 9
     - 9 to 12
     - 12 to 15
     - 15 to 18
   * - cells
     - 1
     - 35
     - 243
     - 635

The band is now 4.32 um wide (``boundary_depth`` in the floorplan
settings), and the flow's port buffers (``input*`` and ``output*``) join the
registers after global placement, so that detailed placement moves them into
the band. A first try joined every buffer on a port net, which took in 1,033
buffers that timing-driven placement had put on the nets of ``scan_en``,
``rst_n`` and the operand bus. Moving those to the edge cost 0.6 ns::

  setup_worst_slack_ns -0.6094
  setup_tns_ns -134.729

Only the 217 port buffers join now.

.. list-table::
   :header-rows: 1

   * - Band
     - Members
     - Setup WNS (ns)
     - TNS (ns)
   * - 15.12 um, registers only
     - 242
     - +0.051
     - 0
   * - 4.32 um, every buffer on a port net
     - 1,275
     - -0.609
     - -134.7
   * - 4.32 um, registers and port buffers
     - 459
     - +0.049
     - 0

The floorplan check now requires every port's first register within
4.32 um of the pin edge, and passes. The engine was not rerun, because its
reset inputs still stop the flow (run 005).
