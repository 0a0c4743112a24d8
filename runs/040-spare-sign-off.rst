040 Spare base: sign-off of both levels
=======================================

Whole ``signoff run`` of ``mve_tile_l4_spare`` and then of
``mve_engine_l4_spare`` with ``--record``, each alone. The tile's run was
made on the layouts of run 038 (working tree of commit ``4cf0345``), the
engine's on those of run 039 at commit ``a50aa42``. Between the two, the
only file of the tile's checks that changed is the scan-link fault's
script, which now passes dont-touch spare flops by; the tile's fault picks
the same flop as before. Excerpts are in ``040-mve_tile_l4_spare-signoff.txt``
and ``040-mve_engine_l4_spare-signoff.txt``::

    SIGNOFF PASS mve_tile_l4_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS mve_engine_l4_spare: 30 passed; not applicable: frozen, antenna, rebuilt, record

An earlier whole run of the engine on the same layout (commit ``4cf0345``
with run 039's ECO) failed only ``faults``: the scan-link fault's build
tried to rewire a spare flop, which the database refuses for a dont-touch
cell (ODB-0370), and the sign-off command counts a failed build as no catch.
The fault now skips dont-touch flops, and ``--only faults`` then passed 11 of
11 before the whole run above.

.. list-table:: Sign-off figures against ECO 1's (run 036)
   :header-rows: 1

   * - Figure
     - ECO 1 tile
     - Spare tile
     - ECO 1 engine
     - Spare engine
   * - Setup WNS at SS (ns)
     - +0.019
     - +0.066
     - +0.040
     - +0.039
   * - TNS (ns)
     - 0
     - 0
     - 0
     - 0
   * - Hold, worst of both modes (ns)
     - +0.011
     - +0.012
     - +0.019
     - +0.013
   * - Static IR drop
     - 0.35%
     - 0.350%
     - 2.05% (2.40% summed)
     - 2.058% (2.408% summed)
   * - Power on the workload (mW)
     - 71.39
     - 71.66
     - 579.42
     - 581.59
   * - Placed cells, taps and fill left out
     - as ECO 1's stage left them
     - 37,911
     - as the derivative's
     - 25,469
   * - Spare cells (clusters, flops)
     - 0
     - 629 (37, 74)
     - 0
     - 323 (19, 38)
   * - Utilization
     - as the derivative's
     - 57.1% placed (52.6% at the floorplan check)
     - as the derivative's
     - 86.6%
   * - Router violations, DRC
     - 0, 0
     - 0, 0 (36 of 150 windows)
     - 0, 0
     - 0, 0 (271 of 1,353 windows)
   * - Mutants caught
     - 26 of 30
     - 26 of 30
     - not listed here
     - 28 of 30

The project's own checks of the spare base all passed on these layouts:
simulation checks on its copy (operand latency 5 cycles, accumulate loop,
four-state reset, internal checks), scan shift through every chain of both
levels with the spare flops in them, the physical checks (summed IR 2.408%
against 3%, SLVT 0, tracks, channels, layers, utilization), the spare check
on both final databases with its four faults, flat timing (+0.059 ns setup,
+0.012 ns hold, input digest ``2105f5550670``), the bus plan check, and the
comparison of the engine's views with ECO 1's (every pin, pin order,
obstruction, M7 power column and bump site equal) with its fault.
``make release-checksums`` passed with all 24 files of the eight released
levels. The spare levels' netlists, DEF and SPEF are recorded in
``runs/spare_checksums.sha256`` for ECO 2's start.

The tile's whole run was made again with ``--record`` at commit
``aec878f``, after the fault script's change, and gave SIGNOFF PASS with the
same figures (``runs/signoff.csv`` unchanged); its excerpt is that run's.
Between ``a50aa42`` (the engine's run) and ``aec878f`` only ECO 2's files,
records and documents changed, none of which the spare levels' runs read.

Not run: ``make signoff`` from a fresh clone, so the rebuild against the
recorded checksums has not been seen yet. DRC ran on the sampled windows
only.
