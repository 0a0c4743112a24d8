003 Engine floorplan: via stacks into the tiles and the ports
=============================================================

Three faults of the first engine floorplan were fixed before placement.

The power grid offset places a strap's centre, not its edge. The M8 straps
were therefore half a strap off the reserved M6 tracks, and the stacks' M6
pads landed on tracks that the tile's abstract closes::

  [WARNING PDN-0252] The grid shorts to 140 other shapes. The first is (181.4400, 5.4400) - (328.3200, 5.5360) on M6.

The offset is now the track's centre (0.4 um, then every 5.376 um), and the
tile's M5 straps moved by the same 0.06 um so that they are symmetric about
the tile's centre, which keeps the power columns of R0 and MY copies on the
same positions.

The grid then built full via arrays into the tiles, 0.12 by 0.52 um on M6,
over eight M6 tracks. The stacks into the tiles now take single-cut vias
(``VIA56``, ``VIA67``, ``VIA78``). The grid still squares each M6 pad to
0.054 um to meet the layer's least area, which is wider than a track and
needs 0.072 um of spacing. A hook after the grid redraws each of those 2,414
pads over the tiles as 0.070 by 0.032 um, one track wide, with the same area.

.. list-table::
   :header-rows: 1

   * - Grid
     - Shorts to tile obstructions
     - M6 pad over a tile (um)
   * - offset at the strap edge, via arrays
     - 140
     - 0.120 x 0.516
   * - offset at the centre, single cuts
     - 0
     - 0.054 x 0.054
   * - with the pads redrawn
     - 0
     - 0.070 x 0.032

The ports were first placed in the floorplan hook, but the flow's pin
placement step ran again with its own layers and lost the spine region::

  [WARNING PPL-0110] Constraint has 353 pins, but only 335 available slots.
  [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The region now goes into the hook before that step, which places the 353
ports on M3 and M5 at every track after the first global placement.
