010 Tile clock tree, routing and first sign-off
===============================================

The tile went from placement to GDS for the first time, with trees on
``clk`` and ``ring_clk`` estimated on M5, a skew bound of 25 ps, port
budgets read again once the tree stands, and hold repaired at the fast
corner with a margin of 12 ps.

Memory clock pins
-----------------

The memories' clock pins leave the clock net while the tree is built. Hung
on the leaf of their nearest register, they loaded it far beyond the
registers it was built for (a memory clock pin is 25 fF, about fifty
register pins), and one leaf served several banks::

  clkbuf_leaf_53_clk/Y (BUFx12_ASAP7_75t_R)   fanout 10  172 fF  slew 222 ps
  g_lane[0].u_lane.u_bank1.u_macro/rclk       slew 591 ps  +234 ps

The banks were clocked about 300 ps after their registers at SS, and hold
repair put about five buffers on each bank input. Each memory now gets a
clock buffer of its own, fed two levels above its nearest register's leaf.

.. list-table::
   :header-rows: 1

   * - Memory clock
     - Hold margin (ps)
     - Hold buffers
     - Setup WNS after the tree (ns)
   * - register leaf
     - 20
     - 4,867
     - +0.014
   * - register leaf
     - 12
     - 4,309
     - +0.010
   * - own buffer, two levels up
     - 12
     - 1,314
     - +0.032

Global route
------------

At a placement density of 0.62 the global router ended with 69 edges over
capacity (43 after its repairs), vertical on M3 and M5. They sat in front
of the banks' pin edges, where about 200 pins over 28 um turn onto M3 and
M5, and between the lanes' banks around the multiply-accumulate units.
Partial blockages of 40% beyond the keep-out in front of each bank's pin
edge now steer global placement and are removed after it, and the density
is 0.58. A blockage in front of the codebook pushed its logic against the
tile's own pin edge (83 edges), so the codebook has none.

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow (edges)
     - After repair (edges)
     - Die above 100%
   * - density 0.62
     - 69
     - 43
     - 11.7%
   * - 0.58, banks and codebook
     - 83
     - 54
     - 8.1%
   * - 0.58, banks only
     - 24
     - 17
     - 8.6%

Detailed routing ended with no violation after 8 rounds, and the flow's
antenna check found none. ASAP7 has no antenna rules, so that check judges
nothing.

First sign-off
--------------

The whole sign-off ran once on this layout::

  FAIL  electrical   fail port_buffers: scan_out[7]
  FAIL  slack        fail hold/shift/SS: -0.16804 ns, u_ring_node.u_status_crossing.acknowledge to u_acknowledge_sync.sync_stage1
                     fail output_hold/shift/SS: -0.097588 ns, u_ring_node.idle_seen to scan_out[7]; 10 of 84 endpoints miss
  FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
  FAIL  ir           fail drop/VDD: 6.2896 % (at most 0.5), 44 mV at g_lane[0].u_lane.u_bank0.u_macro
  ERROR record       runs/signoff.csv has no row for mve_tile

In shift mode the scan clock drives both clock ports, and the ``ring_clk``
tree (94 ps) was 250 ps shorter than the ``clk`` tree (345 ps), so the
status crossing and the ring outputs missed hold. Run 011 delays
``ring_clk`` to the latency of ``clk``. The stitch had tied ``scan_out[7]``
straight to the last register of chain 7, whose output also feeds logic.
Placement, grid, macros, equivalence, the bench, crossings, coverage, LVS,
routing, DRC and power passed. The mutant score belongs to the bench, and
the IR drop is taken up in run 012.
