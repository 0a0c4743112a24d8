Design review
=============

The plan was reviewed twice by readers who had only the requirements and the plan. Each worked concrete cases through it and reported only faults that they could show. The table keeps each finding with its failing case, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``). A row whose cover is not built yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``N`` = 128, two blocks back to back. Beat 508 of block 0 and beat 0 of block 1 use channel 0, index 5, four cycles apart, in different banks. A bypass on ``{channel, index}`` alone adds block 0's sum into block 1's cleared word, and across a mode change feeds an FP32 sum into the INT16 adders.
     - high
     - The bypass compares ``{bank, channel, index}``, and the bank travels through L1 to L4 and the write register. No read relies on a write sampled at the same edge.
     - ``test=boundary`` (same index at the last and first beats, 0 to 3 idle cycles, both modes and a mode change)
   * - R2
     - One pull at a time moves one word per 6-cycle round trip, so an INT8 block at ``N`` = 128 needs 1,536 cycles and the beat rate falls to 33%. Pulling every cycle and asking again after an empty answer lets tile 1's word overtake tile 0's.
     - high
     - Tiles pulse ``res_push`` per word. The collector counts words per tile and pulls only counted words, in fixed order, one per cycle.
     - ``test=workload`` (``beat_rate_pct``), ``test=backpressure``, port order checked in every run
   * - R3
     - ``N`` = 1: block ``b + 2`` wants a bank that block ``b`` has not finished writing. ``N`` = 128 with ``res_ready`` low for 1,200 cycles: block 3 accumulates into bank 1 before it drains. ``N`` = 4096: sets 2 and 3 overwrite slots in use.
     - high
     - Tiles pulse ``drain_done``. The issue logic keeps a busy flag per bank, set at ``last`` and cleared by ``drain_done`` from all 8 tiles, at every ``N``. The fan-out sends set ``s`` only after block ``s - 2`` has drained everywhere.
     - ``test=smalln``, ``test=backpressure``, ``test=largen``
   * - R4
     - Block 0 at ``N`` = 128 with the codebook 600 cycles late. The drain starts at about cycle 522 and reads an unwritten slot.
     - high
     - A tile marks a slot loaded after its 64th beat of the set, and the drain of block ``s`` waits for slot ``s mod 2``. Waits are counted in CB_WAITS.
     - ``test=cblate``
   * - R5
     - A tile fed only at its edges through M5 drops about 2.6 mV divided by one net's metal share at 67 mA, so 0.5% would take half of M5 per net. Via stacks over the tile put M7 pads where the NoC routes.
     - high
     - Via stacks stay, with their M7 pads in fixed power columns listed in the integration notes. The tile's supply pins are its M5 straps. The IR limit is shared as 0.5% in the tile and 2.5% in the engine.
     - IR drop at both levels (0.35% tile, 1.83% engine, run 015) and the summed drop (2.18%), layer check of M7 over the tiles in the floorplan check
   * - R6
     - Reserved M6 tracks repeat every 0.192 um. The narrowest wide M6 strap needs 0.304 um with its spacing, so every tile M6 strap covers reserved tracks.
     - high
     - No power on M6 in the tile. M6 carries signals on two tracks in three, with blockages on every third track that the LEF leaves open.
     - Floorplan check of the free M6 tracks, on the placed and later the routed tile
   * - R7
     - With one odd entry kept, a unit multiplies three channels by the fourth channel's value. With four kept, both units read in the same four cycles of every eight. With codebook writes, drains take about 200 and 300 cycles, not 128 and 256.
     - medium
     - Four odd entries per unit, unit 1 one index row behind unit 0, drain figures restated in the specification.
     - Every run with results (codebook values differ per channel), ``test=workload`` at full rate
   * - R8
     - One BF16 block with nothing after it. A lane gate that follows the input valid strands beats 508 to 511 in L1 to L4, the drain never starts and no result appears.
     - medium
     - The lane gate covers every stage's valid, the unit's gate covers held results, and ``res_pull`` has its own valid.
     - ``test=single``
   * - R9
     - A core reset alone clears tile 2's saturation count, but the ring copy keeps 37. A ring reset alone leaves INT8 and ``N`` = 256 in the core while the ring reads reset values.
     - medium
     - Each domain's reset is synchronized into the other. The ring side reads reset values while the core is in reset. The crossings repeat without pause, and a crossing's receiving side restarts only while both sides are in reset, so the copies stay current through a reset of the receiving domain and both sides hold current values after either reset.
     - ``test=core_reset``, ``test=ring_reset``, the crossing's unit bench and the reset runs at the engine's ports
   * - R10
     - Both units push into one buffer in completion order, and codebook writes reach tiles at different phases, so tiles 5 and 7 give another word order than the rest.
     - medium
     - Orders fixed by position: port word ``m`` is word ``m / 8`` of tile ``m mod 8``, lanes in the order 0, 2, 1, 3, and a unit that finishes early waits. The codebook beat mapping is in the interface specification.
     - Port order against the model in every run, ``test=cblate`` (uneven stalls)
   * - R11
     - The host writes INT8 in the cycle of the next block's first beat. The frame and crossing take about 10 core cycles, so the block runs in BF16.
     - medium
     - A MODE or BLOCK_N write applies to blocks whose first beat reaches the port after the frame has left ``ring_out``. Status reads return a refreshed copy, 16 bits from one capture.
     - ``test=modes`` (one write just before the block), ``test=ring``
   * - R12
     - The kit's register-file model has single-port pins against a two-port LEF, and the kit's models OR each write into the old word, so a clear never clears and a reused codebook slot holds both sets.
     - low
     - Own models of both memories with the LEF's pins and plain writes.
     - Every run from block 2 on (cleared banks and reused slots)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset in mid-traffic while the sender holds 5 of 8 credits. Spent during the reset, its beats are lost unseen. Kept, the sender ends with 13 credits for 8 entries. A sender that leaves its own reset after the engine misses all initial credits and the port hangs.
     - high
     - Outputs ``op_reset`` and ``cb_reset`` show the core reset, during which senders clear their credits and send nothing. Inputs ``op_sender_ready`` and ``cb_sender_ready`` gate the initial credits.
     - ``test=core_reset``
   * - S2
     - After a core reset the two clears send ``drain_done`` without a block number. Taking the first as block 0 lets set 2 replace set 0 before block 0 drains at ``N`` = 512 with the codebook at full rate.
     - high
     - The two clears count as blocks -2 and -1 in the fan-out too, so set ``s`` needs ``s + 1`` drained events from every tile.
     - ``test=largen`` (``N`` = 512, codebook far ahead)
   * - S3
     - "Latched at the block's first beat" read at issue lets a waiting block take an ``N`` written for its successor. Read at the port, the first block after a core reset can latch the reset values before the ring's configuration arrives.
     - high
     - MODE and ``N`` are latched when the first beat enters the port and carried with the block. After a core reset the initial credits wait until the configuration has arrived or the ring side is in reset.
     - ``test=modes`` and ``test=smalln`` (the next block's configuration is written as soon as a block's first beat has left the sender, while that beat waits in the buffer for a busy bank, since these blocks are shorter than a drain), ``test=core_reset``
   * - S4
     - ``rst_n`` low for 4 core cycles, between two ``ring_clk`` edges. The core clears its copy of ``N`` while the ring side never sees the reset and resends nothing.
     - medium
     - The configuration crossing repeats without pause, and after a core reset the core waits for a fresh capture before it returns credits. The minimum reset width is stated.
     - ``test=core_reset``
   * - S5
     - The tile's 0.5% is checked with the whole M5 strap as a source, and the engine's 2.5% ends at the via stacks, so the drop along the straps between stacks is in neither share.
     - medium
     - The tile's IR run places its sources only where the engine's via stacks land on M5.
     - IR drop of the tile (0.35% against 0.5%, runs 013 and 015)
   * - S6
     - ``N`` = 256, blocks back to back, ``ring_rst_n`` low for 3,000 core cycles. The plan both keeps the old configuration and gives the next block the reset one.
     - medium
     - The core keeps its last configuration until the ring side, out of reset, sends the reset one. Blocks starting within 100 ns after the reset ends may use either.
     - ``test=ring_reset`` (long reset)

