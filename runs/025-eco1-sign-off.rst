025 Sign-off of both ECO 1 levels
=================================

Both ECO levels were run whole on the layouts of run 024, the tile first,
since the engine's ``levels`` check reads the tile's run. These runs decided
what the release run 026 then repeated from a fresh clone.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Minutes
     - Verdict
   * - ``mve_tile_l4_eco1 --record``
     - ``20055a0``
     - 12
     - SIGNOFF FAIL, 29 passed, failed ``mutants``: 25 of 30 caught, against at least 85%
   * - ``mve_engine_l4_eco1 --record``
     - ``20055a0``
     - 28
     - SIGNOFF FAIL, 28 passed, failed ``frozen`` (an error of the command), ``levels`` (the tile's run) and ``faults`` (the bus plan fault aimed at the derivative's note)
   * - ``mve_tile_l4_eco1 --only design,bench,mutants``
     - ``2860364``
     - 3
     - SIGNOFF PARTIAL, ``mutants`` passes with 26 of 30

Mutants of the ECO tile
-----------------------

The mutants are drawn from the patched RTL. The first run left five
survivors in the main draw. Four are release 1.0's (a lost-bits mask bit,
a lane's clock gate held open and two faults of ``result_landed``), and the
fifth was new::

  note: survivor 8 (all): mve_clear_crossing.sv:26: '~request' stuck at 1 in '~request & ~acknowledge_synced', in the logic of u_ring_node.u_waits_clear.idle

In the CB_WAITS crossing alone, a write that arrives while the request is
high and before its acknowledge is seen then merges into the handshake in
flight, the fault of review row E2. ``clear_repeat`` caught it for SAT_COUNT
but not for CB_WAITS, because no codebook wait fell between the clears.
Two clears in a row cannot show it: the second write always comes after the
acknowledge is seen. The bench now sends three clears to CB_WAITS of one
tile, 4 ring cycles apart, and releases a withheld block so that a drain's
codebook wait is counted between the pending clear (``clk`` edge 434) and
the earliest clear of the third write (edge 443). With the fault planted
(``eco/faults/waits_merge_into_flight.patch``) the combined clear run fails
in both simulators::

  clears CCC to tile 6 around a codebook wait: CB_WAITS read 1 at w + 11, so a wait before the third clear was kept

and the old bench passed it. The mutant run on the new bench caught 26 of
30, with release 1.0's four survivors in the main draw and, in the control
draw, the three that ``make proofs`` proves equal to the RTL.

The engine's start layout
-------------------------

ECO 1 leaves the engine's layout as it is, so its final DEF, netlist and
SPEF are the derivative's after its hold ECO, byte for byte (DEF
``408fe6f4cdec``, netlist ``4148330ef19d``, SPEF ``253bbf219ffe``). The
frozen table must name that database as its start, and the command refuses
it::

  ERROR frozen       0 of 1 items passed, 5 s
        error run: frozen.start is the final layout itself

This stands in ``signoff/pending`` as a ``tool:`` row, and ``make LANES=4
ECO=1 eco1-engine-unchanged`` stands in for the check. It compares the three
files with the derivative's, passes, and fails on a copy of the DEF with
one cell moved (``eco1-engine-unchanged-fault``). Every other check of the
engine passed but ``levels``, which read the tile's failed run, and one
fault: ``bus_plan_figure`` still planted its change into the derivative's
note, not into the ECO engine's own. The fault now plants into
``doc/bus_plan_l4_eco1.rst``, where the check fails as it should.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (run 022)
     - ECO 1
   * - Tile cells added, moved, removed
     -
     - 127, 0, 0 (goals at most 187, 0, 0)
   * - Tile nets rerouted
     -
     - 222 (goal at most 510)
   * - Tile setup at SS, ``func``
     - +0.053 ns
     - +0.019 ns
   * - Tile hold, worst of both modes at FF
     - +0.012 ns
     - +0.011 ns
   * - Tile IR drop, VDD and VSS
     - 0.30%, 0.35%
     - 0.30%, 0.35%
   * - Engine setup at SS, hold at FF
     - +0.040, +0.019 ns
     - +0.040, +0.019 ns
   * - Engine IR drop
     - 2.05%
     - see run 026
   * - Tile scan chains (``clk`` chains 0 to 6, ``ring_clk`` chain 7)
     - 981 each, 63
     - 981 but chain 1 at 987, 73
   * - Tile coverage, lines and branches
     - 99.3%, 99.6%
     - 99.3%, 99.6% (the same ``mve_mac`` arm missed)
   * - Tile mutants
     - 26 of 30 (control 17 of 20)
     - 26 of 30 after the better test (control 17 of 20), one more of each proved equal by the command
   * - Synthesized cells, sign-off's count without macros
     - 31,997
     - 32,227

The engine's own checks read the tile through its Liberty, so its slacks
equal the derivative's. Flat timing of the ECO engine reads 0.012 ns of
setup at SS in ``u_tile_w1`` and meets hold at FF (bus plan note of ECO 1).
The DRC deck ran on the command's own sample, 36 of the tile's 150 windows
and 244 of the engine's. No draws were chosen to reach the windows with new
cells (review row E4).
