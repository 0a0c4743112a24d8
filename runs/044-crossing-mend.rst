044 Crossing mend: every level laid out again and signed off
============================================================

Two faults were found in the released design and its checks.

A reset of one side of ``mve_crossing`` alone delivered the other side's
value from before it. A reset of the receiving domain forced the acknowledge
to 0 while the sending side kept its request high with the word it had held
since before that reset, so the first capture after the reset delivered that
word. After a core reset the configuration crossing's first update set
``config_received`` with the MODE and BLOCK_N of before the reset: a block 0
sent after the initial credits ran in INT8 while MODE had been written to
BF16 during the reset. After a ring reset the status crossings of the ring
master and of every tile node marked their old copy as current, so a read in
the first cycle after the reset returned a count 27 to 44 ring cycles old.

Flat timing listed its failing endpoints in its table and report, but no exit
depended on them, so ``make flat-timing`` and ``make signoff`` passed with
any miss.

Fix
---

- ``mve_crossing``'s receiving side now restarts only while both sides are
  in reset, each as its own clock sees it (commit ``0006a33``). A reset of
  either side alone leaves the handshake running. The ring node hides its
  copy only from a core reset to the first capture after it, and the ring
  master's status flag no longer clears on a ring reset.
- ``flow/flat_timing.tcl`` fails a session on any failing endpoint, the four
  sessions all run before the target fails, and ``make flat-timing-fault``
  times the layouts with the tile SPEF's wire resistance made 40 times
  larger, which must fail (commit ``40a539d``).
- Tests (commit ``43d497d``): the crossing's unit bench sweeps a reset of the
  receiving domain alone, and ``tests/unit/engine_resets_tb.sv`` runs the
  core reset and ring reset cases at the engine's ports against the model.
  On the RTL before the mend the configuration case gave 192 result words
  for a block that should give 96 (it ran in INT8), and the status case read
  SAT_COUNT 828 at tile 0 where the core had counted 1,038 twelve ring cycles
  before the header reached the node. Both pass after the mend, and both
  fail on ``tests/faults/crossing_own_reset.patch``, which restarts the
  receiving side on its own reset.

Layout
------

Every level was laid out again from an empty build folder with
``NUM_CORES=4``, at commit ``8261979``: release 1.0, the derivative, the
grade and the spare base from synthesis, and ECO 1 and ECO 2 by their stages
on the new derivative and spare layouts. A first pass at ``40a539d`` on
another machine gave the same release 1.0 and derivative layouts (flat runs
with input digests ``e31fa51510ca`` and ``f548e3b37cf9`` on both, and equal
pictures).

- ECO 1's stage copied 88 cells from the patched netlist and reused 57 nets,
  128 cells in all of at most 187, 165 nets rerouted of at most 510, no start
  cell moved, removed or resized, no route violation.
- ECO 2's metal-only stage used the same 32 spares, touched 84 nets and
  rerouted 86 against the goal of 107, with no cell changed and no route
  violation.

The derivative's engine first missed functional setup at SS by 12 ps on
``res_ready`` into the collector, behind hold buffers that its shift-only
hold ECO had put on ``res_ready``::

  fail setup/func/SS: -0.011631 ns (at least 0), res_ready to u_result_collector.res_data[37]$_DFFE_PP_/D; 30 of 11842 endpoints miss

Its ECO now repairs functional setup and hold of both modes in one session,
as the spare base's and the grade's do (commit ``0dd7b07``).

The grade's engine then failed its whole run on two checks::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.009457 ns (at least 0), scan_in[12] to u_result_collector.g_entry[12].held[17]$_DFF_P_/SI; 16 of 11842 endpoints miss, by 0.05382 ns in all

Setup repair at placement had taken out the port buffer of ``res_ready``
(443 buffers removed in that step), and the ECO's hold buffers no longer
covered every load of the port. The spare engine had the same bare input,
and the derivative's was covered only by a hold buffer. The misses were all
inputs (``scan_in[12]`` -9.5 ps, ``res_ready`` -5.6 ps, ``op_act[29]``
-4.9 ps). The ECO times them against the reference register that the clock
tree stage chose, and sign-off against the register nearest the mean clock
arrival of the routed engine, so the ECO read +10.9 ps where sign-off read
-9.5 ps.

The engines' ECO (``flow/eco_modes.tcl``) now puts a buffer on each input
that drives logic directly before its repair and keeps it out of the repair,
and the grade's engine ECO keeps 30 ps of setup in hand (commit
``14b8239``). The derivative's, the spare base's and the grade's engines
each got one buffer, on ``res_ready``, and ECO 1's and ECO 2's engines follow
theirs. Sign-off's slack and electrical checks alone then passed at the
three engines before their whole runs (grade +0.007 ns, spare +0.060 ns,
derivative +0.102 ns of setup). Release 1.0's engine keeps its single-mode
hold ECO and did not change.

Mutants
-------

