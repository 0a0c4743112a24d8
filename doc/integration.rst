Integration notes
=================

The engine ``mve_engine`` is one block with its ports on the south edge, and it holds eight copies of the hardened tile ``mve_tile`` on either side of the spine. Both levels are timed in two modes, ``func`` and ``shift``, with one SDC file per level and mode. These notes give what the SoC and the engine's top level need from each other. The ports and their behaviour are in the interface specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Ports
     - Period
     - Mode
     - Relation
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - ``func``
     - asynchronous to ``ring_clk``
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns
     - ``func``
     - asynchronous to ``clk``
   * - ``scan_clk``
     - ``clk`` and ``ring_clk``
     - 10.0 ns
     - ``shift``
     - one clock on both ports

In scan shift the SoC must drive the same scan clock on both clock ports and hold ``scan_en`` high. In functional operation ``scan_en`` must be held low, and the constraints of the ``func`` mode set it to 0 by case analysis.

In shift mode the crossings between ``clk`` and ``ring_clk`` are timed as paths of one clock, so they depend on where each tree delivers the scan clock. The tile meets hold with ``ring_clk`` at its pin anywhere from 60 ps before to 90 ps after ``clk``, since its hold ECO pads its crossings for that window. The engine must keep its trees within it at every tile, which flat timing checks. In the layout of run 015 ``ring_clk`` reaches the tiles from 3 ps before to 14 ps after ``clk`` at SS and from 5 ps before to 9 ps after it at FF, and flat timing lists these arrivals for every tile.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Every register has a synchronous reset or none, so both clocks must run while a reset is asserted. The engine synchronizes each reset into its own clock with a two-stage synchronizer, and passes the synchronized reset into the other clock through a second one. The minimum assertion times are given with the engine ports in the interface specification. The tiles receive their resets from the spine pipeline, so at the tile ``rst_n`` and ``ring_rst_n`` are synchronous inputs.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - File
   * - ``mve_tile``
     - ``func``
     - ``constraints/mve_tile_func.sdc``
   * - ``mve_tile``
     - ``shift``
     - ``constraints/mve_tile_shift.sdc``
   * - ``mve_engine``
     - ``func``
     - ``constraints/mve_engine_func.sdc``
   * - ``mve_engine``
     - ``shift``
     - ``constraints/mve_engine_shift.sdc``

Times are in ps and loads in fF. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock. Cells and nets carry a derate of 5% early and late, and the two SRAM macros 10%, because they have a typical timing view only.

Port delays count from the mean clock arrival at the registers. The SDC files take that reference from the sign-off command's helper (``/opt/signoff/sdc.tcl``), which gives the bare clock before the clock tree is built and a reference pin after it. The flow must therefore read the SDC again once the tree is built. The tile's timing views for the engine are written from a copy of the tile SDC without its ``set_driving_cell`` line, since the timing model would otherwise count the driver of the clock port into every arc.

Only the ``func`` mode has exceptions. Each has its reason beside it in the file.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - both
     - functional mode
   * - ``set_max_delay 1111 -ignore_clock_latency`` from ``clk`` to ``ring_clk`` and back, with ``set_false_path -hold``
     - both
     - every crossing ends at a synchronizer first stage or at a register that samples held data
   * - ``set_max_delay 1111 -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``, with ``set_false_path -hold``
     - engine
     - asynchronous resets into their synchronizers

The bound of one ``clk`` period on the held data is far below the settling time that the handshake gives it. The held register is loaded at the same edge that raises the request, and the destination captures it only after the request has passed two synchronizer stages, which is at least one full destination period later.

Engine port budgets
-------------------

The functional budgets of the engine ports are the interface specification's. The scan ports have no functional use, so in ``func`` mode they keep the budget of their chain's clock: 555 ps of input delay and 445 ps of output delay against ``clk``, and 2.0 ns against ``ring_clk`` for chains 7 and 15. In ``shift`` mode every port has 3.0 ns of input and output delay against ``scan_clk``. Minimum delays are 0 on every port.

