007 Three lanes per tile
========================

The design moved to 3 lanes per tile (``LANES`` in the RTL package), so the
tile has 6 banks and one codebook macro, and 232 pins. The floorplan now
takes the lane count from the banks in the netlist: lanes 0 and 1 stand in
two columns along the north edge and lane 2 in the west column along the
south edge, which leaves the south-east of the tile to the multiply-accumulate
units and the result buffer.

Cell counts at synthesis (no buffers; synthesis leaves them to layout):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Inverters
     - LVT
     - Cell area (um2)
   * - tile
     - 28,065
     - 6,308
     - 5,860
     - 1,672 (6.0%)
     - 4,088
   * - engine
     - 9,885
     - 4,969
     - 2,457
     - 75 (0.8%)
     - 1,872

After placement the tile has 30,722 cells, of which 1,774 are buffers, so
28,948 without them. The engine's placement stops at its reset inputs (run
005), so it has no placed count of its own here.

The smallest outline on the 8.64 um grid at no more than 54% is now 138.24
by 86.4 um (52.8% from synthesis, 55.4% placed). With tiles 86.4 um high,
the engine's M8 straps at their old 5.376 um step came to cross a tile's top
edge, and the floorplan check found their stacks off the reserved tracks::

  FAIL supply pads over the tiles on power columns and reserved M6 tracks: M6 at 136.080 86.272; ...

The straps now repeat every 8.64 um, the step on which every tile edge and
channel lies, starting 4.24 um from the south edge, halfway between two tile
edges and on a reserved track. Each tile M5 strap then gets a stack of its
own net every 17.28 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Setup WNS (ns)
     - TNS (ns)
     - Floorplan check
   * - tile, 4 lanes (run 006)
     - 146.88 x 95.04
     - +0.049
     - 0
     - passes
   * - tile, 3 lanes
     - 138.24 x 86.4
     - +0.049
     - 0
     - passes
   * - engine, 3 lanes
     - 311.04 x 371.52
     - stopped at the reset inputs
     - n/a
     - passes on a local copy of the constraints with a delay on the resets

The picture of the engine in ``doc/images`` still shows the 4-lane tiles of
run 004. It is redrawn once the engine's constraints let its flow finish.
