034 Release 1.2.1: all six levels from a fresh clone, ECO 1's engine signed off
===============================================================================

A fresh clone of commit ``b63fa12`` with an empty build folder, and with a
copy of the specification's lock beside it, ran ``make NUM_CORES=8
RELEASE=1 signoff`` once, from 00:17:28 to 02:12:23 UTC (115 minutes). The
commit adds to release 1.2 the ECO engine's ``[frozen]`` table from the
derivative engine's netlist (run 027) and the speed grade's locked limits.
Every level's run of the sign-off command was a ``signoff run --release``,
and each judged ``lock`` too, which release 1.2's clone could not (its lock
was not beside it). ``make`` ended with exit 0. Excerpts of the six reports
are in ``runs/034-*-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Verdict
   * - ``mve_tile``
     - 00:21 to 00:32
     - SIGNOFF PASS, 30 passed
   * - ``mve_engine``
     - 00:32 to 00:52
     - SIGNOFF PASS, 31 passed
   * - ``mve_tile_l4``
     - 00:59 to 01:12
     - SIGNOFF PASS, 30 passed
   * - ``mve_engine_l4``
     - 01:12 to 01:34
     - SIGNOFF PASS, 31 passed
   * - ``mve_tile_l4_eco1``
     - 01:39 to 01:51
     - SIGNOFF PASS, 31 passed
   * - ``mve_engine_l4_eco1``
     - 01:51 to 02:09
     - SIGNOFF PASS, 32 passed

The ECO engine's ``frozen`` check before and after::

  run 026  ERROR frozen       0 of 1 items passed
                 error run: frozen.start is the final layout itself
  run 034  PASS  frozen       4 of 4 items passed, 24 s
  run 034  PASS  goals        5 of 5 items passed, 0 s
  run 034  SIGNOFF PASS mve_engine_l4_eco1: 32 passed; not applicable: antenna, rebuilt

Every own check passed in all three configurations: the simulation checks,
scan shift at both levels, the physical checks with the IR sums, flat
timing and the bus plan of each engine (input digests ``e3a236f754e2``,
``133798cf3d90``, ``1ef8f3fabdea``, as in run 026), the hand-off views and
port tables, the integration trials, the ECO tile's view comparison with
its fault, and ``eco1-engine-unchanged`` with its fault.

The 18 netlists, DEFs and SPEFs of the six released levels came out with
the checksums of their release records, which ``runs/release_checksums.sha256``
now holds (``sha256sum --check`` on the clone's build folder: 18 OK). Every
figure equals run 026's: setup at SS +0.071, +0.047, +0.053, +0.040,
+0.019 and +0.040 ns and hold at FF +0.013, +0.019, +0.012, +0.019, +0.011
and +0.019 ns in the order of the table, flat setup +0.063, +0.043 and
+0.012 ns, and IR drop 0.35% and 2.05% at the ECO levels. The ECO engine's
``power_mw`` is 579.42 mW again, with the tiles' power from the tile's run
of the same GDS.

CI on commit ``539ff95`` (the speed grade's make rules and records after
``b63fa12``) passed 18 of 18 steps in 13.5 minutes, in a fresh clone with
an empty ``HOME``.
