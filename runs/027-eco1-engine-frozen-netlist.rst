027 The ECO engine's frozen check from the derivative's netlist
===============================================================

Release 1.2 left ``mve_engine_l4_eco1`` not signed off on ``frozen`` alone.
ECO 1 leaves the engine's layout as it is, so its final DEF is the
derivative engine's byte for byte, and a ``[frozen]`` table that starts
from that DEF compares the layout with an equal copy of itself. The command
refuses that, rightly, since such a comparison proves nothing. The table
now starts from the derivative engine's final netlist after its hold ECO
(``6_final.v`` beside the DEF it named before) and keeps ports, netlist,
logic and clock tree. Our own goals on that level are no cell added,
removed or resized. ``make LANES=4 ECO=1 eco1-engine-unchanged`` still
checks that the DEF, netlist and SPEF are the derivative's, byte for byte,
with its planted fault (a copy with one cell moved).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Minutes
     - Verdict
   * - ``mve_engine_l4_eco1 --only frozen,goals``
     - working tree of ``b63fa12``
     - 0.5
     - SIGNOFF FAIL: ``frozen`` PASS, ``goals`` ERROR on the two figures that only a whole run measures
   * - ``mve_engine_l4_eco1 --record``
     - working tree of ``b63fa12``
     - 35
     - SIGNOFF FAIL, 30 passed, failed ``levels`` alone

The ``frozen`` check before and after, from the reports of run 026 and of
this run::

  run 026  FAIL  frozen       error run: frozen.start is the final layout itself
  run 027  PASS  frozen       4 of 4 items passed, 31 s
           (ports 0 changes, netlist 0 changes, logic 0 changes, clock_tree 0 changes)
  run 027  PASS  goals        5 of 5 items passed
           (cells_added 0, cells_removed 0, cells_resized 0, each at most 0)

With the fault mended, the ``tool:`` row left ``signoff/pending``, which is
now empty.

The whole run failed ``levels`` alone::

  FAIL  levels       0 of 1 items passed, 0 s
        fail mve_tile: no run of its own has judged this GDS; see 'signoff help levels'

The ECO tile's GDS in that build folder had been streamed again at the
start of this session, because the GDS step follows the dates of its
inputs and a fresh checkout had given its script a new date. The tile's own
run of the last session had therefore judged another file. Every other
check passed, DRC on its sample of 271 windows included. Because the tile's
power reaches the engine only through a tile run of this GDS, the recorded
``power_mw`` of this run (8.29 mW, the spine alone) is not kept in
``runs/signoff.csv``, which keeps run 025's figure. The release run 028
judges both levels in order, the tile first, from a fresh clone.
