036 Release 1.3: all eight levels from a fresh clone
====================================================

A fresh clone of commit ``fee1afd`` with an empty build folder, and with a
copy of the specification's lock beside it, ran ``make NUM_CORES=8
RELEASE=1 signoff`` once, from 02:53:13 to 05:28:38 UTC (155 minutes). The
commit adds the speed grade of 1.0 GHz to release 1.2.1. Every level's run
of the sign-off command was a ``signoff run --release`` and judged
``lock``. ``make`` ended with exit 0. Excerpts of the eight reports are in
``runs/036-*-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (UTC)
     - Verdict
   * - ``mve_tile``
     - 02:57 to 03:07
     - SIGNOFF PASS, 30 passed
   * - ``mve_engine``
     - 03:07 to 03:24
     - SIGNOFF PASS, 31 passed
   * - ``mve_tile_l4``
     - 03:30 to 03:41
     - SIGNOFF PASS, 30 passed
   * - ``mve_engine_l4``
     - 03:41 to 04:02
     - SIGNOFF PASS, 31 passed
   * - ``mve_tile_l4_eco1``
     - 04:08 to 04:22
     - SIGNOFF PASS, 31 passed
   * - ``mve_engine_l4_eco1``
     - 04:22 to 04:44
     - SIGNOFF PASS, 32 passed
   * - ``mve_tile_l4_1ghz``
     - 04:52 to 05:03
     - SIGNOFF PASS, 30 passed
   * - ``mve_engine_l4_1ghz``
     - 05:04 to 05:25
     - SIGNOFF PASS, 31 passed

The grade's own steps ran after the released levels', as the last part of
``make signoff``::

  05:27:02 simulation checks at 4 lanes in the 1ghz grade: PASS
  05:27:24 PASS summed static IR drop within 3.0%: 2.660%
  05:27:27 physical checks: PASS
  05:28:24 integration_trial: pass
  05:28:36 compare_views: pass, every pin, obstruction, power column and bump site as in the reference
  05:28:36 compare_views: failed as it should, on the moved pin
  05:28:37 release checksums: PASS (18 files)
  05:28:38 release checksums: failed as it should, on a changed checksum

Every own check of the earlier configurations passed as in run 034, with
the bus plan digests of each engine's note (``e3a236f754e2``,
``133798cf3d90``, ``1ef8f3fabdea``, ``8b5d18dc1754``). The six released
levels came out at their release checksums, so the grade's make rules
changed none of them (review row S4). The grade's DEFs have the checksums
of the working build that runs 033 and 035 judged (tile ``61114940e64b``,
engine ``169f01b500c3``), and every figure of the grade equals run 035's:
setup +0.047 and +0.013 ns at SS, hold +0.0067 and +0.019 ns, power 79.06
and 641.72 mW on the workload.

CI on the same commit, in a fresh clone with an empty ``HOME``, passed 18
of 18 steps in 11.7 minutes.
