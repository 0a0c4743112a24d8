013 The tile's power grid
=========================

The routed tile of run 012 dropped 6.29% on VDD and 6.14% on VSS against
its 0.5% share, with the sources where the engine's via stacks land on the
M5 straps. Each bank draws 7.0 mW at sign-off (5.0 mW from its Liberty view
at the workload and the 2.0 mW that the specification adds), so 10 mA at
0.7 V, and the codebook macro 3.2 mW. The IR solver puts a macro's current
on one node at its centre, which every M4 supply stripe shares, so the
current reaches the centre along the stripes from the straps that cross
the bank.

Cause
-----

The bank's 18 VDD stripes are 0.096 um wide (5.07 ohm/um at 0.487 ohm a
square), and the one VDD strap that crosses lane 0 bank 0 lies 2.82 um from
its centre. Each path from that strap to the centre is 14.3 ohm of stripe
and 5.9 ohm of via (two V4 cuts of 11.8 ohm), so even with an ideal strap
the 18 paths give 1.12 ohm, or 11 mV at 10 mA. The 0.12 um strap (3.86
ohm/um) was fed only every 17.28 um, and the north banks end 13 um past the
last feed. In the solved grid the stripe next to the feed carried 1.9 mA,
which put 38 mV across its stripe and via and 6 mV on the strap, 44 mV in
all.

Our target of 0.4% is 2.8 mV, or 0.28 ohm from a feed point to a bank's
centre. One strap's vias alone give 0.33 ohm, so every bank needs several
fed straps of each net within about 1 um of its centre.

Options
-------

We modelled one bank as its stripes, vias and straps, with the feeds of
each net as sources. For the present grid the model gives 6.25% against
the 6.29% of sign-off. Drops are for the worst bank.

.. list-table::
   :header-rows: 1

   * - M5 straps (VDD to VSS step, width)
     - Feeds of one net along a strap
     - VDD (%)
     - VSS (%)
   * - 4.32 um, 0.12 um (run 012)
     - 17.28 um
     - 6.25
     - 6.46
   * - 4.32 um, 0.5 um
     - 17.28 um
     - 2.68
     - 2.71
   * - 4.32 um, 2.0 um
     - 17.28 um
     - 1.59
     - 1.57
   * - 4.32 um, 2.0 um
     - 8.64 um
     - 1.24
     - 1.26
   * - 2.16 um, 0.8 um
     - 8.64 um
     - 0.45
     - 0.61
   * - 1.44 um, 0.6 um
     - 8.64 um
     - 0.46
     - 0.49
   * - 1.08 um, 0.5 um
     - 8.64 um
     - 0.31
     - 0.41
   * - 4.32 um, 0.5 um, and four 0.8 um straps at 1.08 um around each bank's centre
     - 8.64 um
     - 0.29
     - 0.29

Wider straps stop helping once the stripes dominate. M4 straps cannot help
either, because the banks block M4 across their whole width and M4 is the
tile's busiest layer (40%). A macro grid of extra straps over the banks
works only if those straps are fed, so they must be supply pins with their
own power columns, and since the banks are not symmetric about the tile's
centre the columns of R0 and MY copies would differ.

Fix
---

We chose the uniform grid: M5 straps of 0.504 um (an allowed width)
alternating every 1.08 um, 128 in all, and a power column over each. The
engine's M8 straps now repeat every 8.64 um for each net, VDD at 2.128 um
and VSS 4.224 um above it in every tile row, so both lie on reserved M6
tracks and clear of the tile edges. The sign-off sources follow the new
landing points (640 a net). A stack from every rail to every strap as wide
as the strap took 46% of M3's capacity and left 43 global route edges over,
so the rail stacks now have two cuts a layer.

The tile was rebuilt from the floorplan with these settings and routed,
and the power and IR checks of sign-off were run on it alone, with the
new sources::

  Total power      : 5.49e-02 W
  VDD Worstcase IR drop: 2.10e-03 V, Percentage drop  : 0.30 %
  VSS Worstcase IR drop: 2.45e-03 V, Percentage drop  : 0.35 %

.. list-table::
   :header-rows: 1

   * - Static drop
     - Run 012
     - This run
   * - VDD, worst
     - 6.29% (lane 0 bank 0)
     - 0.30% (a clock buffer)
   * - VSS, worst
     - 6.14% (lane 2 bank 1)
     - 0.35% (lane 0 bank 1)
   * - VDD, banks
     - 3.3 to 6.3%
     - 0.22 to 0.29%
   * - VSS, banks
     - 3.0 to 6.1%
     - 0.34 to 0.35%
   * - VDD, standard cells
     - 1.41%
     - 0.30%
   * - VSS, standard cells
     - 1.80%
     - 0.20%
   * - Codebook macro, VDD and VSS
     - 0.93%, 0.92%
     - 0.06%, 0.06%

Routing and timing
------------------

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 012
     - This run
   * - M3 capacity (tracks)
     - 354,082
     - 318,460
   * - M4 capacity (tracks)
     - 265,040
     - 235,830
   * - M5 capacity and use
     - 298,500, 15.9%
     - 117,600, 11.7%
   * - Edges over capacity at the end
     - 4 (by 4 tracks)
     - 3 (by 3 tracks)

Every edge left over still has free tracks, and detailed routing ends with
no violation, as in run 012. Setup slack after placement is +0.081 ns with
no failing endpoint, against +0.082 ns before, and the placer's final
overflow is unchanged at 0.099. The floorplan checks pass at both levels, including the engine's M7 columns
and its pads on reserved M6 tracks, and the engine's M8 stacks land on
exactly the sign-off sources of both the R0 and the MY copies.

On the routed tile, the grid, routing, DRC, electrical and slack checks of
sign-off were run as well. Grid, routing, DRC (on the 36 sampled windows
of 126) and electrical pass. Setup slack
is +0.070 ns at SS (+0.074 ns in run 012), but hold in shift mode misses
at FF::

  fail hold/shift/FF: -0.001213 ns (at least 0), scan_in[7] to u_ring_node.u_status_crossing.acknowledge$_SDFF_PP0_/SI; 5 of 19382 endpoints miss, by 0.002612 ns in all

Run 012 met it by 5 ps. Our layout was rebuilt with the present flow,
whose hold constraints have changed since run 012 as well, so the miss
cannot be put on the grid alone. It is left to the back end's hold repair.

The NoC keeps about 13 of every 17 M7 tracks between columns, about 1,650
of the 2,160 across a tile, where it kept 64 of 67 before. The integration
notes give the new columns.

Open
----

- Both levels must be rebuilt from the floorplan on, and both signed off
  again. Of the tile's checks only power, IR, grid, routing, DRC,
  electrical and slack have seen this grid.
- Hold in shift mode at FF misses by 1.2 ps at 5 endpoints from
  ``scan_in[7]``.
- The engine's own IR drop on the denser M8 has not been run.
- A grid of fed straps over the banks alone would return most of the M7
  tracks to the NoC, at the cost of columns that differ between R0 and MY
  copies.