Tile port budgets
-----------------

Every functional input of the tile goes straight into a register at its pin edge, and every functional output comes straight from one. The station registers that face the tile sit in the spine beside the row. We give the station 40% of the period on each side of the tile, so the tile sees 444 ps of input and output delay against ``clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - ``clk``
     - 444
     -
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - ``clk``
     -
     - 444
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (``func`` only)
     - ``clk``
     - 444
     - 444
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - ``ring_clk``
     - 2000
     -
   * - ``ring_out_*``, ``scan_out[7]``
     - ``ring_clk``
     -
     - 2000
   * - every port (``shift``)
     - ``scan_clk``
     - 3000
     - 3000

Minimum delays are 0. The same figures stand as the tile's port limits in ``signoff/mve_tile.toml``.

The budgets are derived as follows, with T = 1111 ps and 35 ps of setup uncertainty.

- Station to tile. The station has 444 ps from its clock edge to the tile's pin, for its clock-to-output delay and the wire across the spine. The tile then has T - 444 - 35 = 632 ps from its pin to its boundary register, setup included.
- Tile to station. The tile has the same 632 ps from its clock edge to its pin, and the station has 444 ps from the pin to its register, setup included.
- Use. On the placed tile at the slow corner, with estimated wires and an ideal clock, the worst input path takes 173 ps of its 632 ps (a port buffer, the register's setup and the driving cell's own 58 ps), and the worst output path 238 ps (clock to output, an inverter and a port buffer). The station's hop is a register and a wire across half the spine and along the pin edge, under 100 um, so it takes a fraction of its 444 ps too.
- Margin. Both sides keep several hundred ps of slack. That slack is what covers the difference in clock arrival between the spine's registers and the tile's boundary registers, which only flat timing of the engine shows.

The ring keeps the engine's 2.0 ns of its 5.0 ns period on each side of the tile, which is also 40%. Ring hops run from one tile's output register straight to the next tile's input register, and the hop from ``u_tile_w3`` back to the ring master crosses four rows. These wires are long, but the 5.0 ns period leaves them several ns. ``tile_id`` is tied to a constant at the engine. It is timed as a ring input only so that its paths stay constrained.

Hold at the station-to-tile ports and on the ring hops depends on the clock arrivals at both ends, so it is checked only in flat timing of the engine, with each tile's netlist and parasitics. The minimum delays of 0 leave that check entirely to the flat run.

Tile pins
---------

All 232 pins (``220 + 4L`` at ``L`` = 3 lanes) sit on the tile's pin edge, which is its west edge when the tile is placed R0. East tiles are placed R0 and west tiles MY, so every pin edge faces the spine. Mirroring about the vertical axis keeps the north-to-south order of the pins, so all eight tiles present the same order to the spine.

- Layer M4, 0.2 um deep, one pin every 0.336 um (seven M4 tracks), centred on the edge.
- The 232 pins span about 78 um. The floorplan generator refuses an outline whose edge cannot hold them.
- The order from north to south is ``op_index[7:0]``, ``op_act``, ``op_valid``, ``op_channel``, ``op_mode``, ``op_bank``, ``op_last``, ``cb_valid``, ``cb_addr``, ``cb_data``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``res_pull``, ``res_valid``, ``res_data``, ``res_push``, ``drain_done``, ``ring_in_valid``, ``ring_in_data``, ``tile_id``, ``ring_out_valid``, ``ring_out_data``, ``scan_en``, ``scan_in``, ``scan_out`` and ``op_index[11:8]``, with bit 0 of each bus to the north.

The exact pin positions depend on the tile's outline, which the floorplan generator derives from the synthesized area. With the present synthesis at 3 lanes (28,065 cells against the planned 26,000) the tile is 138.24 by 86.4 um, against the plan's 132 by 88 um for 4 lanes.

