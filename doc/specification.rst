Muscari-MVE specification
=========================

Muscari-MVE is a matrix-vector engine for weights quantized to 4-bit codebook indices. It is one of two engines in an edge language-model SoC, where it streams the indices from LPDDR and applies them to activation vectors during decode. Every output channel has a 16-entry BF16 codebook. The engine works in two stages, after *A 28nm 97.23 TFLOPS/W Pipelined Two-Stage-Aggregation Compute-in-Memory Macro for Edge-LLM Inference and Fine-tuning* (section II.A for the two stages and the ping-pong banks, section II.C for the adder split between one BF16 and two INT8 operands). In stage one, every activation step adds the activation into the group sum that the channel's index selects. In stage two, at the end of a reduction, the 16 group sums of each channel are scaled by their codebook entries and added up. The paper's gain-cell circuits (its section II.B) do not apply here, since our group sums live in SRAM banks and the adders are standard cells.

The engine is built in ASAP7 for 0.9 GHz as two levels. The tile ``mve_tile`` is a hardened partition placed 8 times, and the top ``mve_engine`` holds the spine logic and the 8 tiles. The ports, registers and arithmetic are in the interface specification, which is the reference for verification. This page gives the design behind it.

Main figures
------------

Release 1.0 has 3 lanes per tile. The 4-lane derivative is built from the same RTL with its own package (see Lane count), and every figure not in this table is the same for both.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - 4-lane derivative
   * - Levels
     - ``mve_tile``, ``mve_engine``
     - ``mve_tile_l4``, ``mve_engine_l4`` (same modules)
   * - Core clock
     - 0.9 GHz (1.111 ns), SS corner (0.63 V, 100 C), 5% OCV
     - the same
   * - Ring clock, scan clock
     - 200 MHz and 100 MHz, asynchronous to the core clock
     - the same
   * - Tiles, lanes, channels
     - 8 tiles, 3 lanes per tile, 4 channels per lane, 96 channels
     - 8 tiles, 4 lanes per tile, 128 channels
   * - Throughput
     - one operand beat per cycle (24 weights applied to 2 or 4 tokens) for ``N`` of 128 or more
     - one beat per cycle with 32 weights
   * - Macros
     - per tile 6 ``fakeregfile_64x64`` banks and 1 ``fakeram7_256x32`` codebook, 56 in all
     - per tile 8 banks and 1 codebook, 72 in all
   * - Cells
     - planned about 26,000 per tile, 13,000 in the spine and 221,000 in all; the trial synthesis gave 28,072 per tile at 3 lanes by synthesis's cell report, macros included (see Lane count)
     - 32,006 per tile and 10,537 in the spine at its first synthesis, 266,585 in all, by synthesis's cell report, which counts the macros (the sign-off command's ``synth_cells``, without them, reads 31,997 and 10,529)
   * - Outline
     - at most 12,000 um2 for the tile and 116,000 um2 for the engine
     - at most 14,000 um2 and 134,000 um2 (146.88 by 95.04 um and 328.32 by 406.08 um)
   * - Operand latency
     - 5 cycles from the port to the bank read in every tile (6 allowed)
     - the same
   * - Lane accumulate loop
     - 4 cycles
     - the same

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source ports
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - ``func``
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns
     - ``func``
   * - ``scan_clk``
     - ``clk`` and ``ring_clk``
     - 10.0 ns
     - ``shift``

There are no clock muxes. In scan shift the SoC drives the scan clock on both clock ports, so the constraints of the ``shift`` mode create one clock ``scan_clk`` on both. In ``func`` mode ``scan_en`` is 0 by case analysis. In ``shift`` mode ``scan_en`` is timed as an input, so its buffer tree is timed too.

Every register has a synchronous reset or none, because the kit's scan flops have no asynchronous reset. The engine synchronizes ``rst_n`` into ``clk`` and ``ring_rst_n`` into ``ring_clk`` with two-stage synchronizers, and each reset also into the other clock. The synchronized resets reach the tiles through the spine pipeline, so the tile's resets are synchronous inputs and every tile leaves reset in the same cycle. What a reset of one domain alone does is given in the interface specification.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``mve_clock_gate``, with their test enable on ``scan_en``. We gate each lane's pipeline while no beat is in flight in it, each multiply-accumulate unit while it neither drains nor holds results, and the buffer entries on their write enables.

Data flow
---------

An operand beat carries 24 indices, one per lane, and a 32-bit activation field. It moves through six registers from the port to the bank:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - E0
     - port input register
     - south end of the spine
   * - E1
     - operand buffer output (fall-through FIFO of 8 entries)
     - south end of the spine
   * - E2
     - trunk register of the row
     - along the trunk
   * - E3
     - row station register
     - beside the row
   * - E4
     - tile input register
     - tile's pin edge
   * - E5
     - bank read address
     - lane's bank

From E0 to E5 is 5 cycles, which leaves one cycle of the 6 allowed for the floorplan. Every tile passes exactly two spine registers. For rows 2 and 3 the trunk register sits about halfway along the trunk, and for rows 0 and 1 both sit near the row, so no hop is longer than about 200 um. The spine is a valid-qualified pipeline without back-pressure. Only the issue logic at the buffer's output stalls, for the first beat of a block whose bank is busy, and then every tile stalls together.

The beat counter sits at the port register. At a block's first beat it latches MODE and ``N`` from the core's copy of the ring registers, and the block carries them to its end. Each beat leaves the buffer with ``channel = k mod 4``, ``mode``, ``bank`` (the block number modulo 2) and ``last``.

Lane
~~~~

Each lane has two ``fakeregfile_64x64`` banks used ping-pong. One accumulates while the other is drained and cleared. The word address is ``{channel, index}``, and every write is a whole word. The accumulate pipeline has four stages around the loop:

