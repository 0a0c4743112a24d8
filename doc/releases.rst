Releases
========

The engine has had four releases and one fix release, each built from one commit and rebuilt by one ``make signoff`` from a clean checkout (runs 017, 022, 026, 034 and 036). Release 1.0 is the 3-lane engine, release 1.1 adds the 4-lane derivative beside it, release 1.2 adds ECO 1 to the derivative, release 1.2.1 signs off ECO 1's engine, and release 1.3 adds the speed grade of 1.0 GHz. Each section gives the figures and open items as the run it names left them, and the README gives the current state of sign-off.

Layouts of the present RTL
--------------------------

From commit ``0006a33`` the receiving side of each clock-domain crossing restarts only while both of its sides are in reset, so a reset of one domain alone no longer delivers a word held from before it. A chip sees this at the ports as the interface specification's section Resets gives it: the first block after a core reset uses the configuration that the ring side holds, and a status read served in the first cycle after a ring reset returns a current copy. From commit ``a81d3b1`` a crossing's copy loads the held word in every cycle in which it sees the request, and the tile node's status copy is cleared while the node sees the core in reset, in place of the hidden flag that masked it. SAT_COUNT and CB_WAITS still read zero from a core reset to the first capture after it, and may show the first count after the reset one ``ring_clk`` cycle sooner than before, within the interface's bound on the copy's age. Both changes reach the RTL of every level, so every level was laid out again at commit ``a81d3b1``: release 1.0, the derivative, the grade and the spare base from synthesis, and ECO 1 and ECO 2 by their stages on the new layouts (run 045). Every ECO script and patch runs on the new layouts, and none was left unused.

No release has been made from these layouts. The tags ``v1.0`` to ``v1.3`` build the released layouts, and each release's checksums are those in ``runs/release_checksums.sha256`` at its tag. From run 045 that list holds the new layouts of the eight levels of release 1.3, and ``runs/spare_checksums.sha256`` those of the spare base. The views keep their targets, folders and names. What is signed off and what is open is in the README, and the figures of the sections below are those of the runs that they name.

4-lane derivative
-----------------

The derivative ``mve_tile_l4`` and ``mve_engine_l4`` is the SoC's planned configuration: the same modules with 4 lanes per tile, so a beat carries 32 indices, each tile holds 8 banks and a codebook macro, and the engine 72 macros. Only its package differs from release 1.0 (``rtl/lanes4/mve_pkg.sv``), and every other RTL file is release 1.0's, unchanged. ``make LANES=4 TARGET`` builds it in folders of its own (``build/mve_tile_l4``, ``build/mve_engine_l4``). Its views carry release 1.0's module and cell names, so a chip uses one configuration.

.. image:: images/mve_engine_l4_routed.png
   :width: 320px
   :alt: The routed derivative engine, with its eight tile abstracts

The derivative is **signed off**: whole runs of the sign-off command gave SIGNOFF PASS at ``mve_tile_l4`` and at ``mve_engine_l4`` first on the inputs of commit ``b3cdc4a`` (run 019) and again in release 1.1's ``make signoff`` and ``--release`` runs (run 022) and in release 1.2's (run 026). Flat timing of both derivative levels meets setup and hold in both modes at SS and FF.

