019 Whole sign-off of the 4-lane derivative
===========================================

Both derivative levels were signed off whole on the layouts of run 018,
the tile first, since the engine's ``levels`` check reads the tile's run.
Both runs read the design, flow and configurations of commit ``b3cdc4a``
(the tile's run started at ``db59365``, and the commits between touch only
the integration trial, the engine's abstract writer, ``tools/`` and
documents). Excerpts of both reports are in ``runs/019-*-signoff.txt``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Minutes
     - Verdict
   * - ``mve_tile_l4``, first
     - 15
     - SIGNOFF FAIL, 29 passed, failed ``record``: ``runs/signoff.csv`` had no row for the level
   * - ``mve_tile_l4 --record``
     - 13
     - SIGNOFF PASS, 29 passed
   * - ``mve_engine_l4 --record``
     - 29
     - SIGNOFF PASS, 30 passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 017)
     - Derivative
   * - Tile setup at SS, hold at FF
     - +0.071, +0.013 ns
     - +0.053, +0.012 ns
   * - Engine setup at SS, hold at FF
     - +0.047, +0.019 ns
     - +0.040, +0.019 ns
   * - IR drop, tile and engine
     - 0.35%, 1.83%
     - 0.35%, 2.05%
   * - Power on the workload (TT)
     -
     - 71.4 mW a tile, 579.3 mW the engine
   * - Cells in all levels
     - 234,407
     - 266,423
   * - Mutants, tile
     - 26 of 30 (control 19 of 20)
     - 26 of 30 (control 17 of 20)
   * - Mutants, engine
     -
     - 29 of 30 (control 20 of 20)
   * - Coverage, lines and branches (tile)
     - 99.3%, 99.6%
     - 99.3%, 99.6%
   * - DRC windows of the sample
     - 36 (tile), 244 (engine)
     - 36 of 150, 271 of 1,353

The engine's IR drop is 2.04% on ``VDD`` and 2.05% on ``VSS``, at points
inside ``u_tile_e0`` and ``u_tile_w1``. An earlier run of the slack,
electrical and IR checks alone (run 018) read 0.88% and 1.02%, because it
had no power for the tiles, which only a whole run takes from the tile's
run::

  ir drop/VDD 2.0356 % (at most 2.5), 14.2 mV at u_tile_e0 (254.34, 47.52)
  ir drop/VSS 2.05 % (at most 2.5), 14.3 mV at u_tile_w1 (72.9, 151.2)

With the tile's 0.35% the sum is 2.40% against 3% (``make LANES=4
checks-physical``, which passed every physical check).

The tile's main mutant draw leaves release 1.0's four survivors (a bit of
the sticky mask, a clock gate held open and two faults of
``result_landed``). Its control draw leaves three: ``idle_seen`` of the ring
node stuck at 1, and two faults of the compare that steers a MAC's clear to
one of its lanes (``rtl/mve_tile.sv`` line 122). Release 1.0's control draw
caught 19 of 20, and its one survivor is the same ``idle_seen`` fault. None
of the three can be told apart by a legal stimulus, so no test was added:

- ``idle_seen`` stuck at 1 changes only the branch taken when a node sees a
  valid beat at its first edge out of ring reset. The ring master and every
  node leave ring reset in the same ``ring_clk`` cycle with their registers
  cleared, so that never happens. The same reason stands in the coverage
  exclusion of that branch.
- The two faults on the compare act on lane 2, the first of MAC 1's two
  lanes. MAC 1 drains lane 2 and then lane 3 in one drain, walking all 64
  addresses of each. Stuck at 1, lane 2 is cleared again while lane 3
  drains. Inverted, lane 2 is cleared at all 64 addresses during lane 3's
  drain instead of its own. Either way every word of lane 2 is read before
  its clear and is zero when ``drain_done`` rises, and the bank is not
  given out again before. At 3 lanes the lane is MAC 1's only one, and the
  inverted fault is caught.

We planted each fault in every tile of a scratch copy of the RTL and ran
all 12 runs of the bench at both lane counts: at 4 lanes every run passed
with each of the three, while the same stuck fault on lane 3 or lane 1,
which clears a lane before it is read, failed 11 of 12 runs. These
arguments rest on reasoning and simulation, not on a proof. A second
mutant run (``--only design,bench,coverage,mutants``) gave the same scores
and survivors at 4 lanes, and 26 of 30 (control 19 of 20) at 3 lanes.

Coverage misses the same four lines at 3 and 4 lanes, the third rounding
step of the BF16 product in ``mve_mac``. A product of a 24-bit and an 8-bit
significand is at most (2^24 - 1) x 255, below 2^32 - 2^8, so the top
path's mantissa is never all ones and the step never reaches 2. A bounded
proof of the rounding logic alone agreed at 3, 4 and 5 lanes, and a probe
in the bench saw the step at 2 in none of the 24 runs. The arm is left
uncovered rather than excluded.

Own checks at 4 lanes
---------------------

``make checks-simulation-l4``, scan shift through every chain of both
placed levels (tile chains of 981 and 63 flops, engine chains of 4,297 to
4,298 and 298 to 299), the feed points of both IR checks, flat timing with
the bus plan comparison and the physical checks all pass. Every own check
has a planted fault in the derivative's configurations, and all 17 faults
failed their check as they should (6 at the tile, 11 at the engine).