- L1. The bank's read data arrives, the bypass picks the newest sum in flight for the same bank and address, and the exponents are compared.
- L2. The smaller operand is aligned.
- L3. A 32-bit adder, split at bit 16 in INT8 mode, adds and counts leading zeros. Each lane has two of them, one for each half of the word.
- L4. The sum is normalized and rounded, or saturated in INT8 mode. The result register drives the bank's write port, which writes at the next edge.

A sum comes back to L1 four cycles after it entered, which is four beats, the distance between two beats of one channel. Gaps in the stream make the distance longer, so the bypass compares ``{bank, channel, index}`` of the read with the result register and the write register (the word written at the edge that sampled the read) and takes the newer. The bank bit is part of the compare because the first beats of a block meet the last beats of the previous block, which went to the other bank. A read never depends on a write sampled at the same edge.

Drain and multiply-accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the last beat of a block has been written, the lanes swap banks and the tile drains the full one. Each tile has two multiply-accumulate units. Unit 0 serves lanes 0 and 1, and unit 1 serves lane 2. In general unit 0 serves the first ``ceil(L / 2)`` lanes and unit 1 the rest. A unit reads one word per cycle in BF16 mode and one word per two cycles in INT8 mode, walking the channel fastest and the index next, so an accumulator recurs every four cycles like the lane loop. Each datapath multiplies an FP32 sum by a BF16 entry and adds the product into one of 16 accumulators. The drain clears every word one cycle after reading it, through the bank's write port.

The codebook macro holds two sets for the tile's 16 channels at address ``{set, channel, index[3:1]}``, with the odd and even entries in one word. A unit reads an entry pair when it meets an even index and keeps the four odd entries for its channels. Unit 1 starts one index row (four words) after unit 0, so their reads alternate and together need one read per cycle at most. Codebook writes come first, and the drain waits on a conflict.

Results enter the tile's 8-word result buffer in the order lane 0, 2, 1, so the two units' lanes alternate. A unit that finishes early keeps its results, and stalls when an accumulator it needs still holds one. When every lane's bank has been read and cleared, the tile pulses ``drain_done``.

Result collection
~~~~~~~~~~~~~~~~~

The tile pulses ``res_push`` for every word that enters its result buffer. The collector at the south end counts the words of each tile and pulls them in the fixed order 0 to 7, at most one pull per cycle and only for counted words, so no answer is ever empty. A pull travels north beside the operand beats, the tile answers one cycle after it samples the pull, and the answer comes back south on a shared bus that the stations merge with an OR. The collector's 16-word output buffer pulls only while it has room for every answer in flight.

Register ring
~~~~~~~~~~~~~

The ring is 8 data bits and a valid bit on ``ring_clk``, with one register per node. The ring master at the south end of the spine holds MODE, BLOCK_N and STATUS. Every tile's node holds TILE_ID, SAT_COUNT and CB_WAITS. Values cross between ``ring_clk`` and ``clk`` through ``mve_crossing``, a four-phase request and acknowledge with held data that repeats without pause. Its receiving side restarts only while both sides are in reset, as its own clock sees them, so a reset of either domain alone leaves the handshake running.

Sizes and margins
-----------------

- Operand buffer. The credit loop is 4 cycles inside the engine (buffer pop, credit register, port, port register) and at most 4 outside, so 8 entries keep full rate.
- Drain length. Unit 0 drains two lanes of 64 words, so 128 cycles in BF16 mode and 256 in INT8 mode. Codebook writes take 2 cycles in 8 of the macro at full rate, which stretches the drain to about 200 and 300 cycles. A block at ``N`` = 128 lasts 512 cycles, so the bank is free well before it is needed again.
- Codebook port. A set is 384 beats (``128 L``) and serves one block of ``4N`` beats, so at ``N`` = 128 the codebook port runs at three beats in four cycles. Its credit loop is sized like the operand port's, so it can run at full rate to catch up after a late set.
- Result port. A block gives 96 (BF16) or 192 (INT8) words, at most 38% of the 512 cycles of a block at ``N`` = 128.
- Collector. A pull's round trip is 7 cycles (pull register, two station registers, tile input and output registers, two station registers), so the 16-word buffer keeps at least 7 entries free and moves one word per cycle.
- Status crossing. The four-phase handshake needs two synchronizer stages each way. From the core's load, the ring side captures and raises the acknowledge at the third ``ring_clk`` edge. The core sees it and drops its request within the next ring cycle, since 4 ``clk`` periods fit in one ``ring_clk`` period. The acknowledge falls three ring edges later, and the core loads again within the ring cycle after that. A round trip is therefore 6 ``ring_clk`` cycles, or 8 with every synchronizer resolving late, below the 10 cycles that a frame needs from the master to ``ring_out``.

Lane count
----------

Lanes per tile set the size. The plan had 4 lanes, and the requirements accept 3 to 5 after a trial synthesis, with the index width, the codebook macros and the throughput following. The RTL package ``mve_pkg`` sets ``LANES`` in one place, and the tile and the spine take every width from it. We synthesized the tile at each value with the project's synthesis settings (SS corner, 1.111 ns):

.. list-table::
   :header-rows: 1

   * - Lanes
     - Tile cells
     - Without buffers, inverters and ties
     - Registers
     - Macros per tile
     - Engine cells (estimate)
   * - 3
     - 28,072
     - 22,195
     - 6,308
     - 7
     - about 234,000
   * - 4
     - 32,759
     - 25,472
     - 6,930
     - 9
     - about 272,600
   * - 5
     - 35,496
     - 28,171
     - 7,560
     - 12
     - about 295,000

