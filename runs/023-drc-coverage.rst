023 DRC window coverage of all four levels
==========================================

The sign-off command checks DRC on a sample of 10 um windows of each die,
and ``--seed`` draws another sample. We ran further draws on the layouts of
both configurations, which are the layouts of release 1.1 (run 022), and
``make drc-coverage`` (``flow/drc_coverage.py``) lists for each level which
windows every draw checked, by kind, in ``runs/drc_windows``. The generator
places each window's clip on the die from its vias, sorts it into tile,
spine, channel or edge from the floorplan, and fails on a draw it cannot
read, a marker outside the draw's windows, two layouts, or a seed given
twice. Fourteen such bad inputs were each seen to fail it, and a planted
broken rule was reported with its 33 windows.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Minutes a draw (2 threads)
     - Windows checked
     - Violations
   * - ``mve_tile``
     - default and seeds 2 to 24
     - 9 to 13
     - 120 of 126
     - 0
   * - ``mve_engine``
     - default
     - 85
     - 138 of 436 spine, channel and edge (106 of 780 over tiles)
     - 0
   * - ``mve_tile_l4``
     - default (the whole run of run 022) and seeds 2 to 9
     - 11 to 12
     - 120 of 150
     - 0
   * - ``mve_engine_l4``
     - default (the whole run of run 022)
     - 28 in the whole run
     - 157 of 469 spine, channel and edge (114 of 884 over tiles)
     - 0

A tile draw checks 36 windows, and new windows came slowly after the sixth
draw (0 to 3 a draw). The six release tile windows never checked lie 57 to
92% over register-file macros, which the deck takes as black boxes. The
engines' samples lean towards the spine, and one engine draw takes about
85 minutes on 2 threads, so no further engine draw was run. The goal of
every tile window and every spine, channel and edge window was not reached
at any level, and the windows never checked are listed in each level's
file. The markers of the 12 or 13 rules that stock blocks break too are not
judged by the sign-off command or by the generator.
