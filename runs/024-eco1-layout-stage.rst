024 ECO 1 on the routed derivative tile
=======================================

ECO 1 was applied to the derivative tile's routed database after its hold
ECO (``make LANES=4 ECO=1 tile-eco``), from the patched RTL of commit
``0dc2733`` and the layout stage of commit ``1ec8b93``. The goals of the
ECO were set in the specification (section ECO 1) from the cone copy's
report alone, before the stage's layout result was read (commit
``ccd8763``).

Cone copy and stage
-------------------

The patched tile synthesizes to 32,236 cells against the derivative's
32,006 (synthesis's own count, with the 9 macros). The cone copy compares
the routed tile's netlist with it by simulation on 256 random words of 64
bits and proves every net it reuses, 25 exhaustively and 34 with an SMT
solver. One match that simulation found was refuted by the proof and not
used::

  new registers    16
  changed points   33
  cells added      89
  nets reused      58
  start cells dead 0

The 33 changed points are the 32 counter bits and ``high_byte[0]``. The
RTL patch keeps each one's pre-ECO next value as a net, so the routed
sum and read logic stays in use and no start cell loses its loads.

The stage placed the 89 cells with every start cell locked, stitched the 6
new ``clk`` flops into chain 1 (981 to 987 flops) and the 10 ``ring_clk``
flops into chain 7 (63 to 73), routed incrementally and repaired both
modes. Its own report, in picoseconds::

  start func             slow setup 47.3 hold 25.6, fast setup 235.0 hold 12.0
  routed func            slow setup -5.6 hold -2.5, fast setup 235.0 hold -9.7
  repaired func          slow setup 11.9 hold 25.7, fast setup 235.0 hold 12.9
  routed shift           slow setup 4746.3 hold -75.4, fast setup 5908.1 hold -93.1
  repaired shift         slow setup 4745.6 hold 23.1, fast setup 5907.9 hold 3.4
  cells added in all     127
  route violations       0
  final violations       0

The repair added 38 cells (3 for functional hold, 35 for shift-mode hold)
and resized one new cell. The stage takes under a minute, and the final
report and GDS about half a minute more.

First sign-off of the ECO tile
------------------------------

A whole run of ``signoff/mve_tile_l4_eco1.toml`` on these layouts, before
the testbench patch existed, ended SIGNOFF FAIL. Every layout check passed,
and every failure came from the released testbench, which expects TILE_ID
without its revision, and from the missing record row::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 150 windows; --seed draws others
  PASS  goals        5 of 5 items passed
  FAIL  bench        15 of 16 items passed
        fail run/test=ring: BENCH FAIL ring: 16 errors, after: ERROR 403.800 ns: TILE_ID of node 0 read 0140
  ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivative (run 022)
     - ECO 1
   * - Cells added
     - at most 187
     -
     - 127
   * - Cells moved, removed, resized
     - 0, 0
     -
     - 0, 0, 0
   * - Nets rerouted
     - at most 510
     -
     - 222
   * - Setup at SS (``func``)
     -
     - +0.053 ns
     - +0.019 ns, ``saturation_pulse[0]`` to ``saturation_count[2]``
   * - Hold at FF (worst of both modes)
     -
     - +0.012 ns
     - +0.011 ns
   * - Synthesized cells (sign-off's count, without macros)
     -
     - 31,997
     - 32,227
   * - Power on the workload (TT)
     -
     - 71.38 mW
     - 71.39 mW

The setup loss sits on the saturation counter, where the clear now follows
the saturating sum. The tile keeps 19 ps at SS, and flat timing of the ECO
engine reads 12 ps on the same path in ``u_tile_w1`` (bus plan note of ECO
1). The DRC deck ran on the sign-off command's own sample of 36 windows. No
draws were chosen to reach the windows with new cells.