Findings on the signed layouts
------------------------------

These findings concern the signed layouts of run 015, their sign-off configurations and the equivalence job.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The tile's mutants caught 25 of 30 against 26. Five survivors change no port: a lane's clock gate held open, a bank's write clock inverted, a stuck bit of a sticky mask, and two faults in the condition that flags a result slot. A testbench that passes with a gate held open cannot show the clock gating that the requirements ask for.
     - medium
     - No design change. The internal behaviours are stated in the specification and checked by checkers bound into the tile's modules (``tests/checks/internal_checks``), which catch every survivor planted in the RTL but cannot run in the mutant check. The bank model now checks that both of its ports rise on one edge, which catches the inverted write clock in the mutant check (26 of 30). A new survivor after the RTL change below got a better special case.
     - ``tests/checks/internal_checks`` with the patches in ``tests/faults``, ``test=special``, the tile's ``mutants``
   * - T2
     - At 3 lanes the multiply-accumulate unit that serves one lane reads ``drain_data[1]`` of a one-entry array, and the rounding step indexes three entries with two bits. The RTL gives X there, and the tile's equivalence job took the RTL's X as a don't-care, so a netlist that differs there would have been proved equal.
     - medium
     - Every select names its entries, and the drain's pending registers load under one enable (commit ``37a0eef``). The equivalence job takes X as free and fails on any X of the reference.
     - ``tools/reference_findings.sh`` at 3, 4 and 5 lanes, tile equivalence in CI
   * - T3
     - The feed points of both IR-drop checks were typed in, several hundred for the tile. A change of strap pitch or bump map would leave the checks fed at points off the straps, and the drop figures would mean nothing.
     - medium
     - ``flow/feed_points.py`` writes both lists from the floorplan settings and the outlines, and ``make check-feed-points`` fails on a committed list that differs.
     - ``ci-feed-points``, the tile's ``edited_feed_point`` fault