Power columns over the tiles
----------------------------

The tile's supply pins are its M5 straps, 0.504 um wide, alternating VDD and VSS every 1.08 um from a first centre 0.54 um east of the tile's west edge. The engine reaches them from its M8 straps through via stacks, whose M7 pads sit in fixed columns over the straps.

- Column centres lie at 0.54 + 1.08 k um from the tile's west edge, for k from 0 to 127 on the 138.24 um tile.
- The tile width is a multiple of 8.64 um, so the columns of an MY copy fall on the same positions as those of an R0 copy, with VDD and VSS swapped.
- Each net's M8 straps repeat every 8.64 um, the step on which every tile edge and channel lies. VDD straps are centred 2.128 um above each step and VSS straps 4.224 um above the VDD ones, both on reserved M6 tracks and clear of the tile edges, so a column has a pad of each net every 8.64 um.
- M7 has a pitch of 0.064 um, so each 1.08 um between columns holds about 17 tracks. Each pad is one track wide, and the engine keeps 0.1 um of M7 open on either side, so a column takes about 4 tracks and leaves the NoC about 13 M7 tracks in every gap, or about 1,650 of the 2,160 tracks across a tile.

The pitch of the columns is set by the banks. Each bank draws its current at its centre through 18 M4 stripes of 0.096 um, so the M5 straps that cross it must lie within about 1 um of the centre and be fed every 8.64 um to meet the tile's 0.5% share (run 013).

No other engine shape lies on M7 over a tile. The M6 pads of the stacks sit on the reserved M6 tracks, which the tile leaves free.

Engine grid and bumps
---------------------

The engine's mesh is M8 and M9 over the whole outline. M8 runs east-west in straps of 1.8 um, one of each net every 8.64 um as above. M9 runs north-south in straps of 1.9 um, VDD and VSS alternating every 3.6 um from a first VDD strap at x = 4.0 um. The M9 straps are the engine's supply pins, and the SoC's bumps land on them.

Static IR drop is judged against an assumed bump map, given in ``signoff/mve_engine.toml``: a VDD bump every 43.2 um across (x = 25.6 + 43.2 k um) and every 50 um up from y = 25 um, and each VSS bump 10.8 um east of a VDD bump, 49 of each net. Each bump has a 16 um pad, which lands on three straps of its net. The SoC must give the engine at least these bumps, or a denser map. The engine's share of the drop is 2.5% and the tile's 0.5%.

Scan chains
-----------

The flops are swapped for scan flops after the floorplan and stitched by location after the first global placement. ``SDFH`` has only an inverted output, so every link of a chain inverts.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Path
   * - tile
     - 0 to 6
     - ``clk``
     - the tile's ``clk`` flops in equal bands from south to north
   * - tile
     - 7
     - ``ring_clk``
     - the tile's ``ring_clk`` flops
   * - engine
     - ``j`` = 0 to 7
     - ``ring_clk`` for 7, else ``clk``
     - the engine's flops of that clock, then chain ``j`` of ``u_tile_w0``, ``u_tile_e0``, ``u_tile_w1`` and ``u_tile_e1``
   * - engine
     - ``j`` = 8 to 15
     - ``ring_clk`` for 15, else ``clk``
     - the engine's flops of that clock, then chain ``j - 8`` of ``u_tile_w2``, ``u_tile_e2``, ``u_tile_w3`` and ``u_tile_e3``

No chain ends on the first stage of a synchronizer. On the placed design at 3 lanes a tile's ``clk`` chains hold 892 or 893 flops and its ``ring_clk`` chain 63. An engine ``clk`` chain holds 3,916 to 3,921 flops and its ``ring_clk`` chains 298 and 299, so a load takes about 39 us at 100 MHz. The scan shift check in ``tests/checks/scan_shift`` traces and flushes every chain at both levels.
