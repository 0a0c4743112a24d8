Muscari-MVE interface specification
===================================

Muscari-MVE applies 4-bit codebook indices to activation vectors. Every output channel has a 16-entry BF16 codebook. For each activation step the engine adds the activation into the group sum that the channel's index selects, and at the end of a reduction it scales the 16 group sums of each channel by their codebook entries and adds them up. This page gives what is seen at the engine's ports and ring registers, fully enough to verify from. The tile's ports are given at the end, for integration.

Sizes
-----

The engine has 8 tiles of ``L`` lanes, and every lane owns 4 output channels. The lane count ``L`` is set once for the design in the RTL package ``mve_pkg``, and may be 3, 4 or 5. This design uses ``L`` = 3, so it has 24 lanes and 96 engine channels. Every figure below that depends on ``L`` is given as a formula with its value at ``L`` = 3.

- Tile ``t`` (0 to 7) sits in row ``t / 2``, on the west side for even ``t``. The instances are ``u_tile_w0`` (0), ``u_tile_e0`` (1), ``u_tile_w1`` (2), ``u_tile_e1`` (3), ``u_tile_w2`` (4), ``u_tile_e2`` (5), ``u_tile_w3`` (6) and ``u_tile_e3`` (7).
- Global lane ``g = L t + l`` is lane ``l`` of tile ``t``.
- Engine channel ``c = 4L t + 4l + ch`` is channel ``ch`` (0 to 3) of lane ``l`` of tile ``t``. Its local channel in the tile is ``lc = 4l + ch``.

Engine ports
------------

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 44

   * - Interface
     - Ports
     - Dir
     - Notes
   * - Clocks
     - ``clk``, ``ring_clk``
     - in
     - Core clock (1.111 ns) and ring clock (5.0 ns), asynchronous. In scan shift both carry the scan clock.
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - in
     - Asynchronous, active low. Each must stay low for at least 8 cycles of its own clock, and ``rst_n`` also for at least 3 ``ring_clk`` cycles.
   * - Operand
     - ``op_valid``, ``op_index[32L-1:0]`` (``[95:0]``), ``op_act[31:0]``
     - in
     - One beat per cycle while ``op_valid`` is high. Index ``g`` is ``op_index[4g+3:4g]``.
   * - Operand
     - ``op_sender_ready``
     - in
     - The sender is out of reset and counts credits. Read only while the initial credits are returned after a core reset. A sender must not be reset without a core reset, since it would lose its credits and the port would stop.
   * - Operand
     - ``op_credit``
     - out
     - One pulse per freed buffer entry.
   * - Operand
     - ``op_reset``
     - out
     - High while the operand logic is in core reset.
   * - Codebook
     - ``cb_valid``, ``cb_data[63:0]``
     - in
     - Four BF16 entries per beat.
   * - Codebook
     - ``cb_sender_ready``, ``cb_credit``, ``cb_reset``
     - in, out, out
     - As for the operand port.
   * - Result
     - ``res_valid``, ``res_data[63:0]``
     - out
     - Two FP32 results per word.
   * - Result
     - ``res_ready``
     - in
     - Valid/ready handshake.
   * - Ring
     - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - On ``ring_clk``.
   * - Ring
     - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - On ``ring_clk``.
   * - Scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, out
     - Held at 0 in functional mode.

All functional inputs go straight into a register and all functional outputs come straight from a register. The port budgets are 555 ps of input delay on the operand inputs and ``res_ready``, 500 ps on the codebook inputs, 445 ps of output delay on the credit, reset and result outputs, and 2.0 ns on the ring ports against ``ring_clk``.

Blocks and operands
-------------------

The operand stream is a sequence of blocks. A block has a mode (BF16 or INT8) and a length ``N`` from 1 to 4096, and is exactly ``4N`` valid beats. Its mode and ``N`` are the values of the ring registers MODE and BLOCK_N that the core holds when the block's first beat is sampled at the port. They stay with the block to its end, whatever is written to the ring meanwhile. Blocks are numbered ``b = 0, 1, 2, ...`` from the end of the last core reset.