Review of the 4-lane derivative
-------------------------------

The plan of the derivative was reviewed in the same way before it was built. The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - ``LANES`` = 3 is a localparam of the one package that both levels list. Overriding the tile's parameter in the engine is refused for a hardened block and leaves the spine at 3 lanes, and changing the package rebuilds release 1.0 at 4 lanes, past its outline goals. The test cases existed for 3 lanes only.
     - high
     - Each configuration has its own package (``rtl/mve_pkg.sv``, ``rtl/lanes4/mve_pkg.sv``), listed first in its own design descriptions. Every other RTL file is shared and unchanged, the modules keep their names, the cases are generated for each package, and the flow takes level and lane count from ``LANES``.
     - Release 1.0 rebuilt from the derivative's last commit with the checksums of its release record, and ``levels`` of ``mve_engine`` (run 020). The derivative's ``design`` and ``bench`` with 16-bit tile indices and 8 banks (run 019). ``tests/cases/check_generated.py`` for both sets.
   * - D2
     - At 328.32 um the release bump map at 43.2 um pitch lands seven VDD columns, the last feeding straps up to x = 292 um, while the east tiles' outer banks are centred near x = 324 um. The drop along M8 to them was estimated at about 3% against the engine's 2.5%.
     - medium
     - A bump map derived for the derivative's outline, nine columns at 36 um and eight rows at 50 um (72 bumps of each net), stated in the integration notes. The feed points of the engine's IR check are generated from it.
     - ``ir`` of ``mve_engine_l4`` (2.05% at most, run 019), the project's IR sum (2.40%), ``check-feed-points`` in CI
   * - D3
     - Between two rows of 28 um banks in a 95.04 um tile the band is 39.04 um, and the codebook macro is 42 um tall. The plan put it there.
     - medium
     - The codebook macro keeps its own column near the pin edge, as in release 1.0. Only the MACs and the result buffer sit between the lane rows.
     - The floorplan check of the placed derivative tile (``ci-flow-l4`` in CI), ``macros`` of ``mve_tile_l4``
   * - D4
     - At 146.88 by 95.04 um the tile holds its cells and macros at 54% with a margin of a few percent. The generator's next outline, 146.88 by 103.68 um, would grow the engine to 144,671 um2 with nothing in the limits to flag it.
     - medium
     - Outline goals of 14,000 um2 for the tile and 134,000 um2 for the engine in the specification's limits from the start.
     - ``goals`` of both derivative levels (13,959 and 133,324 um2, run 019), utilization in the floorplan check