The engine figure is eight tiles and the spine (10,527 cells at 4 lanes, scaled by the index bits for 3 and 5). The size targets are these estimates. The sign-off configurations carry a cell setting of twice each level's estimate (52,000 for the tile and 26,000 for the spine) as a ceiling and not as a target, because synthesis settings alone move a count by half. Three lanes come nearest the planned 26,000 cells per tile and 221,000 in all, so the design uses ``LANES`` = 3. Each tile then has 6 banks and one codebook macro, 56 macros in all, and a beat carries 24 indices. The two multiply-accumulate units stay, because a unit's drain of two lanes already fills most of a block at ``N`` = 128 in INT8 mode. The run record of the trial synthesis has the details.

Derivative with 4 lanes
~~~~~~~~~~~~~~~~~~~~~~~

The SoC plans for 4 lanes per tile, so that a beat carries 32 indices on the full 160-bit operand stream. We build that configuration as a derivative beside release 1.0, from release 1.0's frozen RTL. A hardened block cannot take a parameter override, so the lane count comes from the package, and each configuration has a package file of its own (``rtl/mve_pkg.sv`` and ``rtl/lanes4/mve_pkg.sv``, identical but for ``LANES``), listed first in its own design descriptions. Every other RTL file is shared. The modules keep their names, so a chip uses one configuration, and ``make LANES=4`` builds the derivative's levels in folders of their own. The test cases are generated for each lane count.

At its first synthesis, with the settings of release 1.0, synthesis's cell report gives the derivative's tile 32,006 cells (6,930 registers, 6,739 um2 with the macros) and its spine 10,537 cells (5,321 registers), so the engine comes to 266,585 cells against the planned 221,000, as the trial above foresaw. These counts include the 9 macros of each tile and the 8 tiles of the spine. The sign-off command counts standard cells alone (``synth_cells``): 31,997 for the tile and 10,529 for the spine (run 019). Neither level was padded or cut. Both MACs of a tile serve two lanes, and in INT8 mode each drains its second lane after its first. At ``N`` = 128 the last result word of a block leaves 461 to 464 cycles after the edge that samples its last beat, depending on the phase of the codebook stream, within the next block of 512 cycles, and the beat rate stays at 100%. Clocks, modes, port budgets, the operand path, the accumulate loop, the IR split and the layer rules are those of release 1.0. The outline, the tile's floorplan and the engine's bump map follow from the lane count, as given below and in the integration notes.

Floorplan
---------

The engine is a rectangle of about 300 by 400 um. A spine about 35 um wide runs north to south in the middle, and its southern part holds the operand buffer, the codebook fan-out, the collector and the ring master. The plan gave them the southern 120 um. Placed without a fence, the operand buffer, the fan-out and the ring master stay there, and the collector settles between rows 0 and 1 (about 122 to 148 um from the south edge), beside the station that merges the result bus, so the floorplan allows these units the southern 155.52 um (18 steps of 8.64 um). The engine's ports sit on the south edge across the spine, facing the NoC. Four rows of tile pairs sit on either side, row 0 in the south. East tiles are placed R0 and west tiles MY, so every tile's pin edge (its west edge in R0) faces the spine. Channels between rows are at most 10 um.

The tile is about 3:2, wider east to west, so the spine stays short. The plan's first estimate, for 4 lanes, was about 4,000 um2 of cells and 2,224 um2 of macros, or about 132 by 88 um at 54% utilization. At 3 lanes the trial synthesis gave 4,088 um2 of cells and 1,720 um2 of macros, which at 54% needs about 10,760 um2 of core. Its width is a multiple of 8.64 um, the least common multiple of the site width and the pitches of the vertical layers, so a mirrored copy stays on every track grid. Each lane's two banks face each other (one R0, one MY) across the lane's datapath. Lanes 0 and 1 sit along the north edge and lane 2 along the south edge, with the multiply-accumulate units and the codebook macro between them and the boundary registers at the pin edge. Macros touch the core edge or leave at least 14 um, so no short row loses its taps. The floorplan scripts derive the final sizes from the synthesized area.

The derivative's tile keeps this structure at 146.88 by 95.04 um (13,959 um2, 52.2% from synthesis). Lanes 0 and 1 sit along the north edge and lanes 2 and 3 along the south edge, each with its two banks facing across its datapath, and the codebook macro keeps its own column near the pin edge, because the 39 um band between the lane rows is lower than the 42 um macro. The multiply-accumulate units and the result buffer sit in that band. The derivative's engine is 328.32 by 406.08 um, with the same 34.56 um spine and 8.64 um channels, and its station bands and bump map are set for its outline in ``flow/floorplan.toml``.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - M1 to M5
     - signals, M1 and M2 rails, M5 straps and supply pins
     - spine and channels only
   * - M6
     - signals on two tracks in three
     - one track in three over the tiles, and the power via landings on those tracks
   * - M7
     - none
     - spine and channels, and over the tiles only the power via landings in fixed columns
   * - M8, M9
     - none
     - power mesh

The SoC's NoC crosses the tiles on M7, so the top uses M7 only over the spine and channels. The tile leaves every third M6 track free by routing blockages that its LEF does not show, and puts no power on M6, because even the narrowest wide M6 strap would cover reserved tracks. Its supply pins are its M5 straps. The top's M8 straps reach them through via stacks whose M6 pads sit on reserved tracks and whose M7 pads sit in fixed power columns, listed in the integration notes so that the NoC routes M7 between them.

A tile fed only from its edges would not work. M5 straps fed at the north and south edges drop about 2.6 mV divided by the metal share of one net, for the tile's 67 mA, so 0.5% would take half of M5 for each net. The static IR drop limit of 3% is therefore shared as 0.5% in the tile and 2.5% in the engine. The tile's share is checked with its sources where the engine's via stacks land on its M5 straps, so the drop along the straps between stacks counts in the tile. The engine's share is checked from bump sites on M9 and contains the via stacks. For power we count 2.0 mW for each 64x64 macro and 0.6 mW for each 256x32 macro. The SRAM views are typical-only, so macro timing carries a 10% derate and every figure that rests on them is an estimate.