Beat ``k`` of a block belongs to channel ``ch = k mod 4`` of every lane. For lane ``g`` it adds the beat's own activation field into the group sum of channel ``ch`` selected by index ``op_index[4g+3:4g]``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``op_act[31:0]``
     - Group sum word
     - One beat does
   * - BF16 (0)
     - ``{act1[15:0], act0[15:0]}``, two BF16 tokens
     - ``{sum1, sum0}``, two FP32 sums
     - ``sum_t = add32(sum_t, act_t)`` for ``t`` = 0, 1
   * - INT8 (1)
     - ``{a3, a2, a1, a0}``, four signed bytes
     - ``{s3, s2, s1, s0}``, four signed 16-bit sums
     - ``s_t = sat16(s_t + a_t)`` for ``t`` = 0 to 3

A beat saturates when any of its four 16-bit sums is clipped to -32768 or 32767. Group sums start at zero for every block.

Arithmetic
----------

Every floating-point operation (the lane's add, the product and the add of the multiply-accumulate) follows these rules.

- A BF16 value is widened to FP32 exactly by appending 16 zero bits.
- Subnormal inputs are taken as zero of the same sign.
- Results are rounded once to 24 significant bits, to nearest with ties to even, as if the exponent range had no bounds. A rounded result whose biased exponent is 0 or less becomes zero with its sign. One whose biased exponent is 255 or more becomes infinity with its sign.
- Any NaN input, ``inf - inf`` and ``0 x inf`` give the quiet NaN ``0x7FC00000``.
- ``x + (-x)`` gives +0 for finite ``x``, and ``(-0) + (-0)`` gives -0. Infinities follow IEEE 754.

Results
-------

At the end of a block each channel has, per token, 16 group sums ``g_0`` to ``g_15``. In INT8 mode each sum is converted exactly to FP32. With ``w_i`` the channel's codebook entry ``i``, the result is computed in index order as

.. code-block:: text

   acc = +0.0
   for i in 0 .. 15:
       acc = add32(acc, mul32(g_i, w_i))

where ``mul32`` rounds the exact product of the two significands once.

.. list-table::
   :header-rows: 1

   * - Mode
     - Words per channel
     - Words per tile and block
     - Words per block at the port
   * - BF16
     - one, ``{token 1, token 0}``
     - ``4L`` (12)
     - ``32L`` (96)
   * - INT8
     - two, ``{token 1, token 0}`` then ``{token 3, token 2}``
     - ``8L`` (24)
     - ``64L`` (192)

Token 1 is in ``res_data[63:32]``. A tile's words come lane by lane, and channel by channel within a lane. The tile's two multiply-accumulate units serve lanes 0 to ``h - 1`` and ``h`` to ``L - 1``, with ``h = ceil(L / 2)``, and their lanes alternate, unit 0 first. The lane order is 0, 2, 1 at ``L`` = 3 (0, 2, 1, 3 at 4 lanes and 0, 3, 1, 4, 2 at 5). Word ``m`` of a block at the port is word ``m / 8`` of tile ``m mod 8``. Blocks leave the port in order.

Codebook
--------

The codebook stream is a sequence of sets of ``128 L`` beats (384). Set ``s``, counted from the last core reset, serves block ``s``. Beat ``j`` of a set goes to tile ``j mod 8``. With ``q = j / 8`` (0 to ``16 L - 1``), it carries the entries ``4 (q mod 4) + e`` (``e`` = 0 to 3) of the tile's local channel ``q / 4``, entry ``e`` in ``cb_data[16e+15:16e]``.

The engine holds two sets per tile. It lets set ``s`` into the tiles only after block ``s - 2`` has drained in every tile, where the two bank clears after a core reset count as blocks -2 and -1. A set that arrives earlier waits in the codebook buffer and its credits are held back. A drain that finds its set incomplete waits for it, and the wait is counted in the tile's CB_WAITS register.

Credit ports
------------

The operand and codebook ports each have an 8-entry buffer. A sender may present a beat only while it holds a credit, and spends one credit for every beat. The engine pulses ``op_credit`` (``cb_credit``) once for every entry that it frees. A beat sent without a credit is an error, and the testbench's assertions flag it.

After a core reset the engine returns 8 initial credits, one per cycle. It starts once the core has received its configuration from the ring side (or sees the ring side in reset) and ``op_sender_ready`` (``cb_sender_ready``) is high. When the credits started because the core saw the ring side in reset, and the ring side leaves its reset before the eight are out, the rest wait until the configuration has arrived. ``op_reset`` (``cb_reset``) is high while the logic behind the port is in reset. While it is high the engine ignores ``op_valid`` (``cb_valid``) and returns no credits. The sender must clear its credit count, drop the blocks or sets it has in progress, and start again at a block or set boundary once the initial credits have come back. Beats sent in the cycle in which the reset begins are lost.

The credit loop inside the engine is 4 cycles, so the 8 entries keep the port at full rate for a loop of up to 8 cycles in all.

The operand buffer stalls only the first beat of a block, while that block's bank is still being drained from two blocks earlier. With the codebook port at full rate, the operand port runs at one beat per cycle for ``N`` of 128 or more.

Result port
-----------

A word moves when ``res_valid`` and ``res_ready`` are both high at a rising edge of ``clk``. ``res_valid`` and ``res_data`` are registered. Once ``res_valid`` is high it stays high and ``res_data`` stays stable until the word has moved. The engine can hold results back for any time, and back-pressure reaches the operand port only through the bank busy stall above.

Ring
----

The ring carries one byte per ``ring_clk`` cycle, qualified by ``ring_*_valid``. A frame is exactly three consecutive valid beats: a header, the data's low byte and its high byte. Frames are separated by at least one cycle with valid low.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 7
     - 1 for a write, 0 for a read
   * - 6:3
     - node: 0 to 7 for the tile with that ``tile_id``, 8 for the engine, 9 to 15 for none
   * - 2:0
     - register

A node addressed by a read replaces the two data beats with the register's value and passes the header on unchanged. A write updates the addressed register when its third beat passes, and the frame goes on unchanged. Every other frame passes unchanged, so a frame to node 9 to 15 leaves as it came.

The ring runs from ``ring_in`` through the engine's entry register, the tiles ``u_tile_w0``, ``u_tile_e0``, ``u_tile_e1``, ``u_tile_w1``, ``u_tile_w2``, ``u_tile_e2``, ``u_tile_e3``, ``u_tile_w3`` and the engine's exit register to ``ring_out``. Every node delays the stream by one ``ring_clk`` cycle, so a frame takes exactly 10 cycles from ``ring_in`` to ``ring_out``. Frames to the engine are handled at its entry register.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 6 14 44 14 14

   * - Node
     - Reg
     - Name
     - Bits
     - Access
     - Reset
   * - 8
     - 0
     - MODE
     - [0] mode, 0 for BF16, 1 for INT8
     - read, write
     - 0x0000
   * - 8
     - 1
     - BLOCK_N
     - [11:0] ``N - 1``
     - read, write
     - 0x007F (``N`` = 128)
   * - 8
     - 2
     - STATUS
     - [0] core in reset. [1] configuration received by the core, cleared only by a core reset. [2] bank 0 busy and [3] bank 1 busy, each set when the last beat of a block in the bank leaves the operand buffer and cleared when every tile has drained and cleared the bank, both set from a core reset until each bank's clear ends. [15:8] blocks whose last beat has left the operand buffer since the core reset, modulo 256.
     - read
     - 0x0001 while the core is in reset
   * - ``t``
     - 0
     - TILE_ID
     - [2:0] ``tile_id``, [7:4] lanes per tile ``L``
     - read
     - constant
   * - ``t``
     - 1
     - SAT_COUNT
     - [15:0] lane beats that saturated in INT8 mode, held at 65535
     - read
     - 0x0000
   * - ``t``
     - 2
     - CB_WAITS
     - [15:0] drains that waited for their codebook set, held at 65535
     - read
     - 0x0000

Unused bits and registers read as zero. Writes to read-only registers and to unused bits are ignored. SAT_COUNT adds one for every lane and beat that saturated, so a tile can add up to ``L`` in one cycle. The core clears SAT_COUNT and CB_WAITS.

Configuration and status crossings
----------------------------------

MODE and BLOCK_N reach the core, and the status registers reach the ring side, through request and acknowledge handshakes with held data that repeat without pause. A round trip takes at most 8 ``ring_clk`` cycles, or 6 when no synchronizer resolves late. A write of MODE or BLOCK_N therefore applies to every block whose first beat reaches the operand port after the write frame has left ``ring_out``.

A status read returns the value that the core held at most 12 ``ring_clk`` cycles (9 when no synchronizer resolves late) before the start of the cycle in which the read's header is in the addressed node's register, and a 16-bit value is always read from one capture. The bound is the round trip plus the 4 ``ring_clk`` edges from the core's load to the ring side's capture, with the ``clk`` period at its nominal value.

A reset of the receiving side alone does not stop the handshake, so the copy stays as current through that reset as in normal running, and, with the reset widths under Engine ports, no value loaded before the reset is delivered after it. A sending side in reset loads nothing, so the copy keeps its last value until the sending side is out of reset. The copy takes its reset value only while both sides are in reset.

Resets
------

The engine synchronizes each reset into its own clock and into the other clock, and passes the synchronized resets to the tiles through the spine pipeline, so every tile leaves reset in the same cycle.

A core reset alone clears the operand and codebook buffers, the issue logic, the drain, the collector and the status counters. Blocks and sets in progress are lost, and the numbering of blocks and sets starts again at 0. The banks are not reset. Every lane clears its bank 0 and then its bank 1 (64 cycles each). The clears count as blocks -2 and -1, so block 0 issues after the clear of bank 0 and block 1 after that of bank 1. ``res_valid`` stays low and no credits are returned during the reset. The ring keeps working, and the core's copy of MODE and BLOCK_N follows the ring side through the reset. While the ring side sees the core in reset, STATUS reads 0x0001, and SAT_COUNT and CB_WAITS read zero. The core returns its initial credits only after a capture of MODE and BLOCK_N that follows the end of its reset, so the first block after the reset uses the configuration that the ring side holds, writes during the reset included.

A ring reset alone sets MODE and BLOCK_N to their reset values, clears the ring pipeline and loses the frames in flight. ``ring_out_valid`` stays low and ``ring_in`` is ignored during the reset. STATUS, SAT_COUNT and CB_WAITS show the core's values, and their copies stay current through the reset, so a read served in the first cycle after it returns values within the bound under the crossings. The core keeps the configuration it last received until the ring side, out of reset, sends its reset configuration. Blocks whose first beat reaches the port more than 100 ns after ``ring_rst_n`` rises use the reset configuration. Blocks that start during the reset or in those 100 ns may use either configuration, so software must not start a block in that window if the configuration matters.

Each reset ends for the logic behind a port a few edges after the reset port rises, because it passes a two-stage synchronizer and the spine pipeline:

- The ring leaves reset at the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises (the fifth if the synchronizer resolves late). A frame whose header is sampled at ``ring_in`` after that edge is served, and one whose header is sampled at that edge or earlier is lost.
- The core leaves reset at the second or third rising edge of ``clk`` after ``rst_n`` rises, and ``op_reset`` and ``cb_reset`` fall one edge later. The tiles leave reset two edges after the spine. The first initial credit follows once the configuration has arrived, and a beat sent in the cycle after that credit is accepted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two beats of one channel and index in one lane, four or more beats apart
     - The second beat adds into the first beat's result, whatever the gap, through the bypass of the sums in flight.
   * - The last beats of a block and the first beats of the next, same channel and index
     - They go to different banks and never meet.
   * - A codebook write and a multiply-accumulate read in one tile and cycle
     - The write goes first, and the drain waits one cycle.
   * - Both multiply-accumulate units read the codebook in one cycle
     - Unit 0 goes first.
   * - Several tiles have results ready
     - The order at the port is fixed by position, as under Results.
   * - A ring write of MODE or BLOCK_N while a block is running
     - The running block keeps its configuration, and the write applies to later blocks as under the crossings.
   * - A ring access during a core reset
     - Served, with the status registers at their reset values.
   * - A ring access during a ring reset
     - Lost.

Tile ports
----------

The tile's pins all sit on its edge that faces the spine. Every functional input is registered at the tile's edge, and every functional output comes from a register there.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
   * - Clocks, resets
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n`` (resets synchronous)
     - in
   * - Operand
     - ``op_valid``, ``op_index[4L-1:0]`` (``[11:0]``), ``op_act[31:0]``, ``op_channel[1:0]``, ``op_mode``, ``op_bank``, ``op_last``
     - in
   * - Codebook
     - ``cb_valid``, ``cb_addr[6:0]``, ``cb_data[63:0]``
     - in
   * - Result
     - ``res_pull``
     - in
   * - Result
     - ``res_valid``, ``res_data[63:0]``, ``res_push``, ``drain_done``
     - out
   * - Ring
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``tile_id[2:0]`` (static)
     - in
   * - Ring
     - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
   * - Scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out

That is ``220 + 4L`` pins (232). ``cb_addr`` is ``{set, q}`` for beat ``q`` of the tile's share of a set, 7 bits for 3 or 4 lanes and 8 bits for 5. A pull sampled at the tile's input at edge ``T`` is answered from its output register at edge ``T + 1``. At all other times ``res_valid`` and ``res_data`` are zero, so the spine can merge the tiles' result buses with an OR. ``res_push`` pulses once for every word that enters the tile's result buffer, and ``drain_done`` once for every bank clear and every drained block. The budgets at the tile's ports are in the integration notes.

ECO 1: clearing the tile counters
---------------------------------

ECO 1 lets software clear SAT_COUNT and CB_WAITS of a tile with a ring write, so that it can count saturations and codebook waits per layer without a core reset. It also gives TILE_ID a revision field. It applies to the 4-lane derivative only, as the levels ``mve_tile_l4_eco1`` and ``mve_engine_l4_eco1``. Everything in the sections above holds after the ECO, except the three tile registers below.

.. list-table::
   :header-rows: 1
   :widths: 8 6 14 44 14 14

   * - Node
     - Reg
     - Name
     - Bits
     - Access
     - Reset
   * - ``t``
     - 0
     - TILE_ID
     - [2:0] ``tile_id``, [7:4] lanes per tile ``L``, [11:8] revision, 1 after ECO 1 (0 before)
     - read
     - constant
   * - ``t``
     - 1
     - SAT_COUNT
     - [15:0] lane beats that saturated in INT8 mode, held at 65535. A write clears it and its data bytes are ignored.
     - read, write to clear
     - 0x0000
   * - ``t``
     - 2
     - CB_WAITS
     - [15:0] drains that waited for their codebook set, held at 65535. A write clears it and its data bytes are ignored.
     - read, write to clear
     - 0x0000

Software tells the revision from TILE_ID[11:8]: 0 for releases 1.0 and 1.1, 1 after ECO 1.

Clear requests
~~~~~~~~~~~~~~

A write to SAT_COUNT or CB_WAITS takes effect when its third beat passes the tile's node, as for the engine's registers, and the frame goes on unchanged. Each counter has a clear request of its own, which crosses from ``ring_clk`` to ``clk`` in a four-phase request and acknowledge handshake with two-stage synchronizers each way. The core clears the counter in the cycle in which it first sees the request, and raises the acknowledge.

The ring side cannot tell whether the core has already acted on a request in flight. A write that arrives while the counter's handshake is busy (request high, or acknowledge still seen high) therefore sets the counter's pending flag, and the pending clear is raised once the handshake has returned to zero. Later writes merge into the pending flag, which has not been raised yet, and a write in the cycle in which the pending clear is raised merges into it. So every event after the last write's clear reaches the counter, and a write is never lost.

Both counters are built from one counter module. In a ``clk`` cycle with a clear and counted events, the clear comes first and the events are added, so the counter holds that cycle's events afterwards. A clear never makes the counter miss an event of a later cycle.

Delays
~~~~~~

Let ``w`` be the ``ring_clk`` cycle in which the write frame's last beat is on ``ring_out``, so the frame has left ``ring_out`` from cycle ``w + 1`` on. The tiles' ring positions ``k`` are 0 for ``u_tile_w0`` to 7 for ``u_tile_w3``, in the ring order given under Ring.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Bound
     - ``ring_clk`` cycles
   * - The clear has happened, at the last tile of the ring and every other, by the end of cycle
     - ``w + 1``
   * - The same for a write that found its counter's handshake busy
     - ``w + 8``
   * - A read whose header is at ``ring_in`` in cycle ``r`` returns only events after the clear, for ``r`` at least
     - ``w + 4``
   * - The same for a write that found its counter's handshake busy
     - ``w + 11``

The bounds come from the ring pipeline and the two crossings, with every synchronizer allowed to resolve one edge late. The ``clk`` period (1.111 ns) is used at its nominal value, and 4 ``clk`` periods (4.44 ns) fit in one ``ring_clk`` period (5 ns).

- The third beat is in the node register of position ``k`` in cycle ``w - 8 + k``, and the request rises at the edge that ends it. The core's synchronizer and its clear take 3 ``clk`` edges, or 4 if it resolves late, so the clear lands before the next ``ring_clk`` edge. At the last tile (``k = 7``) that is by the end of cycle ``w``, and we add one cycle for the skew between the clock trees and the port.
- A busy handshake ends as follows. The acknowledge rises within the ring cycle after the request. The ring side sees it after 2 or 3 edges and drops the request at the edge after. The core drops the acknowledge within that ring cycle. The ring side sees it low 2 or 3 edges later and raises a pending request at the next edge. That is at most 8 ring cycles from one request to the next. A write whose request would rise one cycle after a busy handshake began waits at most 7 cycles more than an unhindered one.
- The status copy that a read returns is renewed by the status crossing, with the round trip given under the crossings. A clear that lands just after the core loaded the copy is in the ring side's copy at most 12 ring edges after the clear: the capture of the load before the clear at most 4 edges after it, and the next capture at most 8 after that. The header of a read in cycle ``r`` is in node ``k`` in cycle ``r + 2 + k`` and takes the copy held in that cycle. With the clear at position ``k`` before the edge that starts cycle ``w - 6 + k``, the copy is renewed from cycle ``w + 5 + k`` on, which a header at ``ring_in`` in cycle ``w + 3`` reaches, and we add one cycle as above.

A count of events before the clear can be read at any time before the clear frame. Events are counted when they happen: a saturation when the lane's sum is saturated at L4, and a codebook wait when the drain finds its set incomplete. Both come long before the block's last result word at the port.

Clears in a running stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write sent while operand beats flow splits the count at a ``clk`` edge that differs from tile to tile. At position ``k``, with the frame's header at ``ring_in`` in cycle ``c``, the request rises at the ``ring_clk`` edge that starts cycle ``c + 5 + k``. The core clears at the third ``clk`` edge after that ring edge, or the fourth if its synchronizer resolves late. Events counted at the second edge or earlier are cleared, those counted at the fourth edge or later remain, and those at the third edge go either way. The saturation of a beat is counted 11 ``clk`` cycles after the beat is sampled at the operand port: the operand path to the bank read (5 cycles), the lane's four stages, whose last is the result register, the tile's saturation register and the count. In RTL simulation no synchronizer resolves late, so the clear lands at the third edge, unless a ``clk`` edge coincides with the ring edge.

There is no broadcast. A clear of all eight tiles takes eight frames, at least 4 ring cycles apart, so the tiles' splits lie over at least 21 ring cycles in all (eight frames to the tiles in reverse ring order), about 95 beats of the stream at full rate. A codebook wait is counted against the block that drains, and the drain of a block comes after its beats, so a wait that follows a clear in a running stream may belong to beats that came before it.

Counts per layer
~~~~~~~~~~~~~~~~

For exact counts per layer, software follows this sequence for every layer:

1. Wait until the last result word of the layer has left the result port. Every event of the layer has then been counted.
2. Read SAT_COUNT and CB_WAITS of every tile.
3. Write SAT_COUNT and CB_WAITS of every tile, 16 frames in any order.
4. Send the next layer's first operand beat no earlier than the start of cycle ``w + 2`` of the last clear frame, one ``ring_clk`` cycle after the frame has left ``ring_out``.

Each clear of step 3 goes to its own counter, whose last clear was a layer earlier, so none finds its handshake busy and the first bound applies. A read in step 2 of the next layer, or any read at least 4 cycles after a clear frame has left ``ring_out``, returns counts of that layer only.

Resets and clears
~~~~~~~~~~~~~~~~~

- A core reset clears both counters, as before the ECO. The ring side drops its requests and pending flags while it sees the core in reset (through the synchronizer that clears the status copy), and writes that pass the node meanwhile are dropped, so no crossing waits on a core in reset. A request that the core sees after the reset clears counters that are still zero, because no event can happen before the first block issues, at least 64 cycles after the reset. Whatever was in flight, both counters read zero after a core reset.
- A ring reset clears the requests and pending flags, and loses the frames in flight. A request that was raised before the ring reset completes, because it stays high for at least one ring cycle, longer than the 4 ``clk`` periods that the core needs. A pending clear, and a write whose third beat had not passed the node, are dropped. The counters keep counting through a ring reset.
- The first write after either reset is served as usual. The handshake is back at zero within 4 ring cycles after the ring side leaves its reset or sees the core out of reset, before any frame can reach a node.

ECO 2: counting BF16 overflows
------------------------------

ECO 2 makes SAT_COUNT count the overflows of the lanes' adds in BF16 mode, as it counts saturations in INT8 mode. It is a change in metal to the spare base, a new layout of ECO 1's function with spare cells, and applies to the 4-lane derivative only, as the levels ``mve_tile_l4_eco2`` and ``mve_engine_l4_eco2``. Everything of ECO 1 holds after it, except the two tile registers below.

.. list-table::
   :header-rows: 1
   :widths: 8 6 14 44 14 14

   * - Node
     - Reg
     - Name
     - Bits
     - Access
     - Reset
   * - ``t``
     - 0
     - TILE_ID
     - [2:0] ``tile_id``, [7:4] lanes per tile ``L``, [11:8] revision, 2 after ECO 2
     - read
     - constant
   * - ``t``
     - 1
     - SAT_COUNT
     - [15:0] lane beats that saturated in INT8 mode or overflowed in BF16 mode, held at 65535. A write clears it and its data bytes are ignored.
     - read, write to clear
     - 0x0000

Software tells the function from TILE_ID[11:8]. A tile that reads 2 counts BF16 overflows as below, and one that reads 0 or 1 counts nothing in BF16 mode. A layer runs in one mode, so the count of a layer is its saturations in INT8 mode and its overflows in BF16 mode.

Overflows
~~~~~~~~~

An add overflows when both of its operands are finite and its result, rounded as under Arithmetic, is infinite. In BF16 mode a lane beat counts once when the add of either token (``sum_t = add32(sum_t, act_t)``) overflows. A beat in which both tokens overflow also counts once, so a tile still adds at most ``L`` in one cycle. A subnormal operand is taken as zero and is finite.

Only the rounded result decides, so an exact sum above the largest finite value is counted only if it rounds to infinity. The examples give the edge.

.. list-table::
   :header-rows: 1

   * - ``sum_t``
     - ``act_t``
     - Result
     - Counted
   * - 0x7F7FFFFF
     - 0x7300 (2^103)
     - 0x7F800000, a tie rounded to even
     - yes
   * - 0x7F7FFFFF
     - 0x7280 (2^102)
     - 0x7F7FFFFF
     - no
   * - 0xFF7FFFFF
     - 0xF300 (-2^103)
     - 0xFF800000
     - yes
   * - 0x7F800000 (+inf)
     - 0xFF7F
     - 0x7F800000
     - no, infinite operand
   * - 0x7F7FFFFF
     - 0x7FC0 (NaN)
     - 0x7FC00000
     - no, NaN operand

The following are not counted:

- An add with an infinite or NaN operand, including ``inf - inf``. A group sum that has become infinite or NaN is therefore never counted again in its block, so each group sum of a block overflows at most once.
- The multiply-accumulate's products and sums at the end of a block. They can overflow as well, and an infinite result word shows it.

The INT8 count, the hold at 65535, the write to clear and every bound and window of ECO 1 stay as they are. An overflow is counted 11 ``clk`` cycles after its beat is sampled at the operand port, as a saturation is, so the splits under "Clears in a running stream" and the sequence under "Counts per layer" hold in both modes.
