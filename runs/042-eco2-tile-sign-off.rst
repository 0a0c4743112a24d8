042 ECO 2: sign-off of the tile
===============================

Whole ``signoff run signoff/mve_tile_l4_eco2.toml --record`` on the ECO 2
tile of run 041, with the design description's bench list of ECO 2
(``ring_overflows`` in place of ``ring``, and ``special`` reading the patched
cases).

The first run (commit ``26947b3``) failed only ``frozen``::

    FAIL  frozen  6 of 7 items passed
          fail layer/M1: 78 changes: _06588_ (VIA12 new at 136.701 61.137), ...

The table kept M1 besides the base layers, on the reasoning that M1 holds
only the cells' pins and rails. Every rewired pin takes a new VIA12 cut on
its M1 pin, and the check counts that cut on M1, so no routing layer can be
kept whole in a metal-only change that rewires cell pins. The table now keeps
base layers, ports, pins, pin order, outline and clock tree, and the record
lists the layers that changed (M2 to M6, VIA12 to VIA56, run 041). ``--only
frozen`` passed 6 of 6, and the whole run was made again at commit
``1339bc9``::

    PASS  frozen       6 of 6 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS mve_tile_l4_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals (no cell added, removed, moved or resized, at most 107 nets
rerouted) were set before the stage's first routing and not changed after
it. The excerpt is in ``042-mve_tile_l4_eco2-signoff.txt``.

.. list-table:: Against the spare tile (run 040)
   :header-rows: 1

   * - Figure
     - Spare tile
     - ECO 2 tile
   * - Setup WNS at SS (ns)
     - +0.066
     - +0.066
   * - Hold, worst of both modes (ns)
     - +0.012
     - +0.012
   * - Power on the workload (mW)
     - 71.66
     - 71.66
   * - Wire length (um)
     - 216,005
     - 216,220
   * - Synthesized cells of the reference
     - 32,109
     - 31,244
   * - Router violations, DRC
     - 0, 0
     - 0, 0