Timing plan
-----------

The slow corner is SS (0.63 V, 100 C) with 5% OCV, 35 ps of setup and 8 ps of hold uncertainty. Hold is also checked at FF. SLVT is held to 25% of cells at each level, so RVT is the first threshold (flops and clock buffers), LVT the second, and SLVT is given only to paths that still fail. The tile's SRAM clock pins join the register tree after the tree is built, so the bank inputs do not need long hold chains. The engine is timed flat with each tile's netlist and parasitics, because the station-to-tile ports and the ring hops show hold only there.

The station gets 40% of the period on the tile's inputs and 40% on its outputs, so the tile sees 444 ps of input and output delay. The integration notes give the tile's budgets in full.

Verification
------------

The reference model in ``model/`` is bit exact, and writes the expected results of the testbench's cases into ``tests/cases/``. The self-checking testbench in ``tb/`` is written from the interface specification. Its runs cover a sustained INT8 workload at ``N`` = 128 that reports the beat rate, mode changes, small ``N``, back-pressure and credit gaps, late and early codebook sets, FP special values and saturation, each reset alone in mid-traffic with an access in the first cycle after it, ring register access, and a single block with nothing after it. The design review table lists the test or run that covers each finding.

Internal behaviours
~~~~~~~~~~~~~~~~~~~

Some behaviours of the tile save power or are hidden by a later stage, so no port shows them. We state them here, and the testbench checks them from inside the tile:

- Lane clock gate. A lane's pipeline clock has a rising edge in a cycle exactly when the lane takes in a beat, holds one in a stage from L1 to the register that writes the bank, is in reset, or has ``scan_en`` high. A lane with nothing in flight receives no clock edge.
- Bank write. A bank writes the word on its write port at the rising edge of ``clk`` that samples the write. A read sampled at the same edge returns the word from before that write.
- Alignment. In L2 of every adder, in the lanes and in the multiply-accumulate units, the lost-bits mask covers exactly the bits of the smaller operand's 27-bit field (the mantissa and three places below it) that the alignment shift drops, which are the bits below the shift. A shift of 27 or more drops the whole field. The sticky bit is the OR of the dropped bits.
- Result slots. A multiply-accumulate unit flags a result slot ready once for each last product (index 15) of that slot, after that product has been added into the slot's accumulators. From then until the slot is popped, its accumulators do not change.

The checks are bound into ``mve_lane``, ``mve_bank_ram``, ``mve_lane_adder`` and ``mve_mac``. They run with the testbench's own file list, in all of its runs on the RTL of the engine and in both simulators. The sign-off command's bench leaves them out, because it accepts no bench that binds into the design. They do not run on netlists either. A netlist of the tile is one flat module, so the gate-level runs and the mutant check have no instance for them to bind into.

RTL freeze
----------

The RTL was frozen at commit ``ff89017``. At that point the testbench's 12 runs pass in both simulators, every line and branch of the RTL is covered (100% at both levels, with three exclusions that carry their reasons in the sign-off configurations), the engine's mutants pass, and the tile's first whole sign-off run showed no failure that the RTL causes. A later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and its commit names that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``4171522``
     - ``mve_mac`` holds a lane's first drain word while either result slot of its channel is unread, in both modes
     - a failing test: an INT8 block followed by a BF16 block, with result back-pressure that fills a tile's result FIFO at the last step of an INT8 lane, returned wrong words and then hung, because the BF16 hazard checked the even slot only
   * - ``37a0eef``
     - ``mve_mac`` selects its lanes' drain data and the rounding step's exponent and range flags by naming each entry, and ``mve_drain`` loads its pending block and its wait flag under one enable each
     - a review finding: at 3 lanes the unit that serves one lane read ``drain_data`` past its single entry (and at 5 lanes past its third), and the rounding step indexed three entries with two bits. The RTL gave X there, the reference synthesis reported it, and the tile's equivalence job had to take the RTL's X as a don't-care. The drain's two pending registers were written under two exclusive conditions, which the reference also gave an X default. After the change the reference synthesis reports no X at 3, 4 or 5 lanes, at either level, and the equivalence job takes X as free
   * - ``0006a33``
     - ``mve_crossing`` restarts its receiving side only while both sides are in reset, each as its own clock sees it. The ring master's status flag and the tile node's hidden flag follow the core reset alone
     - a failing test: after a core reset alone, block 0 ran with the MODE and BLOCK_N of before the reset, and after a ring reset alone a status read in the first cycle returned a copy 40 ring cycles old
   * - ``a81d3b1``
     - ``mve_crossing`` loads the held word in every cycle in which it sees the request, and with ``CLEAR_ON_SOURCE_RESET`` clears its copy while it sees the sending side in reset. The tile node's status crossing clears its copy in a core reset in place of the hidden flag, so SAT_COUNT and CB_WAITS show the first count after the reset one ``ring_clk`` cycle sooner
     - a sign-off finding: after ``0006a33`` the held word cannot change while the request is seen, so the acknowledge term of the capture enable changed no output under the interface's reset widths. The tile's mutant check drew it and kept it as a survivor, 25 of 30 against the bar of 26

