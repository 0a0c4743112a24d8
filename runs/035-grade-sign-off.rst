035 Speed grade: sign-off of both levels
========================================

Both grade levels were run whole with ``--record`` on the layouts of run
033, the tile first, since the engine's ``levels`` check reads the tile's
run, on the working tree of commit ``539ff95`` with the specification's
lock beside it. Excerpts are in ``runs/035-*-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Time (UTC)
     - Verdict
   * - ``mve_tile_l4_1ghz``
     - 02:12 to 02:24
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   * - ``mve_engine_l4_1ghz``
     - 02:24 to 02:52
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, record

Both ran at the grade's 1.000 ns: the bench's ``period_ns`` is 1.0, and the
workload kept a beat rate of 100% (4,393 cycles). ``record`` is not
applicable because these were the first figures of the grade's levels in
``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Engine
   * - Setup at SS, hold at FF (ns)
     - +0.047, +0.0067
     - +0.013, +0.019
   * - Flat setup at SS, hold at FF (ns, run 033)
     - +0.036, +0.013
     -
   * - IR drop, worst rail, against the level's share
     - 0.389% (VSS) of 0.5%
     - 2.271% (VSS) of 2.5%, 15.9 mV in ``u_tile_w1``
   * - IR drop summed (``make LANES=4 GRADE=1ghz checks-physical``)
     - 2.660% of 3%
     -
   * - Power on the workload
     - 79.06 mW
     - 641.72 mW with the tiles
   * - SLVT share (``check-slvt``)
     - 0%
     - 4.1%
   * - Cells (``synth_cells``, ``all_levels_cells``)
     - 32,189
     - 10,521, and 267,951 in all
   * - Mutants of the tile
     - 26 of 30 (control 17 of 20)
     -
   * - Coverage of the tile, lines and branches
     - 99.34%, 99.61%
     -
   * - DRC
     - no violation in the command's sample
     - no violation in the command's sample

The engine's IR drop came out at the estimate of run 028 (2.27%), 91% of
its share, without a change of its grid (run 033), and the sum is 2.66%
against 3%. The grade's own checks passed on the same layouts: scan shift
through every chain at both levels, the simulation checks at 1.000 ns
(operand latency 5 cycles at every tile, accumulate loop 4 cycles,
four-state reset, internal checks), the physical and floorplan checks, the
bus plan check, and the comparison of the engine's views with ECO 1's.

The hold of the tile alone is 6.7 ps in shift mode at FF, against 11.5 ps in
ECO 1's tile; flat timing reads 13 ps across both levels. DRC ran only on
the command's sample of windows.
