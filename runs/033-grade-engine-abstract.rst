033 Speed grade: the engine's abstract held to ECO 1's
======================================================

The engine of run 032 met timing, but the comparison of its hand-off views
with ECO 1's (``make LANES=4 GRADE=1ghz compare-engine-views``) failed with
576 differences::

  Signal pin shapes and layers   215 on M3, 138 on M5 against 210 on M3, 143 on M5 (350 of 353 differ)
  Pin order along the edge       differs from the first place
  Supply pin shapes and layers   94 on M8, 90 on M9 against 188 on M8, 90 on M9
  Obstructions on M3, M5         59 and 42 shapes against 84 and 54 (the windows of the pins)

Footprint, M7 power columns, bump sites, feed points and the Liberty pins
and arcs were equal. Two causes:

- The engine's pin hook only confines the ports to the spine's stretch of
  the south edge, and the pin placer orders them by the netlist. The grade's
  netlist is new, so the placer put them anew; even ``clk`` moved from M3
  to M5. The grade's engine now gives every signal pin, before the pin
  placer runs, the layer and shape that the derivative's routed engine has
  (``flow/reference_pins.py`` writes the hook from that DEF, and the
  placer then finds no pin left to place). A first try with ``place_pin``
  made the 37 nm M3 pins 38 nm tall, since that command centres a shape on
  its location, so the hook writes each shape as a box.
- The abstract gives every M8 and M9 strap as a supply pin, so the denser M8
  mesh of run 028 showed in it. The mesh was set back to the derivative's.
  No other change is left inside the abstract, so the grade keeps the
  derivative's grid and its IR drop is judged by the whole sign-off run.

The engine was laid out again from its floorplan with both changes, and the
comparison then passed::

  compare_views: pass, every pin, obstruction, power column and bump site as in the reference

and its planted fault (``op_index[0]`` moved by one track in a copy of the
abstract) failed as it should.

Result
------

The two-mode ECO (run 032) inserted 1,356 hold buffers::

  before func_slow: setup 82.3 hold 23.5    after func_slow: setup 16.6 hold 48.8
  before shift_fast: setup 5595.3 hold -19.9  after shift_fast: setup 5595.2 hold 20.0

The sign-off command's ``slack`` check alone passed with setup +0.013412 ns
and hold +0.018505 ns, and flat timing (input digest ``8b5d18dc1754``) read
+0.036 ns of setup, inside a tile, and +0.013 ns of hold. ``res_ready``
keeps +0.016 ns in the flow's own view.

Before and after (engine, routed after its hold ECO)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 033
   * - Abstract against ECO 1's
     - 576 differences
     - equal
   * - Setup at SS, hold at FF (ns, sign-off ``slack``)
     - +0.006, +0.011
     - +0.013, +0.019
   * - Flat setup at SS, hold at FF (ns)
     - +0.036, +0.013
     - +0.036, +0.013
   * - Threshold mix
     - RVT 23,127, LVT 1,128, SLVT 929 (3.7%)
     - RVT 21,528, LVT 1,120, SLVT 969 (4.1%)
   * - Cells, taps and fill left out
     - 25,184
     - 23,617
   * - DRC after the ECO's routing
     - 0
     - 0