Review of ECO 1
---------------

The plan of ECO 1 was reviewed in the same way before the patches were written, working through ordinary operation, each reset alone, the first access after each reset, scan and the budgets of a change on routed databases. The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - CB_WAITS cannot reach 65535 in a simulation. A drain waits for its set at most once, and each drain needs a set of its own, so 65535 waits take about 33.6 million cycles. A write only clears and nothing preloads a counter. The clear passes a synchronizer that the specification only bounds, so a bench at the ports cannot aim it at one ``clk`` cycle.
     - high
     - Both counters are one counter module, so the held value is tested through SAT_COUNT, which can add up to 4 a cycle and is cleared as it reaches 65535. CB_WAITS is cleared at small counts. The write is moved one ``clk`` cycle at a time against saturating beats, and every count is checked against the window of the interface specification. The same-cycle rule is an assertion in the counter module.
     - Runs ``clear_hold`` (a clear landing as SAT_COUNT reaches 65535, and a count held there), ``clear_rest`` (CB_WAITS cleared at a count of 1) and ``clear_sweep`` (96 splits, each count checked), the assertion ``clear_then_add`` of ``mve_event_counter``, and the planted faults ``held_ignores_clear``, ``hold_wraps`` and ``add_lost_on_clear`` (runs 024 and 025)
   * - E2
     - The first write's request rises at ring edge ``r0`` and the core clears within about four ``clk`` cycles. A second write to the same counter passes the node at least four ring cycles later, after the core has acted. Merged into the first handshake, it leaves the events of those four ring cycles, about 15 ``clk`` cycles and up to 60 saturations at 4 a cycle, in a count that it should have cleared.
     - high
     - A pending flag for each counter. A write during a handshake sets it, the pending clear is raised once the handshake is back at zero, and later writes merge into it. The interface specification bounds the delay of such a write (``w + 8``).
     - Run ``clear_repeat`` (two and three clears in a row to one register and to both, with a read at ``w + 11``, and three to CB_WAITS around a codebook wait), which fails with the planted faults ``merge_into_flight``, ``pending_never_raised`` and ``waits_merge_into_flight``, the last being the mutant that survived the ECO tile's first mutant run (run 025)
   * - E3
     - A clear of all eight tiles takes eight frames, so the tiles' counts split at points at least 21 ring cycles apart, about 95 beats at full rate. A count per layer was not defined against the operand stream, and CB_WAITS counts a drain's wait after the next layer's first beats.
     - medium
     - The interface specification gives the window in which a clear in a running stream splits each tile's count, and a sequence for counts per layer: clears after the layer's last result word, and the next layer's first beat one ring cycle after the last clear frame has left ``ring_out``.
     - Run ``clear_layers`` (the sequence at every tile, exact counts per layer) and ``clear_sweep`` (the split of each tile against the specified window)
   * - E4
     - DRC of the tile runs on a sample of its windows that the sign-off command draws. New cells go into free sites, which are the windows least likely to be drawn. Choosing draws to reach them would chase the command's sample.
     - medium
     - No draws are chosen for coverage. The ECO stage fails on any violation in the router's report and on an unplaced or overlapping cell, and the sign-off command's routing and placement checks hold every wire and cell. The run record says that the deck ran on a sample.
     - The ECO stage's router reports, ``frozen``, ``goals`` and ``drc`` of ``mve_tile_l4_eco1`` on the command's sample of 36 windows (runs 024 and 025)
   * - E5
     - The plan gave the bank clear after a core reset as 128 cycles in one place and 64 in another.
     - low
     - Both say 64 cycles for each bank, 128 for both, as the interface specification's reset section does.
     - The specification's reset section, and the core reset runs of the testbench

