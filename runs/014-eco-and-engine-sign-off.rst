014 Hold ECO and the engine's sign-off
======================================

The engine's first whole sign-off ran on the layout of run 011 with the
tile of run 012 and was stopped after 30 minutes in DRC, which checks 244
windows of 10 um at this size. Before that it had found::

  FAIL  structure  fail undriven: 56 undriven nets and pins: output329.A, output332.A, ...
  FAIL  slack      fail hold/shift/SS: -0.07111 ns, ring_rst_n to u_ring_reset_sync.sync_stage1$_DFF_P_/D
  FAIL  equiv      fail macros: 16 of 1184 macro inputs differ from the synthesised netlist: u_tile_w2/scan_in[0], ...
  FAIL  ir         fail drop/VDD: 27.436 % (at most 2.5), 192 mV at u_tile_e0 (239.76, 43.2)
  PASS  lvs        7 of 7 items passed

- The stitch cut the RTL's scan wiring between the tiles but left the port
  buffers on it, with no driver. It now removes every net it leaves without
  a driver or a load, with the ties and buffers that only served it (114
  cells and 178 nets at the engine).
- The resets and ``scan_en`` are now timed for hold in the layout (run 012).
- The stitched chains enter the tiles in another order than the RTL's scan
  wiring. The equivalence checks now hold the tiles' ``scan_in`` low, as
  they hold ``scan_en``, since no tile reads them in functional mode.

Hold ECO
--------

The flow repairs hold under the functional constraints, where the
crossings between ``clk`` and ``ring_clk`` have no hold check. In shift mode
one scan clock drives both domains, and the tile's whole sign-off (run 012)
and the engine's (below) found the status crossings short::

  tile    fail hold/shift/FF: -0.000732 ns, u_ring_node.u_status_crossing.acknowledge to u_acknowledge_sync.sync_stage1; 1 endpoint
  engine  fail hold/shift/FF: -0.018668 ns, u_ring_master.u_status_crossing.acknowledge to u_acknowledge_sync.sync_stage1; 14 endpoints

``flow/eco_hold.tcl`` takes each level's routed database, times it under
its shift constraints with its extracted parasitics at both corners, and
pads only the ends under 3 ps of hold slack. It removes the fillers, routes
the changed nets incrementally, fills the rows again and writes a variant
``eco`` of its own, from which the stock final report, the GDS, the
hand-off views and flat timing are taken. With the flow's own margin of
12 ps the same repair put 467 buffers on scan paths that already met hold.

.. list-table::
   :header-rows: 1

   * - Tile layout
     - Hold buffers
     - Router violations
     - Shift hold, FF (ns)
     - Func hold, FF (ns)
     - Setup, SS (ns)
   * - commit 4154fbc, before the ECO
     - n/a
     - 0
     - -0.001 (sign-off)
     - +0.012 (sign-off)
     - +0.054 (sign-off)
   * - commit 4154fbc, after the ECO
     - 1
     - 0
     - +0.011
     - +0.012
     - +0.049
   * - commit 5f96ea4 (grid of run 013), after the ECO
     - 14
     - 0
     - +0.006
     - n/a
     - n/a

The figures after the ECO come from the ECO's own extraction and timing,
not from sign-off.

Sign-off at commit 535d2e9
--------------------------

Both levels were built from synthesis on a clean checkout, with the tile
grid of run 013 and both ECOs, in a build folder of their own. The tile's
first whole run on commit ee63594 failed only on the stale IR rows of
``signoff/pending``. With those removed and the tile's via cells renamed
(below), its whole sign-off on commit 535d2e9 reads::

  PASS  slack        36 of 36 items passed
  OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF OPEN mve_tile (not signed off): 26 passed; open: mutants

The grid of run 013 brings the tile's drop to 0.35% (2.5 mV), and the
tile's only open item is the bench's mutant score. The run wrote the tile's
rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Tile, commit 535d2e9
     - SS
     - TT
     - FF
   * - setup, functional (ns)
     - +0.070
     - +0.380
     - +0.490
   * - hold, functional (ns)
     - +0.040
     - +0.024
     - +0.011
   * - hold, shift (ns)
     - +0.028
     - +0.016
     - +0.011

Cells 32,073 placed (4,925 um2) and 1,756 um2 of macros, 56.5% of the
core; 184,000 um of signal wire and 314,000 vias; no router or DRC marker;
clock skew 36 ps, port skew 29 ps, clock slew 26.8 ps at TT and latency
347 ps; 54.9 mW.

The engine's first run on commit ee63594 left out DRC, which takes most of
a sign-off at this size, and found one LVS short beside the misses below.
After the via fix its whole run on commit 535d2e9 has passed every check up
to LVS (``runs/014-mve_engine-signoff.txt``); its DRC of 244 windows of
10 um was still running when this was written::

  OPEN  slack   fail hold/shift/FF: -0.000341 ns (at least 0), ring_in_valid to u_ring_master.entry_valid$_SDFF_PP0_/D; 1 of 16115 endpoints miss
  OPEN  ir      fail drop/VDD: 6.2383 % (at most 2.5), 43.7 mV at u_tile_e3 (241.38, 328.32)
  FAIL  lvs     fail pending/shorts: nothing fails under the pending row mve_engine:lvs:shorts: remove the row

- The ECO left one shift-mode hold end 0.3 ps short at FF. The engine's
  ``ring_clk`` registers are clocked about 50 ps after its ``clk``
  registers, so in shift mode its ring inputs, timed from the scan clock's
  mean arrival, lose that much hold, and the ECO's own extraction read this
  path 4.6 ps better than sign-off, inside its 3 ps margin.
- The grids of run 013 brought the engine's drop from 27.4% to 6.2%, still
  over its 2.5% share. The tile's current enters at one node at its centre
  and reaches the bumps through the single-cut M5 to M8 stacks.
- On commit ee63594 LVS found one short between VDD, VSS and two of the
  operand buffer's nets, at M5 in the channel between rows 1 and 2, where
  the database has no M5.
  The router names the vias it generates by their shape, and with the
  tile's new 0.504 um straps both levels defined a ``VIA45_1_2_58_58``, the
  tile's with 0.504 um of M5 and the engine's with 0.12 um. In the merged
  GDS the tile's definition replaced the engine's, and its wider M5 reached
  the wires beside the engine's straps. The tile's GDS now names its via
  cells after the tile (``flow/unique_vias.py``), and the engine's GDS is
  merged again whenever the tile's changes. LVS then passes, and its
  pending row is removed.
- The tile run that ``levels`` reads on commit ee63594 had failed on the
  stale IR rows of ``signoff/pending`` only. It reads the tile's OPEN run
  on commit 535d2e9 now.

.. list-table::
   :header-rows: 1

   * - Engine, commits ee63594 and 535d2e9
     - SS
     - TT
     - FF
   * - setup, functional (ns)
     - +0.124
     - +0.249
     - +0.312
   * - hold, functional (ns)
     - +0.032
     - +0.019
     - +0.008
   * - hold, shift (ns)
     - +0.033
     - +0.011
     - -0.0003

The engine has 17,930 cells (2,939 um2) in the spine and channels beside
95,551 um2 of tiles, 234,320 cells over both levels, 183,000 um of signal
wire, no router violation, no global-route overflow, clock skew 57 ps and
port skew 47 ps among its own registers, clock slew 31 ps and latency
613 ps, and 445 mW.

Not run or open: the engine's DRC and ``levels``, which its whole run
reaches after the DRC, and flat timing of both routed levels on these
layouts (the flat scripts now read the ECO variants).
