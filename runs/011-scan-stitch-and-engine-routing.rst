011 Scan stitch, ring clock and the engine's first routes
==========================================================

The engine's first global route on the placed tile's views failed outright
(GRT-0116)::

  Overflow of the first routes: 230198 tracks on 36746 gcell edges
  Total wirelength: 743946 um

Lowering its placement density from 0.75 to 0.50 made it worse (263,478
tracks), so crowding was not the cause. The nets' half perimeters added up
to 502,000 um, and the 4,969 scan links alone to 234,000 um, 47 um each on
average. The stitch cut each domain into bands of equal count along y and
walked each band's halves in x order, so wherever the spine's registers are
sparse a band spanned tens of microns and its links zig-zagged across it.
The chains now follow a serpentine over strips four rows high, east along
one strip and west along the next, and are cut into equal lengths.

.. list-table::
   :header-rows: 1

   * - Level
     - Stitch
     - Global route demand (tracks)
     - Overflow (edges)
     - Wire (um)
   * - tile
     - bands
     - 573,000
     - 24
     - 397,000 (global route)
   * - tile
     - serpentine
     - 321,000
     - 5
     - 184,000 (routed)
   * - engine
     - bands
     - 1,126,000
     - failed
     - 744,000 (global route)
   * - engine
     - serpentine
     - 334,000
     - 0
     - 211,000 (global route)

Each chain's scan output now gets a port buffer, as every other port has.

In shift mode one scan clock drives both clock ports. The tile's
``ring_clk`` tree was 250 ps shorter than its ``clk`` tree at SS, which
failed hold at the status crossing and the ring outputs (run 010). After
the tree is built, buffers now go at the root of ``ring_clk`` until its mean
register latency is within 15 ps of that of ``clk``: seven on the tile,
which end 1 ps apart, and none on the engine, whose ``ring_clk`` registers
already lie 8 ps after its ``clk`` registers.

The engine's tree reads the tile's insertion delay from the routed tile's
views (264 to 334 ps at SS) and clocks the tile pins that much ahead of the
spine's registers, which the tree builder reports as 330 ps of skew::

  Clock net "clk" has 4884 sinks.
  Latency 245.7 - 586.7 ps, skew 341.0 ps, largest slew at a register 42.9 ps

Detailed routing of the engine then left 2,560 violations, all of one kind::

  violation type: Metal Spacing
    srcs: net:VSS inst:u_tile_w0
    bbox = (2.1250, 12.8320) - (2.1950, 12.8640) on Layer M6

The tile's abstract closes M6 between the reserved tracks with blocks three
tracks high. As wide metal (over 0.033 um) they ask 0.072 um of spacing,
where a stack's pad on a reserved track has 0.032 um to them. The real
wires there are one track wide, so the abstract now gives these blocks
``DESIGNRULEWIDTH 0.032``. The engine then routed with no violation.