Figures are from release 1.2, commit ``a677213`` (run 026), and equal those of runs 019 and 022 on the same layouts, with flat timing of the derivative (input digest ``133798cf3d90``, derivative's bus plan note). Every slack rests on the SRAMs' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 20 32 18

   * - Target
     - Required
     - Measured
     - Source
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.111 ns
     - setup slack +0.053 ns (tile), +0.040 ns (engine), +0.043 ns flat
     - sign-off, flat timing
   * - Hold at SS and FF, both modes
     - met
     - +0.012 ns (tile), +0.019 ns (engine), +0.012 ns flat (FF)
     - sign-off, flat timing
   * - SLVT share at each level
     - at most 25%
     - 0% (tile and engine)
     - ``tests/checks/physical``
   * - Static IR drop per rail
     - 3% (0.5% tile, 2.5% engine)
     - 0.35% (tile), 2.04 VDD, 2.05 VSS% (engine), 2.40% together
     - sign-off, ``tests/checks/physical``
   * - Operand port to the SRAM read, every tile
     - at most 6 cycles, equal
     - 5 cycles at all 8 tiles
     - ``tests/checks/operand_latency``
   * - Lane accumulate loop
     - 4 cycles
     - 4 cycles
     - ``tests/checks/accumulate_loop``
   * - Sustained beat rate (INT8, ``N`` = 128)
     - at least 99%
     - 100.0%, with the last word of a block 461 cycles after its last beat
     - testbench ``test=workload``
   * - Tile utilization at the start
     - 54%
     - 52.4% at the floorplan, 56.0% routed
     - ``tests/checks/physical``, sign-off
   * - Channels between tile rows
     - at most 10 um
     - 8.64 um, plain
     - ``tests/checks/physical``
   * - Outline (goal of the limits)
     - at most 14,000 um2 (tile), 134,000 um2 (engine)
     - 13,959 um2 (146.88 by 95.04 um), 133,324 um2 (328.32 by 406.08 um)
     - sign-off ``goals``
   * - Cells per tile, engine
     - about 26,000, 221,000
     - 31,997 per tile (``synth_cells``; synthesis's own report counts 32,006 with the 9 macros), 266,423 in all (``all_levels_cells``)
     - sign-off of run 026
   * - Mutants
     - at least 26 of 30 (tile)
     - 26 of 30 at the tile (control 17 of 20), 29 of 30 at the engine (control 20 of 20)
     - sign-off ``mutants``

Closed for the derivative:

- Its own package, design descriptions, sign-off configurations with the specification's limits, cases generated for 4 lanes, and the flow's settings for its outline: station bands and a bump map of nine columns at 36 um and eight rows at 50 um, 72 bumps of each net (integration notes).
- Both levels through synthesis, scan, floorplan, power grid, placement, clock tree, routing, hold ECO and GDS, with the hand-off views of both levels (``make LANES=4 tile-views handoff handoff-ports``), its bus plan note checked against the routed database, and an integration trial of its abstract.
- Whole sign-off of both levels, with DRC of 36 of the tile's 150 windows and 271 of the engine's 1,353, LVS, IR drop, both modes at SS, TT and FF, equivalence, gate-level simulation, coverage, mutants and the planted faults of the project's own checks.
- The project's own checks at 4 lanes, and release 1.0 rebuilt from this work's last change to the flow with the checksums of its release record (run 020).

Open for the derivative:

- Nothing stands in ``signoff/pending``.
- DRC draws on the derivative's layouts (the default and seeds 2 to 9 at the tile, the default at the engine) checked 120 of the tile's 150 windows and 157 of the engine's 469 spine, channel and edge windows, with no violation. The windows never checked are listed in ``runs/drc_windows`` (run 023).
- The tile's mutants leave release 1.0's four survivors of the main draw, and three of its control draw survive: ``idle_seen`` of the ring node stuck at 1, and MAC 1's clear compare for lane 2 stuck at 1 or inverted. ``make proofs`` proves each equal to the RTL by k-induction under the specification's reset and bank rules (``tests/proofs``, about 25 minutes on 4 threads), and each proof fails on the same fault where the ports show it.
- Every slack rests on the SRAMs' typical-only views, and the abstract carries no antenna values.

ECO 1
-----

ECO 1 lets software clear each tile's SAT_COUNT and CB_WAITS with a ring write, so that saturations and codebook waits can be counted per layer without a core reset, and TILE_ID[11:8] reads the revision, 1 after the ECO. It is a late change to the derivative's signed layouts, as the levels ``mve_tile_l4_eco1`` and ``mve_engine_l4_eco1`` (``make LANES=4 ECO=1 TARGET``). The RTL, model, case and testbench changes are patches in ``eco/``, which make applies to a copy under ``build/eco1/src``. The tile's change is a scripted stage on the derivative tile's routed database after its hold ECO (``flow/eco_functional.tcl``), which copies the cones of the 16 new and 33 changed registers from the patched netlist, reusing 63 nets of the routed tile in the layouts of run 045, so no start cell moves or goes. The engine's netlist and layout do not change, and it takes the ECO tile's views. ``make signoff`` runs the ECO stage and both ECO levels after release 1.0 and the derivative.

.. image:: images/mve_tile_l4_eco1_added.png
   :width: 320px
   :alt: The ECO tile with its 128 added cells marked in red, beside the ring node at the pin edge

For software, the interface specification (section "ECO 1: clearing the tile counters") gives the registers, when a write takes effect, the delays in ``ring_clk`` cycles after the write frame has left ``ring_out`` (the clear by ``w + 1``, a read of post-clear counts from ``w + 4``), the window in which a clear in a running stream splits the count, the per-layer sequence, and what each reset does to a clear in flight. The integration notes (section ECO 1) say where each figure stands.

Figures are from release 1.2's run (026) on commit ``a677213``, and equal those of runs 024 and 025 on the same layouts. Every slack rests on the SRAMs' typical-only views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 20 32 18

   * - Target
     - Required
     - Measured
     - Source
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.111 ns
     - setup slack +0.019 ns (tile), +0.040 ns (engine), +0.012 ns flat
     - sign-off, flat timing
   * - Hold at SS and FF, both modes
     - met
     - +0.011 ns (tile), +0.019 ns (engine), +0.013 ns flat (FF)
     - sign-off, flat timing
   * - Static IR drop per rail
     - 3% (0.5% tile, 2.5% engine)
     - 0.35% (tile), 2.04 VDD, 2.05 VSS% (engine), 2.40% together
     - sign-off, ``tests/checks/physical``
   * - Cells added to the tile (goal of our own)
     - at most 187
     - 127 (89 from the cone copy, 38 from repair)
     - sign-off ``frozen``, ``goals``
   * - Start cells moved, removed (goals of our own)
     - 0, 0
     - 0, 0
     - sign-off ``frozen``, ``goals``
   * - Nets rerouted (goal of our own)
     - at most 510
     - 222
     - sign-off ``frozen``, ``goals``
   * - Tile pins, pin order, outline, placement, clock tree but for the 16 new sinks
     - unchanged
     - unchanged
     - sign-off ``frozen``, ``make LANES=4 ECO=1 compare-views``
   * - Engine netlist, placement and wiring
     - unchanged
     - equal to the derivative's, byte for byte
     - ``make LANES=4 ECO=1 eco1-engine-unchanged`` (see Open for ECO 1)
   * - Scan chains of the tile
     - every flop in a chain of its domain
     - chain 1 at 987 flops and chain 7 at 73, flushed at both levels
     - ``tests/checks/scan_shift``
   * - Sustained beat rate
     - at least 99%
     - 100.0%
     - testbench ``test=workload``
   * - Mutants of the tile, drawn from the patched RTL
     - at least 26 of 30
     - 26 of 30 (control 17 of 20), one more of each proved equal by the command
     - sign-off ``mutants``

Closed for ECO 1:

- The specification of the clears (interface specification, section ECO 1), its derivation of every delay and window, the review rows E1 to E5, and the notes for software and integration.
- The four patches and their make rules, the ECO stage on the routed tile with its goals met (127 cells added of at most 187, none moved or removed, 222 nets rerouted of at most 510, no router violation), and the ECO tile's sign-off: SIGNOFF PASS under ``--release`` (run 026).
- The ECO engine's every check but ``frozen``, the project's own checks at both ECO levels, flat timing and the bus plan note of the ECO engine, the ECO views, their comparison with the derivative's, and the integration trial.

Open for ECO 1:

- **The ECO engine is not signed off.** Its run fails ``frozen`` alone, because the command refuses a start layout that equals the final one, and ECO 1 leaves the engine's layout byte for byte as the derivative's. The item stands in ``signoff/pending`` as a ``tool:`` row, and ``make LANES=4 ECO=1 eco1-engine-unchanged`` stands in for the check (runs 025 and 026).
- The ECO tile keeps 19 ps of setup at SS, against the derivative's 53 ps, on the saturation counter, and flat timing reads 12 ps there. Both are estimates on the SRAMs' typical-only views.
- DRC ran on the command's own sample of windows, which may not hold the ones with new cells (review row E4). The bench does not see a pending clear dropped by a ring reset, which needs the reset in a window of two or three cycles, and the wait latency of the CB_WAITS step is measured, not specified.

Speed grade of 1.0 GHz
----------------------

The grade ``mve_tile_l4_1ghz`` and ``mve_engine_l4_1ghz`` is ECO 1's function laid out anew for the SoC's premium bin at 1.000 ns, at the same SS corner, in the same footprint and with the same engine abstract (``make LANES=4 GRADE=1ghz TARGET``). Its sources are a copy with ECO 1's patches and the grade's own patch applied, and every setting that differs is a setting of its levels. The specification's section Speed grade of 1.0 GHz gives the design, its budgets at 1.000 ns, how timing was closed and the threshold counts, and runs 028 to 033 record each step.

.. image:: images/mve_engine_l4_1ghz_routed.png
   :width: 320px
   :alt: The routed grade engine, with its eight tile abstracts on either side of the spine

- The tile met at 1.000 ns with the derivative's flow: +0.047 ns of setup at SS and +0.0067 ns of hold at FF in its sign-off ``slack`` check alone, 79.06 mW on the workload and 0.389% of IR drop (run 029).
- The engine's inputs missed. A fresh placement of the station drivers was not needed (the hops kept 0.142 ns), the threshold plan cleared the operand inputs (run 030), and the RTL patch, which makes ``res_ready`` a select of the collector's port stage, halved the logic behind it (run 031). The last 34 ps were burned down at their cause, a hold ECO that saw shift mode alone: the grade engine's ECO repairs functional setup and shift-mode hold together in both modes (run 032).
- The engine's pins are given the derivative's shapes before the pin placer runs, and its M8 mesh is the derivative's, so its abstract equals ECO 1's (``make LANES=4 GRADE=1ghz compare-engine-views``, run 033).
- Figures of run 033: the engine's sign-off ``slack`` alone +0.013 ns of setup and +0.019 ns of hold, flat timing +0.036 and +0.013 ns, SLVT 4.1% at the engine and 0% at the tile, and 1,682 to 1,683 of 2,295 M7 tracks used in the integration trial, as for ECO 1.
- The IR estimate at placement was 2.27% at the engine, 91% of its share (run 028). The abstract gives the engine's M8 and M9 straps as supply pins, so no grid change was left inside it. The whole sign-off run measured 2.27% at the engine and 0.39% at the tile, 2.66% summed (run 035).
- Both levels are signed off: SIGNOFF PASS at ``mve_tile_l4_1ghz`` and ``mve_engine_l4_1ghz`` with ``--record`` (run 035), the tile's mutants 26 of 30.

Release 1.3
-----------

Release 1.3 is built from commit ``fee1afd``, and the tag ``v1.3`` marks the commit that adds its records. It adds the speed grade of 1.0 GHz to release 1.2.1: the grade's two levels, its make rules and patch, its engine's views, their comparison with ECO 1's, and ``make release-checksums``. One ``make NUM_CORES=8 RELEASE=1 signoff`` from a fresh clone with the specification's lock beside it took 155 minutes (run 036) and gave SIGNOFF PASS at all eight levels, each with ``lock`` passed. The six released levels came out at their release checksums, and the grade's layouts and figures equal those of its sign-off runs (run 035).

.. list-table::
   :header-rows: 1

   * - Views
     - Target
     - Folder
   * - grade tile: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC
     - ``make LANES=4 GRADE=1ghz tile-views``
     - ``build/mve_tile_l4_1ghz/views``
   * - grade engine: GDS with the grade's tiles merged, LEF abstract, Liberty at SS, TT and FF in ``func`` mode, netlists and SPEF of both levels, SDC of ``func`` and ``shift``
     - ``make LANES=4 GRADE=1ghz handoff``
     - ``build/mve_engine_l4_1ghz/views``
   * - the grade engine's port timing from its Liberty, the engine alone and flat
     - ``make LANES=4 GRADE=1ghz handoff-ports``
     - ``build/mve_engine_l4_1ghz/handoff/ports``
   * - the grade engine's views against ECO 1's, with the port timing of both
     - ``make LANES=4 GRADE=1ghz compare-engine-views``
     - ``build/mve_engine_l4_1ghz/compare``
   * - the integration trial of the grade engine's abstract
     - ``make LANES=4 GRADE=1ghz integration-trial``
     - ``build/integration_trial``

Open items of release 1.3, each with its figure: the grade's thin margins (13 ps of setup at the engine alone, 6.7 ps of shift-mode hold in the tile alone), the grade engine's IR drop at 91% of its share with no grid change left inside its abstract, the ECO tile's setup margin of 19 ps, DRC of sampled windows only, and slacks that rest on the SRAMs' typical-only views.

Release 1.2.1
-------------

Release 1.2.1 is built from commit ``b63fa12``, and the tag ``v1.2.1`` marks the commit that adds its records. It changes only the ECO engine's ``[frozen]`` table, which now starts from the derivative engine's final netlist after its hold ECO and keeps ports, netlist, logic and clock tree, with no cell added, removed or resized as our own goals (run 027). ``make LANES=4 ECO=1 eco1-engine-unchanged`` still checks that the ECO engine's DEF, netlist and SPEF are the derivative's byte for byte. One ``make NUM_CORES=8 RELEASE=1 signoff`` from a fresh clone with the specification's lock beside it took 115 minutes (run 034) and gave SIGNOFF PASS at all six levels, each with ``lock`` passed. The six levels' layouts came out with the checksums of their release records, and every figure equals release 1.2's. The views, their targets and folders are release 1.2's.

Open items of release 1.2.1, each with its figure: the ECO tile's setup margin of 19 ps (12 ps flat), DRC of sampled windows only (``runs/drc_windows``), and slacks that rest on the SRAMs' typical-only views.

Release 1.2
-----------

Release 1.2 is built from commit ``a677213``, and the tag ``v1.2`` marks the commit that adds its records. The commits between change only the case check's reading of design descriptions (CI), documents and records. It adds ECO 1 to release 1.1: the patches, the ECO stage and its levels, the ECO views, the equivalence proofs of the derivative tile's three control-draw survivors (``make proofs``), and cell figures that each name their source. One ``make NUM_CORES=8 RELEASE=1 signoff`` from a fresh clone, with each level's sign-off run under ``--release``, took 118 minutes (run 026): SIGNOFF PASS at five levels, and SIGNOFF FAIL at ``mve_engine_l4_eco1`` on ``frozen`` alone, the ``tool:`` row above. Release 1.0's and the derivative's layouts came out with the checksums of their release records.

.. list-table::
   :header-rows: 1

   * - Views
     - Target
     - Folder
   * - ECO 1 tile: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC
     - ``make LANES=4 ECO=1 tile-views``
     - ``build/mve_tile_l4_eco1/views``
   * - ECO 1 engine: GDS with the ECO tiles merged, LEF abstract, Liberty at SS, TT and FF in ``func`` mode, netlists and SPEF of both levels, SDC of ``func`` and ``shift``
     - ``make LANES=4 ECO=1 handoff``
     - ``build/mve_engine_l4_eco1/views``
   * - the ECO engine's port timing from its Liberty, the engine alone and flat
     - ``make LANES=4 ECO=1 handoff-ports``
     - ``build/mve_engine_l4_eco1/handoff/ports``
   * - the ECO tile's views against the derivative's, and the list of hand-off files equal to the derivative's
     - ``make LANES=4 ECO=1 compare-views compare-handoff``
     - ``build/mve_tile_l4_eco1/compare``
   * - the integration trial of the ECO engine's abstract
     - ``make LANES=4 ECO=1 integration-trial``
     - ``build/integration_trial``

The derivative's and release 1.0's views keep their targets and folders (sections Release 1.1 and Release 1.0). A chip reads one configuration's views, and ECO 1's take the derivative's place. Open items of release 1.2, each with its figure: the ECO engine's ``frozen`` check (``tool:`` row, the layout is equal byte for byte), the ECO tile's setup margin of 19 ps (12 ps flat), DRC of sampled windows only (``runs/drc_windows``), and slacks that rest on the SRAMs' typical-only views.

Release 1.1
-----------

Release 1.1 is built from commit ``a534168``, and the tag ``v1.1`` marks the commit that adds its records. Its design, layout flow and configurations equal those of ``a534168``, and the commits between add only the DRC coverage generator, run records and documents. It adds to release 1.0 the 4-lane derivative, with its package, design descriptions, sign-off configurations and limits, generated cases, flow settings, bus plan note and views, the integration trial of both engines' abstracts, design-rule widths on the engine abstract's obstructions, and the list of DRC windows checked. Release 1.0's RTL, layouts and figures are unchanged. ``make signoff`` builds both configurations, release 1.0 first (about 43 minutes) and then the derivative (about 49 minutes), and ``make LANES=4 TARGET`` builds any target of the derivative alone.

.. list-table::
   :header-rows: 1

   * - Views
     - Target
     - Folder
   * - derivative tile: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC
     - ``make LANES=4 tile-views``
     - ``build/mve_tile_l4/views``
   * - derivative engine: GDS with the tiles merged, LEF abstract, Liberty at SS, TT and FF in ``func`` mode, netlists and SPEF of both levels, SDC of ``func`` and ``shift``
     - ``make LANES=4 handoff``
     - ``build/mve_engine_l4/views``
   * - the derivative engine's port timing from its Liberty, the engine alone and flat
     - ``make LANES=4 handoff-ports``
     - ``build/mve_engine_l4/handoff/ports``
   * - the integration trial of each engine's abstract
     - ``make integration-trial``, ``make LANES=4 integration-trial``
     - ``build/integration_trial``

Release 1.0's views are listed in the section below, and keep their folders. Both configurations' views carry the same module names, so a chip reads one of them. Open items of release 1.1 were those of the README's Closed and open at that release and of section 4-lane derivative: no ``signoff/pending`` row, DRC of sampled windows only, three control-draw mutants of the derivative tile argued equivalent without a proof, and slacks that rest on the SRAMs' typical-only views.

Release 1.0
-----------

Release 1.0 is built from commit ``bf156ca``. The tag ``v1.0`` marks the commit that adds its records, whose design, flow and configurations equal those of ``bf156ca``. It contains the RTL and its testbench, the constraints of each mode, the flow from synthesis to GDS with both ECOs, the sign-off configurations and the specification's limits, the documents, and the run records. ``make signoff`` rebuilt everything below from a clean checkout in about 90 minutes on 8 threads (run 017). After the derivative's changes to scripts that both configurations use, release 1.0's netlists, DEF and SPEF of both levels still come out with the checksums of that run, and its tile signs off whole again (run 020, from a fresh clone of commit ``fd5b7f3``).

.. list-table::
   :header-rows: 1

   * - Views
     - Target
     - Folder
   * - tile: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC
     - ``make tile-views``
     - ``build/mve_tile/views``
   * - engine: GDS with the tiles merged, LEF abstract, Liberty at SS, TT and FF in ``func`` mode, netlists of both levels, SPEF of both levels, SDC of ``func`` and ``shift``
     - ``make handoff``
     - ``build/mve_engine/views``
   * - the engine's port timing from its Liberty, the engine alone and flat
     - ``make handoff-ports``
     - ``build/mve_engine/handoff/ports``

The integration notes list every view with what it rests on, the tile's budgets, the power columns left to the NoC on M7, and the comparison of the engine's Liberty with flat timing at its ports.