Review of the speed grade of 1.0 GHz
------------------------------------

The plan of the speed grade was reviewed in the same way before its first synthesis, working through the port budgets at a faster clock, the power of the IR checks, the room left for a grid fix, what the grade's changes could reach, and the rule for attempts that miss. The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The SoC's side of a port keeps its delay in picoseconds at a faster clock. Signed off against 400 ps of output delay, the engine could spend 565 ps before the result port while the SoC still uses its 445 ps, so the path runs 45 ps over and neither side sees it. The inputs lose 55 and 50 ps the same way.
     - high
     - The grade's limits keep 555, 500 and 445 ps and the ring's 2.0 ns. The path that this makes critical, ``res_ready`` into the collector, is named in the plan.
     - The grade engine's ``slack`` and port budgets, and flat timing (runs 029 to 033, where ``res_ready`` was the limiting class, and run 035)
   * - S2
     - The macros counted at 2.0 and 0.6 mW give about 133 mW for the engine's 72 against about 148 mW at 1.0 GHz, so the IR check passes at a drop that the part exceeds.
     - high
     - The grade's tile limits count 2.23 and 0.67 mW per macro, and the workload runs ``clk`` at 1.000 ns.
     - The grade's ``power`` and ``ir`` checks and the IR sum (run 035), and the tile's power of 79.06 mW on the workload at 1.000 ns (run 029)
   * - S3
     - Scaled by the clock, the engine's drop of 2.05% becomes about 2.28%, 91% of its share, and the plan froze the tile's pins and the bump map, which left no fix.
     - medium
     - Only the engine's abstract is frozen. An IR estimate at the first placement decides, and a level above 90% of its share gets a stronger grid inside what the abstract allows. A change of bump sites is listed as a miss, not made.
     - The estimate of run 028 (2.27% at the engine). The denser M8 mesh that it led to changed the engine's abstract, whose M8 straps are supply pins, and was set back (run 033). The grade's ``ir`` checks and the IR sum (run 035), and the comparison of the grade engine's views with ECO 1's (``make LANES=4 GRADE=1ghz compare-engine-views``)
   * - S4
     - A grade patch put into ECO 1's copy, a placement hook that moves station drivers, or a threshold list opened in the shared flow would change the derivative's and ECO 1's netlists and DEF, and only the release checksums would show it.
     - medium
     - The grade has its own source copy and patch folder, every grade setting is a setting of its levels, and ``make signoff`` compares the six released levels' netlists, DEF and SPEF with their release checksums.
     - ``make release-checksums`` in ``make signoff`` and its planted fault
   * - S5
     - A loop path 25 ps short after the placement and threshold work would, by one sentence, get an RTL patch and, by another, have a passing period recorded, which is a sign-off at another period and a sweep.
     - medium
     - The three attempts are named in advance. After a third miss the worst slack at 1.000 ns and the class of the limiting path stand in ``signoff/pending``, with 1.000 ns plus that slack as an estimate, and no level is signed off at another period.
     - The run records of the attempts (runs 030 and 031) and of the last repairs at the cause (runs 032 and 033)

