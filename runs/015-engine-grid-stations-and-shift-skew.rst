015 Engine grid, station bands and clock skew in shift mode
============================================================

Run 014 left the engine with three misses: its static drop (6.24% on VDD
and 5.25% on VSS against its 2.5% share), a shift-mode hold end 0.3 ps
short at FF, and station registers far from their rows. Flat timing of the
same layouts also missed hold in shift mode at 271 endpoints in the tiles'
crossings. Both levels were rebuilt with the changes below: the tile from
its hold ECO on, the engine from its floorplan on.

Static drop
-----------

We read the drop of run 014 in the router's own solver, with the tiles'
power of their sign-off run and the sign-off feed points, on the routed
engine with its grid widened in a scratch copy. This triage read 5.49%
where sign-off read 6.24%, so its figures are relative.

.. list-table::
   :header-rows: 1

   * - Grid (M8 strap, M9 of one net)
     - Feed points
     - VDD (%)
   * - 0.544 um, one 1.6 um strap (run 014)
     - one point a bump
     - 5.49
   * - 0.544 um, one 1.6 um strap
     - 16 um pad, 10 points a bump
     - 4.00
   * - 0.544 um, 6 um of M9
     - 16 um pad
     - 2.98
   * - 2 um, 6 um of M9
     - one point a bump
     - 2.18
   * - 2 um, 6 um of M9
     - 16 um pad, 9 points a bump
     - 1.74

With the grid of the last row, about two thirds of the drop lay in M8 and
M9, a fifth in the single-cut stacks from M8 to the tiles' M5 straps and
the rest in the tiles' straps. A single 1.6 um M9 strap carried a bump's
16 mA along 25 um at 0.25 ohm/um, which alone is about 25 mV. M8 and M9
may be at most 2 um wide, and the grid builder placed no stack on a 2 um
M8 strap (PDN-0110 at every crossing). A first grid with groups of three
2 um M9 straps 3 um apart lost the middle strap of every group without a
message, and sign-off refused the feed points that lay on it. The engine
now has:

- M8 straps of 1.8 um on the same centres as before, so the stacks and the
  tile's feed points do not move.
- M9 straps of 1.9 um, VDD and VSS alternating every 3.6 um, so one net has
  a strap every 7.2 um.
