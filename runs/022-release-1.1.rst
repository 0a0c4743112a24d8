022 Release 1.1: both configurations from one make signoff
==========================================================

Release 1.1 adds the 4-lane derivative beside release 1.0, the integration
trial of both engines' abstracts, and the abstract's design-rule widths. We
cloned commit ``a534168`` afresh, with an empty ``build/``, and ran ``make
NUM_CORES=8 signoff`` once from start to end, from 03:57 to 05:29 UTC on
2026-12-22 (92 minutes). It rebuilt all four levels to GDS with their ECOs,
ran the sign-off command whole on each, the project's own checks, flat
timing and the bus plan comparison of each engine, the hand-off views and
the integration trial of both configurations, and ended with exit 0.
``signoff run --release`` then ran on each of the four levels in the same
clone. CI ran at the same time in another fresh clone of the same commit
(13 of 13 steps in 13.0 minutes, with an empty ``HOME``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0 (minutes)
     - Derivative (minutes)
   * - Both levels to GDS with their ECOs and the tile's views
     - 4.5
     - 3.3
   * - Flat timing and the bus plan comparison
     - 0.9
     - 0.9
   * - Sign-off of the tile
     - 10.7
     - 12.8
   * - Sign-off of the engine
     - 23.6
     - 27.9
   * - Own checks (simulation at the lane count, scan shift, physical)
     - 2.1
     - 2.5
   * - Hand-off views and port timing
     - 0.7
     - 0.7
   * - Integration trial and its fault
     - 0.4
     - 0.5

Verdicts
--------

.. code-block:: text

  SIGNOFF PASS mve_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mve_engine: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS mve_tile_l4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mve_engine_l4: 31 passed; not applicable: frozen, antenna, rebuilt
  bus plan check: PASS (5 tables, input digest e3a236f754e2)
  bus plan check: PASS (5 tables, input digest 133798cf3d90)
  integration_trial: pass                 (both configurations)
  integration_trial: failed as it should, on the open power column

Every run passed ``record``, so every main figure lies within 2% of the
runs that set it (run 017 for release 1.0, run 019 for the derivative).

``signoff run --release`` on the same layouts, one level at a time from
05:31 to 06:34 UTC (11, 21, 12 and 19 minutes), gave::

  SIGNOFF PASS mve_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mve_engine: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS mve_tile_l4: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mve_engine_l4: 31 passed; not applicable: frozen, antenna, rebuilt

Excerpts of the four release runs are in ``runs/022-*-signoff.txt``.

Layouts
-------

Release 1.0's netlists after synthesis, placed DEF, and DEF, netlist and
SPEF after the ECO of both levels have the checksums of its release record
(run 020 lists them). The derivative's same files equal those of run 019
(tile DEF after the ECO ``0b64ab1b8f07``, SPEF ``d620f8853989``; engine DEF
``408fe6f4cdec``, netlist ``4148330ef19d``, SPEF ``253bbf219ffe``), and both
bus plan checks read the input digests of their notes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mve_tile``
     - ``mve_engine``
     - ``mve_tile_l4``
     - ``mve_engine_l4``
   * - Setup at SS (ns)
     - +0.071
     - +0.047
     - +0.053
     - +0.040
   * - Hold (ns)
     - +0.013
     - +0.019
     - +0.012
     - +0.019
   * - IR drop, VDD and VSS
     - 0.31%, 0.35%
     - 1.83%, 1.72%
     - 0.30%, 0.35%
     - 2.04%, 2.05%
   * - Mutants, main and control
     - 26 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 17 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines
     - 99.3%
     - 99.6%
     - 99.3%
     - 99.6%
   * - DRC windows of the sample
     - 36 of 126
     - 244 of 1,216
     - 36 of 150
     - 271 of 1,353
   * - Cells in all levels
     - 28,066
     - 234,407
     - 31,987
     - 266,423

Flat timing gives +0.063 ns setup and +0.013 ns hold for release 1.0 and
+0.043 and +0.012 ns for the derivative, as in runs 017 and 018. Each
figure equals that of the earlier run of its level.

Not run or open
---------------

The derivative's whole runs repeat run 019, since its layouts are equal.
No level has a ``signoff/pending`` row. DRC covers the sampled windows only
(``runs/drc_windows``). Every slack rests on the SRAMs' typical-only views.