Review of the spare base and ECO 2
----------------------------------

The plan of the spare base and of ECO 2 was reviewed in the same way before their first synthesis, working through the spare kit against the ECO's gates, the frozen table against a true metal-only change, the spare flops against the clock trees, chains and checks, the revision cells through synthesis and a re-strap, the BF16 overflow rule at its rounding edges, and the area, IR and outline budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Started from the routed tile after the hold ECO, which has no fill, ECO 2 either fills, and a frozen check of the base layers fails on a true metal-only change, or it does not, and the check compares a database that never went to masks. A start rebuilt in the same run also moves with any shared script.
     - high
     - The ECO stage and its ``[frozen]`` start are the spare tile's final, filled database, and the stage runs no fill, placement or repair step. The spare base's netlists, DEF and SPEF get checksums at its sign-off run, and ``make signoff`` compares the rebuild with them before ECO 2 runs.
     - ``runs/spare_checksums.sha256`` from run 040 with ``spare-checksums`` and its fault first in ECO 2's layouts; the ECO 2 tile's ``frozen`` check (base layers, ports, pins, pin order, outline, clock tree) and its goals of no cell added, removed, moved or resized (run 042)
   * - M2
     - A fallback let the BF16 flag take one more register stage, so an INT8 saturation that reached the counter at t+11 would arrive at t+12, and ECO 1's window run with the clear at t+12 would read 1 where the specification says 0.
     - medium
     - The flag is formed in L4 beside the INT8 flag and enters the same register. No stage is added, and a timing miss after three attempts in metal would be listed, not fixed by a stage, resizing or new cells.
     - ECO 1's clear runs unchanged in ECO 2's bench, ECO 2's ``overflow_clears`` run, and the stage's timing, met at the first mapping (run 041)
   * - M3
     - For revision 1, four of the eight revision cells drive nothing, so synthesis deletes them, and the tie repair replaces each loaded tie cell by a new one at its load. ECO 2 then finds nothing to re-strap, while the bench and equivalence still pass at the spare base.
     - medium
     - The wrapper's cells are kept in synthesis and kept from dead-logic removal and the tie repair from the netlist's first read on, and fixed side by side once the taps stand. Every cluster's tie-low is fixed at insertion. The spare check requires both cells of every bit side by side with the chosen one driving the read logic.
     - The spare check on both spare levels and its fault with a revision cell removed (runs 037, 040), and the re-strap of bits 8 and 9 in ECO 2 with the check at revision 2 (run 041)
   * - M4
     - A spare scan flop has its clock on the tree, its scan enable on ``scan_en`` and its scan input and output in a chain, so the rule "every spare input tied, no output loaded" fails on each of the 74 spare flops of a tile, and at ECO 2 on every spare used.
     - medium
     - The rule is per pin: logic spares have their inputs on the tie-low and no load, flops have D on the tie-low and clock, scan enable and chain connected. At an ECO level the spares that the ECO's record names as used are held to that record.
     - The spare check at the spare tile and engine with its moved, floating and missing faults (runs 037, 040), and at the ECO 2 tile with 32 used spares held to the record (run 041)
   * - M5
     - A wrong patch that counts only token 0 passes every run built from token 0 overflows, and the runs that expect no count pass on the spare base, which counts nothing in BF16, so they can never fail.
     - medium
     - Runs for token 1 alone and for lanes other than lane 0, the tie case 0x7F7FFFFF plus 2^103 (counted) and its neighbour plus 2^102 (not counted), and each no-count run seen to fail on a planted wrong patch.
     - ``eco/eco2/bench_faults.sh``: every count run failed on the spare base's RTL and every no-count run on ``counts_any_infinity`` or ``counts_before_rounding`` (PASS, 24 of 24 results); ``ring_overflows`` in the ECO 2 tile's sign-off bench (run 042)
