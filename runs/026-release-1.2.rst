026 Release 1.2: all six levels from a fresh clone
===================================================

A fresh clone of commit ``a677213`` with an empty build folder ran ``make
NUM_CORES=8 RELEASE=1 signoff`` once, from 18:43:44 to 20:41:16 UTC (118
minutes). ``RELEASE=1`` makes every level's run of the sign-off command a
``signoff run --release``, so the release bars were judged in the same runs
and no second pass was made. The run rebuilt release 1.0 and the derivative
to GDS with their hold ECOs, applied ECO 1 to the derivative's routed tile,
ran the sign-off command whole on each of the six levels, the project's own
checks, flat timing and the bus plan of each engine, the hand-off views, the
integration trials, and the comparison of the ECO tile's views with the
derivative's. CI ran beside it on commit ``ea668f2``, which adds only a fix
of the case check to ``a677213``, and passed 15 of 15 steps in 17.1 minutes.
Excerpts of the six reports are in ``runs/026-*-signoff.txt``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layouts and flat timing
     - Tile sign-off
     - Engine sign-off
     - Own checks, views, trials
   * - release 1.0
     - 18:43 to 18:48
     - 18:48 to 19:00, SIGNOFF PASS
     - 19:00 to 19:22, SIGNOFF PASS
     - 19:22 to 19:26, all pass
   * - derivative
     - 19:26 to 19:30
     - 19:30 to 19:41, SIGNOFF PASS
     - 19:41 to 19:59, SIGNOFF PASS
     - 19:59 to 20:02, all pass
   * - ECO 1
     - 20:02 to 20:04
     - 20:04 to 20:17, SIGNOFF PASS
     - 20:17 to 20:37, SIGNOFF FAIL, ``frozen`` alone
     - 20:37 to 20:41, all pass

``make`` ended with exit 2, and the ECO engine's run is its only failed
step::

  ERROR frozen       0 of 1 items passed
        error run: frozen.start is the final layout itself
  SIGNOFF FAIL mve_engine_l4_eco1 (not signed off): 30 passed; failed: frozen; not applicable: lock, antenna, rebuilt

This is the ``tool:`` row of ``signoff/pending`` (run 025). Under
``--release`` nothing may be open, so the row fails the run. The check that
stands in passed on the same layouts::

  engine unchanged: 6_final.def equals the derivative's (408fe6f4cdec)
  engine unchanged: 6_final.v equals the derivative's (4148330ef19d)
  engine unchanged: 6_final.spef equals the derivative's (253bbf219ffe)
  engine unchanged: PASS

``lock`` is not applicable in a clone outside the project's working folder,
as in run 022. The working checkout's ``signoff lock`` passed.

Checksums
---------

Release 1.0's and the derivative's layouts came out with the checksums of
their release records (runs 017, 020 and 022): tile DEF ``550c41dd6da8``
and SPEF ``701d26c8fd11``, engine DEF ``5025435faa1b``, netlist
``b8f4b581f7fe`` and SPEF ``876c79939266`` for release 1.0, and tile DEF
``0b64ab1b8f07`` and SPEF ``d620f8853989``, engine DEF ``408fe6f4cdec``,
netlist ``4148330ef19d`` and SPEF ``253bbf219ffe`` for the derivative.
The ECO tile came out as in runs 024 and 025 (DEF ``d6df5c01a19b``, SPEF
``93d956461b42``, netlist ``b37b1626e6bc``), and each engine's flat run had
the input digest of its bus plan note (``e3a236f754e2``, ``133798cf3d90``,
``1ef8f3fabdea``). Both engines' ``levels`` checks passed, so the released
tiles sign off whole again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Derivative
     - ECO 1
   * - Tile setup at SS, hold at FF (ns)
     - +0.071, +0.013
     - +0.053, +0.012
     - +0.019, +0.011
   * - Engine setup at SS, hold at FF (ns)
     - +0.047, +0.019
     - +0.040, +0.019
     - +0.040, +0.019
   * - Flat setup at SS, hold at FF (ns)
     - +0.063, +0.013
     - +0.043, +0.012
     - +0.012, +0.013
   * - IR drop, tile and engine (worst rail)
     - 0.35%, 1.83%
     - 0.35%, 2.05%
     - 0.35%, 2.05%
   * - Cells, ``synth_cells`` of the tile and ``all_levels_cells``
     - 28,076, 234,407
     - 31,997, 266,423
     - 32,227, 268,263
   * - Tile mutants (control draw)
     - 26 of 30 (19 of 20)
     - 26 of 30 (17 of 20)
     - 26 of 30 (17 of 20)
   * - Power on the workload, tile and engine (TT)
     - 54.9, 446.1 mW
     - 71.4, 579.3 mW
     - 71.4, 579.4 mW
   * - ECO goals: cells added, moved, removed, nets rerouted
     -
     -
     - 127, 0, 0, 222
   * - Integration trial, M7 tracks used across each tile
     - 1,583 to 1,584 of 2,160
     - 1,682 to 1,683 of 2,295
     - 1,682 to 1,683 of 2,295

Every figure of release 1.0 and the derivative equals that of run 022. The
ECO tile's views keep every pin and obstruction of the derivative's, and
its abstract, its SDC and the engine's abstract, netlist, SPEF and SDC files
equal the derivative's byte for byte (``compare-handoff``). Every slack
rests on the SRAMs' typical-only views and is an estimate. DRC ran on the
command's own samples. No draws were chosen for the ECO tile's windows.