Every tile level draws a new survivor, number 6: ``~acknowledge`` stuck at 1
in the capture term of the tile node's status crossing. It captures the held
word again in the cycles in which the acknowledge is already high. The word
cannot change then while every reset lasts the interface specification's
minimum widths, so no legal stimulus shows it. ``make proofs`` proves it
equal to the RTL under those widths (``crossing_capture``). With the four
survivors of the specification's section RTL freeze, the tiles catch 25 of
30 against the bar of 26::

  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  note: survivor 6 (all): rtl/mve_crossing.sv:59: '~acknowledge' stuck at 1, in the logic of u_ring_node.u_status_crossing.capture

The sign-off's own proof stayed undecided, also with ``patience = 3`` in a
copy of the tile's configuration. The row ``mve_tile*:mutants:all`` in
``signoff/pending`` lists it, so the tile levels end at SIGNOFF OPEN, and each
engine's ``levels`` check is left open with them.

Release 1.0's tile also leaves a survivor in its control draw, which still
passes (18 of 20)::

  note: survivor 111 (control): rtl/mve_crossing.sv:66: '!destination_rst_n' inverted, in the logic of u_ring_node.u_status_crossing.acknowledge

The proof ``crossing_reset_term`` shows that it is not equal to the RTL:
after a core reset of exactly three ``ring_clk`` edges its status handshake
can run one ring cycle apart (commit ``1d0deb0``). A new reset run, core
resets of minimum width at 12 phases with SAT_COUNT reads of every tile
after each, passes on the RTL of every configuration and also on the planted
mutant, whose copies were 3.3 to 7.4 ring cycles old against the bound of
12. No check against the interface specification tells it apart, so
``crossing-restart-term`` in ``tests/faults`` stays in as a listed miss.

Results
-------

Whole runs of ``signoff run ... --record``, one at a time, on the layouts
above (excerpts in ``044-*-signoff.txt``). Before are the last whole runs of
each level (runs 036, 040, 042 and 043).

.. list-table:: Whole sign-off runs, before (runs 036, 040, 042, 043) and after
   :header-rows: 1

   * - Level
     - Setup at SS (ns), before, after
     - Hold, both modes (ns), before, after
     - IR drop (%), after
     - Verdict of run 044
   * - ``mve_tile``
     - +0.071, +0.044
     - +0.013, +0.011
     - 0.351
     - OPEN: mutants
   * - ``mve_engine``
     - +0.047, +0.054
     - +0.019, +0.019
     - 1.830
     - OPEN: levels
   * - ``mve_tile_l4``
     - +0.053, +0.057
     - +0.012, +0.006
     - 0.350
     - OPEN: mutants
   * - ``mve_engine_l4``
     - +0.040, +0.102
     - +0.019, +0.019
     - 2.049
     - OPEN: levels
   * - ``mve_tile_l4_eco1``
     - +0.019, +0.047
     - +0.011, +0.010
     - 0.350
     - OPEN: mutants
   * - ``mve_engine_l4_eco1``
     - +0.040, +0.102
     - +0.019, +0.019
     - 2.050
     - OPEN: levels
   * - ``mve_tile_l4_1ghz``
     - +0.047, +0.036
     - +0.007, +0.008
     - 0.389
     - OPEN: mutants
   * - ``mve_engine_l4_1ghz``
     - +0.013, +0.007
     - +0.019, +0.018
     - 2.274
     - OPEN: levels (a first run failed slack and electrical, above)
   * - ``mve_tile_l4_spare``
     - +0.066, +0.054
     - +0.012, +0.012
     - 0.350
     - OPEN: mutants
   * - ``mve_engine_l4_spare``
     - +0.039, +0.060
     - +0.013, +0.019
     - 2.053
     - OPEN: levels
   * - ``mve_tile_l4_eco2``
     - +0.066, +0.054
     - +0.012, +0.012
     - 0.350
     - OPEN: mutants
   * - ``mve_engine_l4_eco2``
     - +0.039, +0.060
     - +0.013, +0.019
     - 2.053
     - OPEN: levels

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
     - ``e31fa51510ca``
     - +0.039
     - +0.042
     - +0.011
   * - Derivative
     - ``bda3da0b6e1f``
     - +0.051
     - +0.041
     - +0.011
   * - ECO 1
     - ``85b3fba58eff``
     - +0.037
     - +0.041
     - +0.011
   * - Grade (1.000 ns)
     - ``85c8283ab58a``
     - +0.028
     - +0.036
     - +0.012
   * - Spare base
     - ``5ed4a7acea48``
     - +0.044
     - +0.042
     - +0.013
   * - ECO 2
     - ``135b4c12131b``
     - +0.044
     - +0.042
     - +0.013

The project's own checks passed at every configuration after its sign-off
runs: simulation checks with the reset runs, scan shift through every chain
of both levels, the physical checks (SLVT, summed IR, utilization, channels,
abstract), the spare check, ECO 1's and ECO 2's engine-unchanged checks, the
hand-off views and their port timing, the integration trial and its fault,
and the view comparisons with their faults. The bus plan checks pass with
the new notes.

Not done
--------

- No tile level reaches SIGNOFF PASS, for the mutant row above.
- DRC ran only on the sign-off command's own sample of windows.
- ``make signoff`` from a fresh clone was not run. CI ran from fresh clones
  with an empty ``HOME``: 23 of 23 steps passed on ``8261979`` in 28.9
  minutes beside the sign-off runs, and on ``dd66101`` in 21.5 minutes.
