002 Tile floorplan: the codebook column
=======================================

The first tile floorplan put the codebook macro (8.36 by 42 um) against the
west banks of lanes 0 and 2, so that with its keep-out it formed one wall of
macros from the south edge to the north edge, 17 to 34 um from the pin edge.
The power grid check then found the grid cut in two along that wall::

  [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 1638 cell and 8 block pins.
  The largest: (25.640, -0.009) - (146.880, 95.049) um
  [WARNING PDN-0259] Parts of the grid are cut off from the rest.

The wall also closed M2 and M4 between the pin edge and every lane, so every
operand and codebook wire would have had to cross it on M6, which loses a
third of its tracks to the top.

The codebook cannot sit between the bank rows: that band is 39 um high on a
95 um tile, and the macro needs 42 um plus rows of 14 um above and below.
It now stands in a column of its own, mirrored so that its pins face east to
the multiply-accumulate units, with 17.28 um of boundary registers to its west
and 18.36 um of rows to its east. Wires from the pins pass above or below it
and then between the bank rows. The next run built the grid in one piece,
with no cut-off part on either net.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Grid parts per net
     - Horizontal path from pins to lanes on M2 and M4
     - Width of the lane 0 datapath (um)
   * - codebook against the banks
     - 2 (3 for VSS)
     - none
     - 43.3
   * - codebook column
     - 1
     - above and below the codebook, then between the bank rows
     - 34.7

The tile outline is 146.88 by 95.04 um (17 and 11 steps of 8.64 um), the
smallest on that grid that holds the synthesized cells, their growth to scan
flops (505 um2) and the macros at no more than 54%. It comes out at 52.2%.
The plan's estimate was 132 by 88 um for 4,000 um2 of cells. Synthesis gave
4,553 um2 (run 001).
