037 Spare base: trial at placement
==================================

The spare base's copy of the sources (ECO 1's patches, then the revision
cells patch) was synthesized at 0.9 GHz and placed on the derivative's
floorplans with the derivative's flow, the revision cells kept and fixed
and the spare clusters inserted after global placement, at commit
``64898a7`` with the spare base's make rules in the working tree. Placed
timing is at SS with the scan flops and clock gates in, 5% OCV and 35 ps of
setup uncertainty, ideal clocks and estimated wires (``3_place_summary.txt``
of each level).

Three placement runs of the tile came first. The first stopped in the
placement hook: the spare flops' clock pins carry the signal type CLOCK and
were skipped, so the scan stitch found a scan flop with no clock. The second
stopped in detailed placement on a tap that overlapped a bank: the revision
cells had been fixed with the floorplan, before the row cutter, which leaves
a row whole that holds a fixed cell, so row 81 ran under the bank of lane 3.
The revision cells are now kept as dont-touch from the netlist's first read
and fixed once the taps stand. The third placed 29 clusters, 493 spares or
1.4% of the cells. The plan asks for about 2%, and each lane adder's last
stage takes ECO 2's term, so each adder got two clusters and the grid keeps
clear of other clusters by 10 um instead of 12.5 um: 37 clusters.

In the engine the station stages' clusters first went to their registers'
places after global placement, before the placement hook moves the
registers into their bands, so two of them stood 90 um from their band.
They now go to the middle of the stage's band (``[spares.mve_engine]``).

.. list-table:: Placed levels against the derivative's
   :header-rows: 1

   * - Figure
     - Derivative tile
     - Spare tile
     - Derivative engine
     - Spare engine
   * - Setup WNS at SS (ns)
     - +0.064
     - +0.085
     - +0.137
     - +0.121
   * - TNS (ns)
     - 0
     - 0
     - 0
     - 0
   * - Hold at FF, estimate (ns)
     - -0.010
     - -0.008
     - -0.010
     - -0.010
   * - Cells, taps and macros left out
     - 33,439
     - 34,282
     - 12,771
     - 13,067
   * - Spare cells (clusters, flops)
     - 0
     - 629 (37, 74)
     - 0
     - 323 (19, 38)
   * - Utilization with macros
     - 54%
     - 55%
     - 86%
     - 86%
   * - Placer overflow
     - 0.097
     - 0.099
     - 0.098
     - 0.098

Both levels meet at placement, and the spares cost a point of tile
utilization. The spare tile holds ECO 1's cells besides the spares, so its
count is not the derivative's plus the spares alone. The spare check passed
on the placed tile (37 clusters, farthest spare 4.33 um from its planned
place against 6 um) and failed, as it should, on a moved, a floating and a
missing spare and on a removed revision cell.
