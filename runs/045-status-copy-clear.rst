045 Status copy cleared in a core reset: every level laid out again and signed off
===================================================================================

After the crossing mend of run 044 every tile level caught 25 of its 30
mutants against the bar of 26, so no level passed sign-off. The survivor was
number 6 of the tile's draw::

  note: survivor 6 (all): rtl/mve_crossing.sv:59: '~acknowledge' stuck at 1, in the logic of u_ring_node.u_status_crossing.capture

Cause
-----

Since the mend the receiving side of ``mve_crossing`` keeps running through
its own reset, so the held word cannot change in any cycle in which the
synchronized request is high: it loads only while the request is low and the
acknowledge has come back low on the sending side. The acknowledge term of
``capture = request_synced & ~acknowledge`` therefore only kept the copy from
loading the same word again, and lengthened the update pulse. In the tile
node the update did nothing but clear the hidden flag after a core reset,
and under the interface specification's reset widths the request is never
seen high when the core leaves its reset. No legal input could show the
mutant; a core reset shorter than 3 ``ring_clk`` edges does. The ring
master's configuration crossing is different: its flag is cleared by the
receiving side's own reset, so there the update must be the first cycle of
a handshake that follows the end of a core reset.

Fix
---

Commit ``a81d3b1`` changes the crossing at the cause:

- The copy loads the held word in every cycle in which the request is seen.
  The update still marks the first such cycle, for the ring master's
  configuration flag.
- ``CLEAR_ON_SOURCE_RESET`` clears the copy to its reset value while the
  receiving side sees the sending side in reset. The tile node's status
  crossing sets it, and the node's hidden flag, its read mask and its use of
  the update are gone. SAT_COUNT and CB_WAITS still read zero from a core
  reset to the first capture after it, and the first count after the reset
  now shows one ``ring_clk`` cycle sooner, within the interface's bound on
  the copy's age. The ring master keeps its crossings' behaviour.

Tests
-----

- The crossing's unit bench adds a second crossing with the clear, checks at
  every receiving edge that a copy changes only with its update, in a joint
  restart or in a clear, that the cleared copy reads its reset value from a
  source reset as seen to the first capture after it, and that this capture
  is a word loaded after the reset began. It sweeps source resets from the
  minimum width at every phase of the handshake. Each new check was seen to
  fail on a planted fault in a copy of the RTL: a copy that loads in every
  cycle (``copy changed from 129 to 216 with no update``), no clear, and a
  clear on the receiving side's reset (``cleared copy reads 132 while it
  should read the reset value``).
- The reset runs at the engine's ports (core reset, ring reset, core resets
  of minimum width) pass at 3 and 4 lanes. ``crossing-own-reset`` is caught
  by the crossing's bench and both reset runs, as before.
  ``crossing-restart-term`` is still not caught, as in run 044, and stays a
  listed miss.
- Proofs: ``crossing_capture`` proved the old survivor equal to the RTL and
  is removed with it. ``ring_node_idle``, ``lane_clear`` and
  ``crossing_reset_term`` give their expected verdicts on the new RTL;
  ``crossing_reset_term``'s induction now also holds the two status copies
  equal, and its ``observable`` task selects the restart term's inverter,
  since the clear reads the same reset.