Four mutants of the tile's present draw change no output at the ports: a lane's clock gate held open, a sticky bit that decides no rounding (proved equal to the true adder over the pipeline's depth), and two result slots flagged early that the result writer never reads before they land. No port test was found for them. The tile catches 26 of 30, the bar, at every tile level.

The internal behaviours above catch each of them, and a bank's write clock inverted, when the mutant is planted in a copy of the RTL, in both simulators:

- Lane clock gate held open. The lane gate check fails in every run as soon as the checks are switched on after reset, with lane 2's gate alone as with every lane's.
- Bank write half a cycle early. The bank write check fails in the back-pressure run, where a gap of one cycle puts a read and a write of one word on the same edge. It fails there with lane 2's bank 1 alone as with every bank.
- Sticky mask bit. The alignment check fails at the first shift of 27 or more in 11 of the 12 runs, also with the bit stuck only in the drawn adder (unit 1, path 0). The adders' outputs do not change, as the proof showed.
- Landing condition stuck at 1 in unit 1. The result slot check fails in 11 of the 12 runs, at the first flag raised with no last product of its slot issued.
- Slot 3 of unit 0 flagged when slot 2 lands. The result slot check fails in 11 of the 12 runs. In BF16 blocks the flag rises with no last product of slot 3 issued, and in INT8 blocks the slot's accumulators change after the flag. Slots 1, 5 and 7 give the same result.

The ``ring`` run sends no blocks, so it catches only the first of these. The mutant check cannot use these checks: it simulates the flat netlist of the tile, where no module is left for a checker to bind into, and the sign-off command accepts no bench that binds into the design. They run in the project's own runs of the testbench. The simulation model of the bank macro, which stays an instance in the flat netlist, reports an error when a rising edge of ``wclk`` is not also a rising edge of ``rclk``, because the bank write above holds only while both ports share the clock edge. With one bank's write clock inverted it fails in every run, in both simulators, so the mutant check catches that mutant.

The control draws of release 1.0's tile, ECO 1's tile and the grade's tile leave one survivor in the node's status crossing, ``!destination_rst_n`` inverted in the restart term, and catch 18, 16 and 16 of 20, above their bar of 14. This mutant is not equal to the RTL. After a core reset of exactly the minimum width its status handshake can run one ``ring_clk`` cycle apart from the RTL's, which ``crossing_reset_term`` in ``tests/proofs`` shows, but its copy stays within the age bound of the interface specification. The reset run with core resets of minimum width therefore passes on it, and its planted fault (``crossing-restart-term`` in ``tests/faults``) is a listed miss.

ECO 1
-----

ECO 1 makes SAT_COUNT and CB_WAITS of every tile clearable by a ring write, and adds a revision field to TILE_ID, on the derivative only. The interface specification gives the registers, the clear requests, every delay with its derivation, and the rules for software (section "ECO 1: clearing the tile counters"). It is a late functional change to signed-off layouts, so the derivative of release 1.1 and release 1.0 stay as they are. Their RTL, testbench, flow and scripts do not change, and make rebuilds them to the checksums of their release records.

Design
~~~~~~

The change is four patches in ``eco/``, to the RTL, the model, the case generator and the testbench. make applies them to a copy of the sources under the build folder, and the ECO levels ``mve_tile_l4_eco1`` and ``mve_engine_l4_eco1`` are built from that copy (``make LANES=4 ECO=1``).

- ``mve_event_counter`` holds a 16-bit count that saturates at 65535. Both counters are instances of it. A clear loads the cycle's events, so the clear comes first and the events are added, and an assertion in the module checks that rule. The count's pre-ECO next value stays a net of its own, with the clear applied after it, so the routed tile's sum logic stays in use.
- ``mve_clear_crossing`` carries one counter's clear from ``ring_clk`` to ``clk``: a four-phase request and acknowledge handshake through two ``mve_sync`` synchronizers, with the pending flag on the ring side.
- ``mve_ring_node`` decodes writes to its registers 1 and 2 at the header and raises the clear when the third beat passes. Its ring side drops requests and pending flags in a ring reset and while it sees the core in reset. TILE_ID reads revision 1 in bits [11:8].

The patch adds 16 flops to each tile: 10 on the ring side (two write targets, and a request, a pending flag and two acknowledge synchronizer stages for each counter) and 6 on the core side (two request synchronizer stages and an acknowledge for each counter). The 32 counter flops stay where they are, under the names of the counter module.

Layout
~~~~~~

No tool computes the patch. The ECO stage starts from the derivative tile's routed database after its hold ECO. It compares the netlist of that database with the patched RTL synthesized alone, register by register, and copies into the database the cones of the new registers and of the registers whose next-state function changed. Where a net of a copied cone has the function of a net that the database already has, over the same registers and ports, the copy stops and that net is used. Functions are compared by simulation with random words, and the sign-off command's equivalence check proves the result against the synthesized netlist. The new flops become scan flops and join chain 7 (``ring_clk``) or the nearest ``clk`` chain, and their clock pins join the nearest leaf net of their clock. New cells go into free sites with every start cell locked. The touched nets are routed incrementally, the touched paths are repaired for setup and hold, and fill and GDS follow. The outline, pins, pin order, macros, power grid and clock tree, but for the new sinks, stay as they are. The stage fails on any violation in the router's report and on an unplaced or overlapping cell.

The engine's RTL, netlist and layout do not change. It takes the ECO tile's views, its routed database is reported and streamed again with them, and its scan chains grow by the tiles' new flops. A miss at a tile port in flat timing is fixed in the tile.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

The sign-off configurations of both levels hold the derivative's limits and a ``[frozen]`` table whose start is the derivative's routed database after its hold ECO. Our own goals for the tile were set from the patch's synthesized cones before the first ECO run, and are not raised after a run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Goal
     - Derivation
   * - ``cells_added``
     - at most 187
     - The cone copy of the patch adds 89 cells (16 scan flops and 73 gates) and reuses 58 nets of the routed tile, with no start cell left dead (its report before any layout step). We allow two repair cells, buffers or delay cells, for each of the 49 new and changed end points (16 new flops, 32 counter bits and ``high_byte[0]``), 98 in all.
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are placed
   * - ``cells_removed``
     - 0
     - the copy reuses the start database's nets, so no start cell loses its loads
   * - ``nets_rerouted``
     - at most 510
     - The copy adds 89 nets and adds loads to 58. The 33 changed end points leave their old data nets, the 16 new flops join at most 16 clock leaf nets and split 16 scan chain links, and ``scan_en`` gains 16 loads, so 213 nets are touched. Each of the 98 repair cells adds a net and splits one (196). A quarter more, 102 nets, is allowed for neighbours that the router rips up to clear its violations.

Verification of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

The testbench patch adds six runs, each checked against the interface specification's bounds and windows and written by someone other than the author of the RTL patch. ``clear_rest`` reads TILE_ID's revision at every tile and clears each counter at rest, CB_WAITS at a count of 1. ``clear_sweep`` clears the eight SAT_COUNT registers in a saturating stream twelve times, each time one ``clk`` cycle later against the ring, and checks every count against its tile's split. ``clear_repeat`` sends two and three clears in a row to one register and to both, and three to CB_WAITS of one tile with a codebook wait counted between the first two clears and the third. ``clear_resets`` clears around a core reset and a ring reset and accesses the ring in the first cycle after each. ``clear_layers`` follows the per-layer sequence at every tile with exact counts, and ``clear_hold`` clears SAT_COUNT as it reaches 65535. The released runs pass unchanged on the patched RTL, but for the TILE_ID value that ``ring`` reads, and the workload still runs at the full beat rate.

Each new run was first seen to fail on the unpatched RTL and on wrong patches planted in a copy (``eco/faults``). A write merged into a handshake in flight fails ``clear_repeat``, and a clear that drops the events of its own cycle fails the sweep, the repeats, the resets and the held count. The sign-off bench holds at most 12 runs, so the ECO level's list takes the six clear runs as one run, ``clears``, in place of ``single``. The project's own run of the testbench at the ECO level runs all 13. Equivalence proves the ECO tile's layout against the patched RTL synthesized alone, and the ECO tile's mutants are drawn from the patched RTL.

Spare base
----------

The SoC's next tape-out of the 4-lane engine takes a new base for changes in the metal layers alone: ECO 1's function built from synthesis at 0.9 GHz on the derivative's floorplans, with clusters of spare cells spread by the data flow and with TILE_ID's revision bits in cells that a metal change can re-strap. Its levels are ``mve_tile_l4_spare`` and ``mve_engine_l4_spare`` (``make LANES=4 SPARE=1``). Their sources are a copy made by applying ECO 1's patches and then the patch in ``spare/``, and every spare setting is a setting of these levels, so the eight released levels keep their netlists, DEF and SPEF at the checksums of their release records. The locked bench judges the spare base as ECO 1's function, with TILE_ID[11:8] reading 1. The engine's pins take the derivative's routed shapes before the pin placer runs and its M8 mesh is the derivative's, so its abstract equals ECO 1's.

Spare clusters
~~~~~~~~~~~~~~

A cluster is one kit of cells for the changes that a block like this takes late: register fields, enables, flags, selects and small compares.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``NAND2x2``, ``NOR2x2``, ``INVx2``, ``AO22x2``
     - 2 each
   * - ``AND2x2``, ``OR2x2``, ``OA21x2``, ``XOR2x2``, ``XNOR2x2``, ``BUFx4``
     - 1 each
   * - ``SDFHx2`` (scan flop)
     - 2
   * - ``TIELOx1``
     - 1

All are RVT at x2 where the library has the strength, 17 cells and 9.2 um of row. A lane adder's overflow term of ECO 2 takes four two-input gates, so one cluster serves one adder with room left.

The placement hook finds each cluster's place by query from the floorplan settings (table ``[spares]``), where the logic that it may serve lies after global placement: the median of the instances that a name pattern matches. A pattern with a count above one is cut into that many parts along the longer side of its spread.

.. list-table::
   :header-rows: 1

   * - Level
     - Places
     - Clusters
   * - tile
     - the L4 stage of each lane's two adders, two each
     - 16
   * - tile
     - the accumulate adder of each multiply-accumulate unit
     - 4
   * - tile
     - the saturation counter, the codebook-wait counter, the ring node (``ring_clk``), the codebook control and the result buffer
     - 5
   * - tile
     - a grid of 25 um over the rest of the logic, at points with at least 60 cells within half a step and no cluster within 10 um
     - 12
   * - engine
     - the result collector and the operand buffer, four each by size; the codebook fan-out, two; the ring master (``ring_clk``), one
     - 11
   * - engine
     - each station stage, at its registers' median x in the middle of the stage's band, where the placement hook moves the registers
     - 8

The tie-low cell of a cluster is fixed at the free site nearest the planned place, and the other 16 cells go beside it for detailed placement to legalize. Every spare and tie net is marked dont-touch once the chains are stitched, so that timing repair leaves them as they are.

Pin rule
~~~~~~~~

- A logic spare has every input on its cluster's tie-low net and no load on its output.
- A spare flop has D on the tie-low net, its clock pin on the root net of its domain, so that the clock tree makes it a sink (``clk`` in the lane, MAC, counter and grid clusters and in the engine's spine clusters, ``ring_clk`` at the ring node and the ring master), its scan enable on ``scan_en``, and its scan input and output in a chain of its domain. The spares go in before the chains are stitched, so the stitch links them by place like every other flop. Using one later changes no clock tree and no chain.
- The sign-off command's structure and equivalence checks pass with the spares in the netlist, so nothing is listed for them.

``flow/check_spares.py`` holds every cluster of the placement record to its planned place (6 um), every spare pin to the rule, and the revision cells to the rule below. It runs in CI on the placed tile and in ``make signoff`` on the final, filled databases of both levels, and it fails on a moved, a floating and a missing spare and on a removed revision cell (``make LANES=4 SPARE=1 check-spares-faults``). At an ECO level the spares that the ECO's record names as used are held to that record instead.

Revision cells
~~~~~~~~~~~~~~

TILE_ID[11:8] comes from ``mve_revision_cells``: one TIEHI and one TIELO cell per bit, and the bit's net taken from one of them by the parameter REVISION. Half of these cells drive nothing, and a flow deletes an unloaded cell and its tie repair replaces a loaded tie cell by a new one at its load, so the wrapper's cells are kept in synthesis (attribute ``keep``) and marked dont-touch, with their nets, from the netlist's first read on. The tie repair then passes them by. They are fixed side by side in one row, bit 8 first and the tie-high cell of each pair first, once the taps stand, inset from the ring input pins by the boundary depth and 2.16 um. They are not fixed earlier because the row cutter leaves a row whole that holds a fixed cell, and the tap at that row's end then overlapped a bank. The four bits reach the read mux of the ring node as nets, and equivalence proves both levels' netlists against the spare base's RTL.

Cost
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of cells
     - Spare flops
     - Area (um2)
     - Leakage at TT (nW)
     - Clock load (fF)
   * - ``mve_tile_l4_spare``
     - 37
     - 629
     - 1.96% synthesized, 1.66% final
     - 74
     - 92.2
     - 57.6
     - 34.5
   * - ``mve_engine_l4_spare``
     - 19
     - 323
     - 2.47% placed, 1.27% final
     - 38
     - 47.4
     - 29.6
     - 17.7

Figures come from ``make LANES=4 SPARE=1 spare-cost`` on the signed layouts. Final counts include the hold buffers, which the engine has in number. The tile's spares take 0.7% of its core and half a point of utilization, its eight revision cells 0.35 um2 more.

ECO 2
-----

ECO 2 makes SAT_COUNT count the lanes' own overflows in BF16 mode beside the saturations in INT8 mode, and sets TILE_ID's revision to 2. The interface specification gives the rule with its rounding edge, what is not counted and how software tells the function (section "ECO 2: counting BF16 overflows"). It is a metal-only change to the spare base's routed tile, so the spare base's sources and layout stay as they are.

Design
~~~~~~

The change is patches in ``eco/eco2/``, to the RTL, the model, the lane's unit test, the cases and the testbench. make applies them to a copy of the spare base's sources (``make LANES=4 ECO=2 eco2-sources``).

- ``mve_lane_adder`` forms the BF16 flag in L4 beside the INT8 flag, and both enter the same register, ``saturated``. The flag is the adder's ``overflow`` (the round to infinity) masked by three register outputs, ``l4_int_mode``, ``l4_inf`` and ``l4_nan``. ``l4_inf`` is set by an infinite operand and ``l4_nan`` by a NaN operand or ``inf - inf``, so the flag is exactly a round to infinity from two finite operands. The mask is needed because the all-ones exponent of an infinite or NaN operand can raise ``overflow`` too.
- No register stage is added, so the count latency stays 11 ``clk`` cycles in both modes and every delay of ECO 1 holds. The lane's OR of its two adders' flags, the tile's saturation register and the counter are unchanged, so a lane beat still adds one at most.
- The multiply-accumulate units use the same adder with the flag left open, so their FP32 overflows are not counted.
- ``mve_ring_node`` sets its revision cells to 2.
- The model flags an add whose operands are finite and whose rounded result is infinite, from its own arithmetic rather than the RTL's signals, and counts it as a saturation. The reference of the lane's unit test takes the same rule.

Per adder the change is one term ORed into the data input of ``saturated``, about four two-input gates. Its only input inside the accumulate loop's logic is ``overflow``, and the others are register outputs, so the loop's nets gain one load per adder. The tile has eight lane adders.

Layout
~~~~~~

No cell is added, removed, moved or resized: ECO 2 is made in the metal and via layers of the spare tile's final, filled database, the one its GDS is streamed from, after make has compared the rebuilt spare levels with the checksums of their sign-off run. The mapping step (``flow/eco2_map.py``) finds by query, for each adder, the nets of the routed netlist that give ``l4_int_mode``, ``l4_inf`` and ``l4_nan`` (their flops' QN nets), the old data net of ``saturated``, and a net X of the adder's last stage with ``new D = old D | (X & ~l4_inf & ~l4_nan & ~l4_int_mode)``. Candidates come from signatures of random and solver-made patterns and each is proved with an SMT solver, and the one with the fewest logic levels from the registers is taken. The term is built from the nearest free spares of the adder's own clusters (two NAND2, a NOR2 and an OR2), and their whole function is proved equal to the patched data input. Revision bit 8 is re-strapped from its tie-high cell to its tie-low cell and bit 9 the other way.

The stage in the router (``flow/eco2_metal.tcl``) rewires pins only, takes the wires off the touched nets and routes them again incrementally, and fails on any router violation, on a changed cell and on more rerouted nets than the ceiling. It runs no fill, placement, sizing or buffering step. The used spares and what each serves are written to the stage's record, which the spare check then holds them to. The engine's layout is the spare engine's byte for byte with ECO 2's tile views.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

The goals were set before the first routing of the stage. The ceiling on rerouted nets follows from the cones, and the mapping prints its derivation before routing.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Figure
     - Goal
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - a metal-only change
   * - ``nets_rerouted``
     - at most 107
     - Each adder's term adds 4 nets between spares and changes the pins of 6 or 7 (three register outputs, the tap, the old data net and the tie-low nets that the spares leave), 81 for the eight adders, and the two re-strapped bits change 4 nets: 85 touched. A quarter more, 22, is allowed for wires that the router moves aside.

The tile's ``[frozen]`` table keeps the base layers (every cell and fill in its place), ports, pins, pin order, outline and clock tree. No routing layer is kept whole, because every rewired pin takes a new VIA12 cut on its M1 pin; the stage changed M2 to M6 and VIA12 to VIA56 (run 041).

Speed grade of 1.0 GHz
----------------------

The SoC's premium bin runs the engine with ECO 1's function at 1.0 GHz (1.000 ns) at the same SS corner, in the same footprint, with the same pins, power columns and bump sites. We build it as a new layout from synthesis on, the levels ``mve_tile_l4_1ghz`` and ``mve_engine_l4_1ghz`` (``make LANES=4 GRADE=1ghz``). Its sources are a copy made by applying ECO 1's patches and then the grade's own patch in ``speed_grade/``, so nothing of the grade reaches a released level. Every setting that differs for the grade is a setting of its levels, and ``make signoff`` compares the six released levels' netlists, DEF and SPEF with the checksums of their release records.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO 1
     - Speed grade
   * - RTL
     - the derivative's with ECO 1's patches
     - the same, and the collector's port stage takes ``res_ready`` as a select (``speed_grade/result_ready_select.patch``)
   * - ``clk`` period
     - 1.111 ns
     - 1.000 ns
   * - Engine port budgets
     - 555 ps in (operand, ``res_ready``), 500 ps in (codebook), 445 ps out, 2.0 ns on the ring
     - the same in picoseconds
   * - Tile port budgets
     - 444 ps in and out
     - 400 ps in and out
   * - Thresholds
     - RVT and LVT logic, RVT flops, no SLVT
     - the tile as ECO 1; the engine's repairs may also take LVT flops and SLVT cells
   * - Engine pins
     - placed by the pin placer inside the spine's stretch of the south edge
     - each placed with the shape that the derivative's routed engine gives it
   * - Engine's hold ECO
     - shift-mode hold and functional setup together, in both modes, with 10 ps of setup kept
     - the same
   * - Macro power for IR
     - 2.0 and 0.6 mW
     - 2.23 and 0.67 mW, scaled by the clock
   * - Operand latency, accumulate loop, engine abstract
     - 5 cycles, 4 cycles, 328.32 by 406.08 um
     - the same

Budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~

The SoC's side of each engine port keeps its delay in picoseconds at a faster clock, so the engine's port budgets stay at 555, 500 and 445 ps, and the engine keeps less of the period: 410 ps from an operand input or ``res_ready`` to its register, after 35 ps of uncertainty. The tile's budgets are our own. The station in the spine keeps 40% of the period on either side of the tile pins, as in ECO 1, so the tile sees 400 ps of input and output delay and keeps 600 ps for its own part of each path. The grade's flat run checks the split across the hierarchy: its least row-to-tile hop keeps 0.190 ns of setup (row 3's operand bus), and no segment has less than 0.020 ns of hold at FF (bus plan of the speed grade). The scan outputs keep the derivative's layout budget of 700 ps, which leaves the tile 300 ps at 1.000 ns against the engine's 445 ps output budget and a wire of about 170 ps from row 3.

Timing closure
~~~~~~~~~~~~~~

At placement both levels met with the derivative's flow (runs 028 and 029). The tile met after routing too, and took no attempt. The engine missed by 87 ps on ``res_ready`` and by 21 ps on operand inputs, for three reasons that add up: the port budgets count from the mean clock of both levels, which at SS arrives 92 ps after the collector's registers; ``res_ready`` was merged into the enables of all 64 data registers of the port stage; and the hold ECO, which repaired shift-mode hold under the shift constraints alone, put up to five hold buffers on those paths.

The three attempts of the plan were taken in order, each as far as the report showed the need:

1. The fresh placement with station drivers in their bands was not taken. The station hops kept 0.142 ns routed (run 029), and every failing path started at a port.
2. The threshold plan (run 030) met at global route and cleared the operand inputs, but the hold ECO took ``res_ready`` back to -87 ps.
3. The RTL patch (run 031) halved the logic behind ``res_ready``, and the engine then missed by 34 ps on 45 endpoints, all inputs behind hold buffers.

The last violations were burned down at their cause (run 032): the grade engine's hold ECO loads both modes as four scenes and repairs functional setup and shift-mode hold together, keeping 10 ps of setup. Its engine pins are given the derivative's shapes before the pin placer runs, so its abstract equals ECO 1's (run 033). The engine's sign-off ``slack`` check then passed at every corner and mode with 13 ps of setup and 19 ps of hold, and flat timing read 0.036 ns of setup and 0.013 ns of hold.

Thresholds
~~~~~~~~~~

RVT is the first threshold, LVT the second, and SLVT only goes to cells of paths that still fail, held to 25% of cells at each level by count (``make LANES=4 GRADE=1ghz check-slvt``). The tile uses none. In the engine the repairs swap or insert cells on failing paths only, and most of its SLVT cells are buffers that the repairs inserted.

.. list-table::
   :header-rows: 1

   * - Level (run 033)
     - RVT
     - LVT
     - SLVT
   * - ``mve_tile_l4_1ghz``
     - 31,861
     - 4,983 (13.5%)
     - 0
   * - ``mve_engine_l4_1ghz``
     - 21,528
     - 1,120 (4.7%)
     - 969 (4.1%)

Counts are placed cells of the routed levels after their ECOs, with taps, fill, macros and tiles left out.

Power grid
~~~~~~~~~~

Scaled by the tile's power on the workload (79.06 mW against 71.39 mW), the derivative's IR drop becomes about 0.39% in the tile and 2.27% in the engine, 91% of the engine's 2.5% share (run 028). The plan strengthens a grid above 90% of its share inside what the engine's abstract allows. The abstract gives the engine's M8 and M9 straps as supply pins, and the bump sites and M7 power columns are fixed, while the tile's M5 straps stand under those columns. A denser M8 mesh was tried and changed the abstract, so it was set back (run 033), and the grade keeps the derivative's grid. The whole sign-off runs measured 0.389% in the tile and 2.271% in the engine, 2.660% summed against 3% (run 035).