- In the sign-off configuration, each bump as a 16 um pad over three straps
  of its net, given as nine feed points (three on each strap, at the
  bump's centre line and 7.2 um above and below), in place of one point.

.. list-table::
   :header-rows: 1

   * - Engine drop (%)
     - Triage VDD
     - Sign-off VDD
     - Sign-off VSS
   * - run 014
     - 5.49
     - 6.24
     - 5.25
   * - run 015
     - 1.47
     - 1.83
     - 1.72

The sign-off figures of run 015 come from ``signoff run --only power,ir`` on
the layout of commit 5106cda. With the tile's 0.35% the summed drop is
2.18% against 3%.

Station bands
-------------

Each stage of a station now has a band of the spine, and a hook after
global placement moves its 208 registers there in their placed order. A
fence for each band failed detailed placement (DPL-0036 on 435 cells),
since the bands in the southern spine took room that the spine logic
needs. The floorplan check holds the registers to their bands, and fails
on the layout of run 014 (150 of 208 registers of station 0's trunk stage
outside its band).

Clock skew between the tile's clock pins
----------------------------------------

In shift mode one scan clock reaches both clock pins of a tile through the
engine's two trees. In run 014 ``ring_clk`` reached ``u_tile_e1`` 53 ps after
``clk`` at SS, and flat timing read the tile's own two trees 23 ps further
apart than the tile's sign-off did::

  u_tile_e1/u_ring_node.u_status_crossing.request -> u_request_sync.sync_stage1/D
    tile alone, shift, SS   +0.028 ns
    flat, shift, SS         -0.048 ns

The tile's hold ECO now takes its shift constraints with a window of source
latency on ``ring_clk``, from 60 ps before to 90 ps after ``clk``
(``flow/mve_tile/shift_skew.sdc``). Paths within one clock keep their
slack, since the window is common to both ends, and only the crossings and
the ring ports are padded: 309 hold buffers. A first try with only the late
side (295 buffers) left 4 endpoints 6 ps short at FF in the other
direction, since the rebuilt engine brought ``ring_clk`` up to 33 ps before
``clk``.

The engine's own ECO now keeps 10 ps in hand instead of 3 ps.

MAC hazard fix
--------------

A probe of the testbench found wrong result words, then a hang, when an
INT8 block is followed by a BF16 block and result back-pressure fills a
tile's result FIFO while its writer is at the last step of an INT8 lane
(60 of 871 back-pressure start points in a sweep). In BF16 the MAC's
first-word hazard looked at the even result slot only, so it drained the
next block while the INT8 odd slot was unread, and the new block's first
result switched the writer's mode mid-lane. The ``modes`` run now sends an
INT8 and a BF16 block 24 times with the back-pressure stepping through every
INT8 lane, and fails on the old RTL::

  ERROR 8564.624 ns: result word 1848 (block 12, word 120): got c3c734b8438fd870, expected c42b4bd0c33d34f0
  ERROR 17496.208 ns: no progress for 8000 cycles
  BENCH FAIL modes: 9 errors

The hazard now checks both slots in either mode (commit 4171522, listed in
the specification as a change after the freeze), and all 12 runs pass with
a beat rate of 100%. Both levels were then rebuilt from synthesis. The same
probe found no test that catches the tile's five surviving mutants; the
specification gives the reason for each.

Engine DRC
----------

The engine's first whole run on the rebuilt levels (commit f8d158b) failed
only DRC, with one rule that stock blocks do not break::

  FAIL  drc   fail rule/M4.W.3: 52 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (8.26, 260.06) in mve_engine, ...; stock blocks have none
  OPEN  levels  fail mve_tile: build/signoff/mve_tile/report.json says OPEN

All 52 markers lie in the merged tiles, on the M4 pads of the vias from
the tile's M5 straps down to the memories' M4 supply pins. The grid
builder sizes each pad to the pin, 0.096 um tall, four times M4's least
width. The tile's own DRC checks 36 windows of 10 um and had met none of
them, whereas the engine's 244 windows cross many tiles. A hook after the
tile's grid now replaces those vias by copies whose M4 pads are 0.072 um
tall over the same cuts (``flow/mve_tile/macro_vias.tcl``, 1,201 vias), and
both levels were built again from the tile's floorplan.

The same flat run read the ring inputs of the ring master 1 ps short of
hold in shift mode at FF, since its port budgets count from the mean clock
of both levels. The engine's hold ECO now keeps 20 ps in hand (1,172
buffers, against 22 at 10 ps).

Results
-------

Flat timing of the rebuilt levels (commit 3a28ff1, 2026-12-21 17:00 UTC):

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Run 014 layouts
     - Run 015 layouts
   * - func, setup SS
     - +0.059
     - +0.038
   * - func, hold SS / FF
     - +0.017 / +0.009
     - +0.025 / +0.011
   * - shift, hold SS
     - -0.048 (271 endpoints)
     - +0.026
   * - shift, hold FF
     - -0.029 (271 endpoints)
     - +0.008
   * - longest spine hop, not counting the ring's return
     - 279 um
     - 204 um

Sign-off of both levels
-----------------------

The tile's whole run on commit 821ab5d and the engine's on commit 25be070
(``runs/015-mve_tile-signoff.txt``, ``runs/015-mve_engine-signoff.txt``)::

  tile    SIGNOFF OPEN mve_tile (not signed off): 27 passed; open: mutants
  engine  PASS  ir     2 of 2 items passed
          PASS  drc    3 of 3 items passed
          OPEN  levels fail mve_tile: build/signoff/mve_tile/report.json says OPEN
          SIGNOFF OPEN mve_engine (not signed off): 28 passed; open: levels

.. list-table::
   :header-rows: 1

   * - Engine
     - Run 014
     - Run 015
   * - setup, SS (ns)
     - +0.124
     - +0.129
   * - hold, worst of modes and corners (ns)
     - -0.0003 (shift, FF)
     - +0.019
   * - IR drop, VDD / VSS (%)
     - 6.24 / 5.25
     - 1.83 / 1.72
   * - DRC
     - not reached
     - pass, 244 windows
   * - cells in the spine and channels
     - 17,930
     - 21,751 (1,172 of them hold buffers of the ECO)

The tile's run reads setup +0.048 ns and hold +0.012 ns, 0.35% of drop and
54.9 mW; its DRC passes on its 36 windows and on two more draws of 36
(``--seed 2`` and ``--seed 3``). The own checks of ``make signoff-own`` pass,
the summed drop among them (2.18% against 3%). CI (``make ci`` in a fresh
clone of commit 25be070) passes all 9 steps in 14 minutes.