- The sign-off command's mutant check of the sources, before any layout:
  26 of 30 at all six tile levels, control 18 (release 1.0), 17
  (derivative, spare base, ECO 2) and 16 (ECO 1, grade) of 20; engines 29
  of 30 (ECO 1's engine 28 of 30). The pending row of the tile's mutants was
  removed.

Layout
------

Every level was laid out again at commit ``a81d3b1`` with ``NUM_CORES=4``,
four configurations side by side: release 1.0, the derivative, the grade
and the spare base from synthesis, and ECO 1 and ECO 2 by their stages on
the new derivative and spare layouts. The layout flow and its settings are
those of run 044 (commit ``14b8239``). Global routing ended with 1 to 13
tracks of overflow before its repairs (first routes: 5,937, 7,925, 10,097
and 11,592 tracks in the tiles of release 1.0, the derivative, the grade and
the spare base, 2,502, 5,031, 4,684 and 6,086 in their engines), and
detailed routing with no violation.

- ECO 1's stage: 16 new and 33 changed end points, 90 cells copied from the
  patched netlist and 63 nets reused; sign-off's ``frozen`` check counts
  116 cells added of at most 187 and 205 nets rerouted of at most 510, with
  no start cell moved, removed or resized.
- ECO 2's metal-only stage: 8 adders mapped onto 37 spares and 2 revision
  bits re-strapped, 91 nets touched against the ceiling of 114, no cell
  changed and no route violation.
- The spare base's checksum list was written again from its new layout
  (``make LANES=4 SPARE=1 spare-checksums-write``), since ECO 2's layout
  target checks the spare base against it first.

Results
-------

Whole runs of ``signoff run ... --record``, one at a time, on the layouts
above (excerpts in ``045-*-signoff.txt``), against the last whole runs of
run 044.

.. list-table:: Whole sign-off runs, run 044 and run 045
   :header-rows: 1

   * - Level
     - Setup at SS (ns), run 044, run 045
     - Hold, both modes (ns), run 044, run 045
     - IR drop (%), run 045
     - Verdict of run 045
   * - ``mve_tile``
     - +0.044, +0.064
     - +0.011, +0.009
     - 0.351
     - PASS
   * - ``mve_engine``
     - +0.054, +0.045
     - +0.019, +0.012
     - 1.831
     - PASS
   * - ``mve_tile_l4``
     - +0.057, +0.088
     - +0.006, +0.006
     - 0.350
     - PASS
   * - ``mve_engine_l4``
     - +0.102, +0.027
     - +0.019, +0.018
     - 2.057
     - PASS
   * - ``mve_tile_l4_eco1``
     - +0.047, +0.026
     - +0.010, +0.007
     - 0.350
     - PASS
   * - ``mve_engine_l4_eco1``
     - +0.102, +0.027
     - +0.019, +0.018
     - 2.057
     - PASS
   * - ``mve_tile_l4_1ghz``
     - +0.036, +0.034
     - +0.008, +0.005
     - 0.389
     - PASS
   * - ``mve_engine_l4_1ghz``
     - +0.007, +0.020
     - +0.018, +0.015
     - 2.273
     - PASS
   * - ``mve_tile_l4_spare``
     - +0.054, +0.056
     - +0.012, +0.012
     - 0.351
     - PASS
   * - ``mve_engine_l4_spare``
     - +0.060, +0.064
     - +0.019, +0.015
     - 2.052
     - PASS
   * - ``mve_tile_l4_eco2``
     - +0.054, +0.056
     - +0.012, +0.012
     - 0.351
     - PASS
   * - ``mve_engine_l4_eco2``
     - +0.060, +0.064
     - +0.019, +0.015
     - 2.052
     - PASS

Setup at SS of the derivative's engine fell from +0.102 to +0.027 ns, on
the same kind of path as before run 044's fix: the input ``res_ready`` into
the collector's ``res_data`` registers, behind its port buffer. The grade's
engine rose from +0.007 to +0.020 ns, with its worst path now at the same
input. The ECO 1 tile's
worst path is the ECO's own, into ``saturation_count`` of the new counters.

Flat timing of every configuration meets setup and hold in both modes with
no failing endpoint, and its planted fault fails at each:

.. list-table:: Flat timing, worst of the clk and scan_clk groups (ns)
   :header-rows: 1

   * - Configuration
     - Input digest
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - Release 1.0
     - ``dd8a6aecefc1``
     - +0.050
     - +0.043
     - +0.012
   * - Derivative
     - ``b4adf6a7033f``
     - +0.074
     - +0.043
     - +0.013
   * - ECO 1
     - ``fe53071f171f``
     - +0.011
     - +0.043
     - +0.013
   * - Grade (1.000 ns)
     - ``d55a711ea43e``
     - +0.026
     - +0.014
     - +0.003
   * - Spare base
     - ``b3fb3103fa57``
     - +0.048
     - +0.041
     - +0.012
   * - ECO 2
     - ``c51ce923b4f7``
     - +0.048
     - +0.041
     - +0.012

The thinnest margins are ECO 1's flat setup (+0.011 ns, into
``saturation_count`` of a tile) and the grade's flat hold at FF (+0.003 ns,
into the collector's ``res_valid``). Both are met; neither is repaired in
this run.

Own checks
----------

After each configuration's sign-off runs, ``make signoff-own`` passed at all
six configurations (scan shift, physical checks with the summed IR drop,
the simulation and reset runs, the spare and unchanged checks). Summed
static IR drop: 2.182% (release 1.0), 2.407% (derivative), 2.408% (ECO 1),
2.662% (grade), 2.402% (spare base) and 2.402% (ECO 2), against 3%.
Hand-off views, engine port timing, the integration trial with its planted
fault, and the ECO levels' view comparisons passed at every configuration.
The bus plan notes were written again from the new flat runs and pass
``bus-plan-check``. ``make release-checksums`` and ``make
LANES=4 SPARE=1 spare-checksums`` pass on lists written from these layouts,
and each fails on a list with one checksum changed.

CI (``.ci/run`` in a fresh clone of ``566c084`` with an empty ``HOME``)
passed 23 of 23 steps in 28.2 minutes while the sign-off runs shared the
machine. A first attempt started the script with an emptied environment and
failed ``ci-unit`` at once, because ``tests/unit/run_lane.sh`` reads
``FLOW_HOME`` from the environment; that dependence is listed, not fixed.

Open after this run
-------------------

- The control draws of release 1.0's, ECO 1's and the grade's tiles keep
  the restart-term survivor (``!destination_rst_n`` inverted) and pass at
  18, 16 and 16 of 20. ``crossing-restart-term`` stays a listed miss.
- The ring master's status crossing keeps the update pulse, redundant
  there under the reset widths as it was in the node; the engine's draws
  pass and do not draw it, and the master was left as it is.
- Thin margins above; the grade engine's IR drop is 91% of its share.
- DRC only on the sign-off command's own sample of windows; every slack
  rests on the SRAMs' typical-only views.
- No ``make signoff`` from a fresh clone: each configuration was rebuilt by
  make from its stages, and each level's sign-off ran as its own make target.
