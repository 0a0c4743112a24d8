Integration notes
=================

The engine ``mve_engine`` is one block with its ports on the south edge, and it holds eight copies of the hardened tile ``mve_tile`` on either side of the spine. Both levels are timed in two modes, ``func`` and ``shift``, with one SDC file per level and mode. These notes give what the SoC and the engine's top level need from each other. The ports and their behaviour are in the interface specification. Figures are those of release 1.0 at 3 lanes, except in the section on the 4-lane derivative.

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

In shift mode the crossings between ``clk`` and ``ring_clk`` are timed as paths of one clock, so they depend on where each tree delivers the scan clock. The tile meets hold with ``ring_clk`` at its pin anywhere from 60 ps before to 90 ps after ``clk``, since its hold ECO pads its crossings for that window. The engine must keep its trees within it at every tile, which flat timing checks. In the layouts of run 045 (flat timing with input digest ``dd8a6aecefc1``) ``ring_clk`` reaches the tiles from 23.7 to 33.3 ps after ``clk`` at SS and from 10.8 to 21.0 ps after it at FF, and flat timing lists these arrivals for every tile.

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

Port delays count from the mean clock arrival at the registers. The SDC files take that reference from the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which gives the bare clock before the clock tree is built and a reference pin after it. The flow must therefore read the SDC again once the tree is built. The tile's timing views for the engine are written from a copy of the tile SDC without its ``set_driving_cell`` line, since the timing model would otherwise count the driver of the clock port into every arc.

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

The exact pin positions depend on the tile's outline, which the floorplan generator derives from the synthesized area. With the synthesis of run 007 at 3 lanes (28,065 cells against the planned 26,000) the tile is 138.24 by 86.4 um, against the plan's 132 by 88 um for 4 lanes.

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

No chain ends on the first stage of a synchronizer. On the placed design of run 045 at 3 lanes a tile's ``clk`` chains hold 892 or 893 flops and its ``ring_clk`` chain 61. An engine ``clk`` chain holds 3,916 to 3,921 flops and its ``ring_clk`` chains 290 and 291, so a load takes about 39 us at 100 MHz. The scan shift check in ``tests/checks/scan_shift`` traces and flushes every chain at both levels.

Hand-off views
--------------

Each level is handed off as a hardened block, with views written from its signed layout, which is the routed database after its hold ECO. ``make tile-views`` writes the tile's views into ``build/mve_tile/views`` and ``make handoff`` writes the engine's into ``build/mve_engine/views``. Like the layout stages, both redo their work only when the content of an input changes. On the layouts of commit ``8124cce``, ``make handoff`` took about 60 s on up to four threads, of which 15 s went to comparing the inputs of every stage and 28 s to the check of the abstract. ``make handoff-ports`` took another 53 s. On the layouts of run 045, with a sign-off run sharing the machine, ``make handoff`` took 33 s and ``make handoff-ports`` 22 s. Their parts were not timed again.

.. list-table::
   :header-rows: 1

   * - File
     - Target
     - Corner or mode
     - Rests on
   * - ``mve_tile.gds``
     - ``tile-views``
     -
     - the tile's GDS after its hold ECO, in which the SRAM macros are empty cells because the platform has no layout for them
   * - ``mve_tile.lef``
     - ``tile-views``
     -
     - the tile's routed DEF after the ECO, and its floorplan
   * - ``mve_tile_slow.lib``, ``mve_tile_typical.lib``, ``mve_tile_fast.lib``
     - ``tile-views``
     - SS, TT and FF, ``func`` with the layout's hold checks on ``scan_en`` and the resets
     - the routed database and SPEF after the ECO with propagated clocks, and the SRAMs' typical views at every corner
   * - ``mve_tile.v``, ``mve_tile.spef``
     - ``tile-views``
     -
     - the tile's netlist and the flow's extraction after the ECO
   * - ``mve_tile.sdc``
     - ``tile-views``
     - ``func`` with the layout's hold checks
     - the constraints as the router wrote them after the ECO, with the reference pins resolved
   * - ``mve_tile.lef`` and the three ``mve_tile_*.lib`` in ``build/mve_tile/abstract``
     - ``tile-abstract``
     - as the routed views
     - the placed tile with estimated wires and ideal clocks, read only by the engine's synthesis and placement
   * - ``mve_engine.gds``
     - ``handoff``
     -
     - the engine's GDS after its hold ECO, with the tile's GDS merged into all eight tiles
   * - ``mve_engine.lef``
     - ``handoff``
     -
     - the engine's routed DEF after the ECO, and its floorplan
   * - ``mve_engine_slow.lib``, ``mve_engine_typical.lib``, ``mve_engine_fast.lib``
     - ``handoff``
     - SS, TT and FF, ``func``
     - the routed database and SPEF after the ECO with propagated clocks, and the tile's routed view of the same corner
   * - ``mve_engine.v``, ``mve_tile.v``
     - ``handoff``
     -
     - the engine's netlist after the ECO, and a copy of the tile's, to which every tile instance links
   * - ``mve_engine.spef``, ``mve_tile.spef``
     - ``handoff``
     -
     - each level's extraction after its ECO. The tile's is read once for each instance (``read_spef -path``).
   * - ``mve_engine_func.sdc``, ``mve_engine_shift.sdc``
     - ``handoff``
     - ``func``, ``shift``
     - the constraints as sign-off reads them

Both SPEF files come from the flow's extraction, which has one RC set, so they serve every corner. The following holds for the timing views.

- Each view is written in a session that loads one corner only. With several corners loaded, the fast view takes the slow clock-to-output and hides hold misses at the top. The engine's session stops if a tile links to the view of another corner.
- The views are written from a copy of the constraints without ``set_driving_cell``, because the timing model would otherwise count the driver of the clock port into every arc.
- The engine's views come from its functional constraints alone, as the SoC will time the engine. The tile's come from the tile's layout constraints, which add the hold checks that the engine's layout repairs.
- The model leaves out the exceptions that name ``-to``, as the router warns when it writes the engine's views. These are the bounds on the crossings between ``clk`` and ``ring_clk`` inside the engine. A one-off check on earlier layouts found no path from or to a port of the groups compared below under them in the engine alone at SS; it was not repeated on the layouts of run 045.
- The mode SDC files take ``at_mean_arrival`` from the sign-off command's ``/opt/signoff/sdc.tcl``, so a tool that reads them needs that file or its own version of the procedure.
- Every view that holds a tile times the SRAM macros by their typical view at every corner, with the 10% derate of the constraints. Figures that rest on them, such as the minimum clock period in the Liberty views and any path through an SRAM, are estimates.

Engine abstract
---------------

The abstract is written from the engine's routed DEF and floorplan by ``flow/engine_abstract.py``, which uses the pin reader of the tile's abstract writer and leaves the tile's abstract unchanged.

.. list-table::
   :header-rows: 1

   * - Part
     - Content
   * - Size
     - 311.04 by 371.52 um, the die
   * - Signal pins
     - 321 ports on the south edge across the spine, between x = 138.28 and 172.78 um, as the layout of run 045 places them. 188 are on M3 (0.018 by 0.037 um) and 133 on M5 (0.024 by 0.084 um).
   * - Supply pins
     - ``VDD`` and ``VSS``, each on its 43 M8 straps (1.8 um, east-west) and its 43 M9 straps (1.9 um, north-south), cut at the outline
   * - M1 to M6
     - closed, with the design-rule width of one track of each layer, but for a window over each port on M3 and M5, one spacing wider on either side and one spacing deeper than the ports, to a depth of 0.055 um on M3 and 0.108 um on M5. Touching windows are joined, which on the layouts of run 045 (built at commit ``a81d3b1``) leaves 71 on M3 and 52 on M5.
   * - M7
     - closed over the spine and the channels. Over each tile only its 128 power columns are closed, each 0.2 um wide over the full height of the tile, so 81.5% of the tile area is open.
   * - M8 and M9
     - open between the supply straps

The ports get windows rather than one strip open along the edge, as the tile's abstract has, because the spine runs M5 supply straps down to its south edge between the ports (``VSS`` at x = 170.58 um). A first trial with windows 0.1 um deeper than the ports also left an M5 via of ``cb_data[15]`` 3 nm inside a window. The M7 obstructions take the design-rule width of one M7 track (0.032 um). As wide metal they would ask the NoC for the wide spacing of 0.072 um, though the engine puts only one-track wires and pads there. The obstructions of M1 to M6 take the width of one track of their layer for the same reason: as wide metal they asked a top wire in a port's window for the wide spacing, which a window one spacing wide cannot give (the integration trial below). The engine's own shapes keep their spacing from its pins, so a top wire that stays on a pin's footprint inside the window keeps it too.

``make handoff`` checks the abstract against the routed DEF in OpenROAD and moves it into the views only if it passes. The check covers the following.

- The abstract reads without a warning on the technology LEF alone. A read by the router, done once by hand, gave no warning either.
- Its size equals the die.
- Every port has the layer, rectangle, direction and use of the layout.
- The supply pins lie on M8 and M9 alone and hold each of the 172 straps of the layout.
- M1 to M6 are closed everywhere but in the windows, which the check derives again from the layout's ports.
- Over each tile M7 is closed only on the power columns of the floorplan, and outside the tiles it is closed everywhere.
- No wire or via shape of the layout lies where the top could see it. Of the 58,850 shapes that the check looks at on the layouts of run 045, the 369 in the windows belong to the port's own net and lie within its pin's span, the 30,720 over the tiles lie in the power columns, and the 18,344 on M8 and M9 lie in the supply pins.

The check failed, as it should, on copies of the abstract with M7 closed over a tile, a pin left out, the height 1.52 um short, an undefined layer, a port moved by one track, M4 open along the south edge, windows deeper than the ports and a ``VDD`` strap left out of its pin. It also failed on an abstract written from a floorplan whose power columns were moved by 0.3 um, where it found the M7 pad of a ``VDD`` stack outside the columns.

The abstract carries no antenna values.

Integration trial
~~~~~~~~~~~~~~~~~

``make integration-trial`` places the engine's abstract 8.64 um inside a top of our own (a test, not a shipped design), gives every signal port a top pin straight below it on the die's south edge, and runs a straight M7 wire along every track over each tile that keeps the M7 spacing from the abstract's obstructions, as a stand-in for the NoC. The router routes the top, and a check in OpenROAD then requires an empty violation report, every port joined to its pin and clear of the engine's other shapes, and every stand-in wire straight and clear of the engine's obstructions, its pins and the power columns of the floorplan. ``make LANES=4 integration-trial`` does the same on the derivative's abstract, and ``make signoff`` runs both.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Ports routed
     - Stand-in wires
     - M7 tracks used across each tile
     - Router violations
   * - release 1.0
     - 321 of 321
     - 12,668
     - 1,583 (east) and 1,584 (west) of 2,160
     - 0
   * - derivative
     - 353 of 353
     - 13,460
     - 1,682 (east) and 1,683 (west) of 2,295
     - 0

The trial uses about 65 tracks fewer than the estimate of about 1,650 above (about 1,750 for the derivative), because a wire must keep 0.032 um from a column's 0.2 um obstruction, so a column closes about 4.5 tracks rather than 4. Its first run, on abstracts whose M1 to M6 obstructions were wide metal, left 90 spacing violations at release 1.0's M5 ports and 68 at the derivative's, all between a port's wire and the obstruction beside its window. With the design-rule width on those obstructions both trials route without a violation. ``make integration-trial-fault`` runs the trial on a copy of the abstract with one power column of ``u_tile_w0`` left open on M7, and the check fails, as it should, on five stand-in wires over the column. The figures are from the abstracts of run 045, in ``build/integration_trial``, and equal those of the abstracts of commit ``d2b7055``. The stand-in checks spacing at the least width only, and no real NoC or antenna rule was tried.

Engine timing views against flat timing
---------------------------------------

``make handoff-ports`` times the engine's ports in ``func`` mode at SS and FF, each way in a session of its own, from the files handed off and under the functional constraints with their driving cells.

- Model. The engine's Liberty as a black box at a top with ideal clocks, as an SoC reads it before its clock tree is built.
- Engine alone. The routed engine with the tiles as their routed views, as the engine's views were written.
- Flat. Both levels from their netlists and SPEF, as flat timing reads them.

Each row gives the worst slack of the paths from the group's inputs or to its outputs. No worst path passes an SRAM. The worst ``clk`` hold of flat timing itself is not at a port. It is 0.043 ns at SS, on a scan input inside ``u_tile_w3``, and 0.012 ns at FF, on a scan input inside ``u_tile_w2``. The flat sessions' worst port hold lies above it at both corners, 0.047 ns at SS from ``res_ready`` and 0.020 ns at FF from ``op_valid``. The figures come from the hold-repaired databases of both levels in the layouts of run 045, built at commit ``a81d3b1``, whose netlists and SPEF are the files that flat timing read on 2026-12-24 at 15:33 UTC (input digest ``dd8a6aecefc1``). The tiles' clock trees load the SRAMs' clock pins from their typical views, so these figures too are estimates.

.. list-table:: Worst port slack at the slow corner (ns)
   :header-rows: 1

   * - Ports
     - Check
     - Model
     - Engine alone
     - Flat
     - Model less flat
   * - ``op_*`` inputs
     - setup
     - 0.247
     - 0.111
     - 0.184
     - +0.063
   * - ``op_*`` inputs
     - hold
     - 0.189
     - 0.124
     - 0.058
     - +0.131
   * - ``op_*`` outputs
     - setup
     - 0.442
     - 0.419
     - 0.341
     - +0.101
   * - ``op_*`` outputs
     - hold
     - 0.176
     - 0.078
     - 0.139
     - +0.037
   * - ``cb_*`` inputs
     - setup
     - 0.305
     - 0.168
     - 0.241
     - +0.064
   * - ``cb_*`` inputs
     - hold
     - 0.189
     - 0.126
     - 0.060
     - +0.129
   * - ``cb_*`` outputs
     - setup
     - 0.428
     - 0.405
     - 0.326
     - +0.102
   * - ``cb_*`` outputs
     - hold
     - 0.178
     - 0.080
     - 0.141
     - +0.037
   * - ``res_*`` inputs
     - setup
     - 0.185
     - 0.048
     - 0.121
     - +0.064
   * - ``res_*`` inputs
     - hold
     - 0.176
     - 0.114
     - 0.047
     - +0.129
   * - ``res_*`` outputs
     - setup
     - 0.276
     - 0.253
     - 0.175
     - +0.101
   * - ``res_*`` outputs
     - hold
     - 0.248
     - 0.151
     - 0.212
     - +0.036
   * - ``ring_*`` inputs
     - setup
     - 2.341
     - 2.291
     - 2.293
     - +0.048
   * - ``ring_*`` inputs
     - hold
     - 0.175
     - 0.126
     - 0.126
     - +0.049
   * - ``ring_*`` outputs
     - setup
     - 2.710
     - 2.733
     - 2.726
     - -0.016
   * - ``ring_*`` outputs
     - hold
     - 0.139
     - 0.160
     - 0.156
     - -0.017

.. list-table:: Worst port slack at the fast corner (ns)
   :header-rows: 1

   * - Ports
     - Check
     - Model
     - Engine alone
     - Flat
     - Model less flat
   * - ``op_*`` inputs
     - setup
     - 0.396
     - 0.326
     - 0.359
     - +0.037
   * - ``op_*`` inputs
     - hold
     - 0.082
     - 0.049
     - 0.020
     - +0.062
   * - ``op_*`` outputs
     - setup
     - 0.540
     - 0.536
     - 0.488
     - +0.052
   * - ``op_*`` outputs
     - hold
     - 0.081
     - 0.040
     - 0.054
     - +0.027
   * - ``cb_*`` inputs
     - setup
     - 0.453
     - 0.383
     - 0.417
     - +0.036
   * - ``cb_*`` inputs
     - hold
     - 0.083
     - 0.049
     - 0.021
     - +0.062
   * - ``cb_*`` outputs
     - setup
     - 0.534
     - 0.530
     - 0.482
     - +0.052
   * - ``cb_*`` outputs
     - hold
     - 0.082
     - 0.041
     - 0.055
     - +0.027
   * - ``res_*`` inputs
     - setup
     - 0.334
     - 0.264
     - 0.297
     - +0.037
   * - ``res_*`` inputs
     - hold
     - 0.085
     - 0.052
     - 0.023
     - +0.062
   * - ``res_*`` outputs
     - setup
     - 0.461
     - 0.460
     - 0.410
     - +0.051
   * - ``res_*`` outputs
     - hold
     - 0.114
     - 0.074
     - 0.088
     - +0.026
   * - ``ring_*`` inputs
     - setup
     - 2.666
     - 2.632
     - 2.637
     - +0.029
   * - ``ring_*`` inputs
     - hold
     - 0.078
     - 0.054
     - 0.050
     - +0.028
   * - ``ring_*`` outputs
     - setup
     - 2.842
     - 2.853
     - 2.843
     - -0.001
   * - ``ring_*`` outputs
     - hold
     - 0.067
     - 0.067
     - 0.066
     - +0.001

The model reads 29 of the 32 rows better than flat timing, by 1 to 131 ps, and most for hold at the inputs. It reads the ring outputs at SS 16 ps (setup) and 17 ps (hold) worse, and their setup at FF 1 ps worse. The model's arcs are not the cause. With the clocks propagated and every budget counted from the clock pin, ``make handoff-ports`` finds the model within 4 ps of the engine alone on every row at both corners. The differences come from the point that each counts the port budgets from.

- The constraints count each budget from one reference register near the mean clock arrival, at its late arrival for setup and its early arrival for hold. An input gets no common-path credit against the register that captures it. In the engine alone at SS the clock reaches the ``clk`` reference register 619 ps (early) to 699 ps (late) after the edge, and the 80 ps between the two count against the inputs in both checks. An output does get credit for the clock path that its register shares with the reference register, 39 ps at the ``clk`` outputs and 70 ps at the ring outputs in the engine alone at SS.
- At a top with ideal clocks the router sets the model's clock pin ahead of the edge by the model's own clock-tree delay, the shortest (522 ps at SS) for a setup capture and the longest (637 ps) for a hold capture, and counts the budgets from the edge. The ideal clock also drops the delay and slew of the clock port's driving cell, which are worth 43 ps for setup and 48 ps for hold at SS. For the ``op_*`` inputs at SS the model thus counts setup as if from 565.4 ps where the engine alone counts from 698.9 ps, and hold as if from 685.2 ps where the engine alone counts from 619.0 ps. That gives 133.6 ps of the 136.4 ps by which the model reads setup better, and 66.2 ps where it reads hold 65.3 ps better. The rest is the model's own 2.8 ps for setup and 0.9 ps against it for hold.
- Flat timing takes its mean arrival over the tiles' registers as well. Its ``clk`` reference sees the clock 73 ps (late) and 67 ps (early) before the engine's reference, along a path that shares less with the spine's registers, and a ``clk`` output gets only 27 ps of common-path credit at SS (64 ps at the ring outputs). The inputs thus gain 73 ps for setup and lose 67 ps for hold, and the ``clk`` outputs lose 79 ps for setup and gain 61 ps for hold. The flat figures therefore lie up to 79 ps from those of the engine alone, in either direction.

The flat figures are the binding ones. Their smallest margins are the hold of the inputs, 47 ps at SS (``res_*``, from ``res_ready``) and 20 ps at FF (``op_*``, from ``op_valid``), which the model reads as 176 and 82 ps. An SoC must therefore time the engine's ports with its own clock tree built, where the model holds to within 4 ps of the engine at its clock pin, or take the differences above off the model's slack at a top with ideal clocks.

The figures were made by these targets in their default folders, from the files named above. The typical view was written but has not been compared with anything.

4-lane derivative
-----------------

The derivative builds the same modules, ``mve_tile`` and ``mve_engine``, with 4 lanes per tile from the package ``rtl/lanes4/mve_pkg.sv``, as the levels ``mve_tile_l4`` and ``mve_engine_l4`` (``make LANES=4``). A chip uses one configuration. Both define modules of the same names, so the views of one cannot be read into a design beside those of the other. The derivative's ports behave as release 1.0's, and its clocks, resets, constraint files, exceptions and scan chains are those of the sections above. On the placed derivative of run 045 a tile's ``clk`` chains hold 981 flops each and its ``ring_clk`` chain 61. An engine ``clk`` chain holds 4,297 or 4,298 flops and its ``ring_clk`` chains 290 and 291, so a load takes about 43 us at 100 MHz, and the scan shift check flushed every chain at both levels.

Both levels were built to GDS with their ECOs in run 045, at commit ``a81d3b1``. Whole runs of the sign-off command ended at SIGNOFF PASS at both levels. The tile's mutant score is 26 of 30 caught, where 26 are needed, and the engine's check of the tile's verdict passed. The tile keeps +0.088 ns of setup at SS and +0.006 ns of hold at FF, and the engine +0.027 and +0.018 ns. These slacks rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Derivative
   * - Lanes per tile
     - 3
     - 4
   * - Engine ``op_index``
     - ``[95:0]``
     - ``[127:0]``
   * - Tile ``op_index``
     - ``[11:0]``
     - ``[15:0]``
   * - Tile pins
     - 232 (148 in, 84 out)
     - 236 (152 in, 84 out)
   * - Engine signal ports
     - 321
     - 353
   * - Macros
     - 6 banks and 1 codebook per tile, 56 in all
     - 8 banks and 1 codebook per tile, 72 in all
   * - Tile outline
     - 138.24 by 86.4 um
     - 146.88 by 95.04 um
   * - Engine outline
     - 311.04 by 371.52 um
     - 328.32 by 406.08 um
   * - Power columns over each tile
     - 128
     - 136
   * - Bumps of each net
     - 49, every 43.2 by 50 um
     - 72, every 36 by 50 um

The index widths follow from ``TILE_INDEX_WIDTH`` = 4 ``L`` and ``ENGINE_INDEX_WIDTH`` = 32 ``L`` in the package, and the views' netlists declare the same. The tile's 236 pins keep the order of the section Tile pins, with ``op_index[7:0]`` at the north end and ``op_index[15:8]`` at the south end. They span about 79 um, from 8.03 to 86.99 um above the tile's south edge, centred on the 95.04 um edge.

Port budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative reads release 1.0's constraint files, and its sign-off configurations carry release 1.0's port limits. Every budget of the sections Engine port budgets and Tile port budgets therefore holds for it, including the tile's 444 ps on ``scan_out[6:0]``.

The tile's layout adds one constraint (``flow/mve_tile/scan_out_budget.sdc``), which times ``scan_out[6:0]`` with 700 ps of output delay in place of 444 ps. The engine passes the last tile's scan outputs to its ports without a register, so in ``func`` mode the tile's path and the engine's wire share one budget. In the derivative the wire from row 3 to the ports takes about 170 ps, and that row's clock arrives about 70 ps after the mean of both levels. The port limit of the tile stays 444 ps. In the engine's triage run the worst of these paths, from ``scan_out[0]`` of ``u_tile_e3`` to the port ``scan_out[8]``, keeps 0.183 ns of setup at SS.

Power columns of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's tile lays out its M5 straps by the same rule as release 1.0's, 0.504 um wide and alternating VDD and VSS every 1.08 um from a first centre 0.54 um east of the west edge. On the 146.88 um tile that gives 136 straps, 68 of each net, and so 136 power columns.

- Column centres lie at 0.54 + 1.08 k um from the tile's west edge, for k from 0 to 135.
- The tile's LEF (``build/mve_tile_l4/views/mve_tile.lef``) has its 68 ``VDD`` and 68 ``VSS`` straps at these centres, and the engine's abstract closes M7 over each of the eight tiles on 136 columns of 0.2 um, at the same centres and over the tile's full height.
- The width is 17 steps of 8.64 um, so an MY copy sees the columns at the same positions, with the nets swapped.
- A column has a pad of each net every 8.64 um, 11 of each over the 95.04 um tile. The tile's IR check takes these 748 crossings of each net as its sources.
- The columns leave the NoC about 1,750 of the 2,295 M7 tracks across a tile, and M7 stays open on 81.5% of the tile area, as in release 1.0.

Bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's engine is 17.28 um wider than release 1.0's, and release 1.0's bump map does not reach its east edge. With VDD bumps at x = 25.6 + 43.2 k um only seven columns fit the 328.32 um outline. The last VDD bump, at x = 284.8 um, feeds straps up to x = 292.0 um, while the outer banks of the east tiles lie at the tiles' east edge, centred at x = 324.1 um, about 32 um beyond that strap. Eight columns at 43.2 um do not fit either. A bump must sit on the M9 straps of its net, which repeat every 7.2 um, so the first VDD bump can lie no further west than x = 11.2 um, and the last VSS pad would then end at x = 332.4 um. The derivative's map therefore has nine columns at 36 um.

The map stands in ``flow/floorplan.toml`` for the level ``mve_engine_l4``. A VDD bump sits every 36.0 um across from x = 18.4 um and every 50.0 um up from y = 25.0 um, and each VSS bump 10.8 um east of a VDD bump, with 16 um pads on M9 straps of 7.2 um pitch. A bump counts where its whole pad lies over the engine, which on the 328.32 by 406.08 um outline gives nine columns (VDD from x = 18.4 to 306.4 um, VSS from 29.2 to 317.2 um) and eight rows (y = 25 to 375 um). That is 72 bumps of each net against 49 in release 1.0. Each pad lands on three straps of its net. The engine's sign-off configuration (``signoff/mve_engine_l4.toml``) lists 648 feed points for each net, nine for each of the 72 bumps. The outer banks of the east tiles now lie 10.5 um from a fed VDD strap (x = 313.6 um) and on a fed VSS strap (x = 324.4 um). The SoC must give the derivative's engine at least these bumps, or a denser map.

Static IR drop of the derivative, from its whole sign-off runs (run 045), with the power of the workload in ``func`` mode at TT:

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst point
   * - tile
     - ``VDD``
     - 0.31% (2.14 mV)
     - 0.5%
     - the hold buffer ``hold4498`` at (55.1, 92.6) um
   * - tile
     - ``VSS``
     - 0.35% (2.45 mV)
     - 0.5%
     - bank 1 of lane 0 at (91.3, 80.9) um
   * - engine
     - ``VDD``
     - 2.04% (14.3 mV)
     - 2.5%
     - ``u_tile_e0`` at (254.3, 47.5) um
   * - engine
     - ``VSS``
     - 2.06% (14.4 mV)
     - 2.5%
     - ``u_tile_w1`` at (72.9, 151.2) um

Both levels together drop at most 2.41% (``VSS``), against the specification's limit of 3% (``make LANES=4 checks-physical`` on the reports of run 045). Release 1.0's engine drops 1.83% on the same rules (run 045). The engine's worst points lie inside tiles of rows 0 and 1, where the tiles' own current is largest, and not at the outer banks of the east tiles. A run of the IR check alone, without the power of the tiles, read 0.88% and 1.02% in the southern spine, and must not be taken for the engine's figure.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's views carry the names of release 1.0's, by module, in the folders of its levels. ``make LANES=4 tile-views`` writes the tile's into ``build/mve_tile_l4/views``, ``make LANES=4 handoff`` the engine's into ``build/mve_engine_l4/views``, and ``make LANES=4 handoff-ports`` the port timing into ``build/mve_engine_l4/handoff/ports``.

.. list-table::
   :header-rows: 1

   * - File
     - Target
     - Corner or mode
     - Rests on
   * - ``mve_tile.gds``
     - ``LANES=4 tile-views``
     -
     - the derivative tile's GDS after its hold ECO, with the SRAM macros as empty cells
   * - ``mve_tile.lef``
     - ``LANES=4 tile-views``
     -
     - the tile's routed DEF after the ECO, and its floorplan
   * - ``mve_tile_slow.lib``, ``mve_tile_typical.lib``, ``mve_tile_fast.lib``
     - ``LANES=4 tile-views``
     - SS, TT and FF, ``func`` with the layout's hold checks and ``scan_out[6:0]`` at 700 ps
     - the routed database and SPEF after the ECO with propagated clocks, and the SRAMs' typical views at every corner
   * - ``mve_tile.v``, ``mve_tile.spef``
     - ``LANES=4 tile-views``
     -
     - the tile's netlist and the flow's extraction after the ECO
   * - ``mve_tile.sdc``
     - ``LANES=4 tile-views``
     - ``func`` with the layout's hold checks and ``scan_out[6:0]`` at 700 ps
     - the constraints as the router wrote them after the ECO, with the reference pins resolved
   * - ``mve_tile.lef`` and the three ``mve_tile_*.lib`` in ``build/mve_tile_l4/abstract``
     - ``LANES=4 tile-abstract``
     - as the routed views
     - the placed tile with estimated wires and ideal clocks, read only by the engine's synthesis and placement
   * - ``mve_engine.gds``
     - ``LANES=4 handoff``
     -
     - the derivative engine's GDS after its hold ECO, with the tile's GDS merged into all eight tiles
   * - ``mve_engine.lef``
     - ``LANES=4 handoff``
     -
     - the engine's routed DEF after the ECO, and its floorplan
   * - ``mve_engine_slow.lib``, ``mve_engine_typical.lib``, ``mve_engine_fast.lib``
     - ``LANES=4 handoff``
     - SS, TT and FF, ``func``
     - the routed database and SPEF after the ECO with propagated clocks, and the derivative tile's routed view of the same corner
   * - ``mve_engine.v``, ``mve_tile.v``
     - ``LANES=4 handoff``
     -
     - the engine's netlist after the ECO, and a copy of the tile's
   * - ``mve_engine.spef``, ``mve_tile.spef``
     - ``LANES=4 handoff``
     -
     - each level's extraction after its ECO, the tile's read once for each instance
   * - ``mve_engine_func.sdc``, ``mve_engine_shift.sdc``
     - ``LANES=4 handoff``
     - ``func``, ``shift``
     - release 1.0's constraints of the engine, as sign-off reads them

What the section Hand-off views says of the timing views holds for these too. The derivative's abstract is 328.32 by 406.08 um, with 353 signal ports on the south edge between x = 146.92 and 181.42 um (207 on M3 and 146 on M5), and ``VDD`` and ``VSS`` each on 47 M8 straps and 45 M9 straps. Its check passed on the layouts of run 045, built at commit ``a81d3b1``, with 64 windows on M3 and 45 on M5 and M7 open on 81.5% of the tile area. Of the 69,322 shapes that it looked at, the 403 in the windows belong to their port's own net, the 35,904 over the tiles lie in the power columns and the 21,192 on M8 and M9 lie in the supply pins. The integration trial above routes a top on the derivative's abstract too. The abstract carries no antenna values.

Derivative's timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LANES=4 handoff-ports`` times the derivative engine's ports as the section Engine timing views against flat timing describes. The figures come from the hold-repaired databases of both levels in the layouts of run 045, built at commit ``a81d3b1``. Their netlists and SPEF are the files that the derivative's flat timing read on 2026-12-24 at 15:47 UTC (input digest ``b4adf6a7033f``). No worst path passes an SRAM, but the tiles' clock trees load the SRAMs' clock pins from their typical views, so these figures too are estimates.

.. list-table:: Worst port slack of the derivative at the slow corner (ns)
   :header-rows: 1

   * - Ports
     - Check
     - Model
     - Engine alone
     - Flat
     - Model less flat
   * - ``op_*`` inputs
     - setup
     - 0.232
     - 0.115
     - 0.161
     - +0.071
   * - ``op_*`` inputs
     - hold
     - 0.207
     - 0.141
     - 0.098
     - +0.109
   * - ``op_*`` outputs
     - setup
     - 0.429
     - 0.402
     - 0.338
     - +0.091
   * - ``op_*`` outputs
     - hold
     - 0.193
     - 0.111
     - 0.137
     - +0.056
   * - ``cb_*`` inputs
     - setup
     - 0.289
     - 0.170
     - 0.217
     - +0.072
   * - ``cb_*`` inputs
     - hold
     - 0.208
     - 0.143
     - 0.100
     - +0.108
   * - ``cb_*`` outputs
     - setup
     - 0.426
     - 0.399
     - 0.336
     - +0.090
   * - ``cb_*`` outputs
     - hold
     - 0.176
     - 0.094
     - 0.120
     - +0.056
   * - ``res_*`` inputs
     - setup
     - 0.146
     - 0.027
     - 0.074
     - +0.072
   * - ``res_*`` inputs
     - hold
     - 0.204
     - 0.139
     - 0.096
     - +0.108
   * - ``res_*`` outputs
     - setup
     - 0.219
     - 0.202
     - 0.128
     - +0.091
   * - ``res_*`` outputs
     - hold
     - 0.191
     - 0.109
     - 0.135
     - +0.056
   * - ``ring_*`` inputs
     - setup
     - 2.402
     - 2.350
     - 2.355
     - +0.047
   * - ``ring_*`` inputs
     - hold
     - 0.189
     - 0.144
     - 0.140
     - +0.049
   * - ``ring_*`` outputs
     - setup
     - 2.767
     - 2.786
     - 2.744
     - +0.023
   * - ``ring_*`` outputs
     - hold
     - 0.110
     - 0.123
     - 0.088
     - +0.022

.. list-table:: Worst port slack of the derivative at the fast corner (ns)
   :header-rows: 1

   * - Ports
     - Check
     - Model
     - Engine alone
     - Flat
     - Model less flat
   * - ``op_*`` inputs
     - setup
     - 0.396
     - 0.325
     - 0.350
     - +0.046
   * - ``op_*`` inputs
     - hold
     - 0.106
     - 0.054
     - 0.032
     - +0.074
   * - ``op_*`` outputs
     - setup
     - 0.551
     - 0.521
     - 0.487
     - +0.064
   * - ``op_*`` outputs
     - hold
     - 0.100
     - 0.047
     - 0.061
     - +0.039
   * - ``cb_*`` inputs
     - setup
     - 0.454
     - 0.382
     - 0.407
     - +0.047
   * - ``cb_*`` inputs
     - hold
     - 0.106
     - 0.055
     - 0.033
     - +0.073
   * - ``cb_*`` outputs
     - setup
     - 0.550
     - 0.519
     - 0.486
     - +0.064
   * - ``cb_*`` outputs
     - hold
     - 0.091
     - 0.039
     - 0.053
     - +0.038
   * - ``res_*`` inputs
     - setup
     - 0.327
     - 0.255
     - 0.280
     - +0.047
   * - ``res_*`` inputs
     - hold
     - 0.106
     - 0.055
     - 0.033
     - +0.073
   * - ``res_*`` outputs
     - setup
     - 0.457
     - 0.447
     - 0.393
     - +0.064
   * - ``res_*`` outputs
     - hold
     - 0.101
     - 0.049
     - 0.063
     - +0.038
   * - ``ring_*`` inputs
     - setup
     - 2.694
     - 2.660
     - 2.668
     - +0.026
   * - ``ring_*`` inputs
     - hold
     - 0.085
     - 0.060
     - 0.054
     - +0.031
   * - ``ring_*`` outputs
     - setup
     - 2.874
     - 2.884
     - 2.852
     - +0.022
   * - ``ring_*`` outputs
     - hold
     - 0.052
     - 0.052
     - 0.035
     - +0.017

The model reads every row better than flat timing, by 17 to 109 ps and most for hold at the inputs. Timed again with the clocks propagated and every budget counted from the clock pin, the model lies within 5 ps of the engine alone on every row at both corners. The model's own error is therefore at most 5 ps, and the rest of each difference comes from the points that the budgets count from, which the section Engine timing views against flat timing explains for release 1.0.

The flat figures are the binding ones. Their smallest margins are the hold of the ring outputs at SS, 88 ps (at ``ring_out_data[2]``), and the hold of the ``op_*`` inputs at FF, 32 ps (from ``op_index[42]``), which the model reads as 110 and 106 ps. The worst ``clk`` hold of flat timing itself lies outside these groups, 0.043 ns at SS on a scan input inside ``u_tile_e2`` and 0.013 ns at FF on a scan input inside ``u_tile_e2``. An SoC must time the derivative's ports as release 1.0's, with its own clock tree built or with the differences above taken off the model's slack.

ECO 1
-----

ECO 1 changes the derivative's tiles so that software can clear SAT_COUNT and CB_WAITS with a ring write, and gives TILE_ID a revision field. Its levels are ``mve_tile_l4_eco1`` and ``mve_engine_l4_eco1`` (``make LANES=4 ECO=1``). The engine's ports, pins, constraints, clocks and resets are the derivative's, and a chip that takes ECO 1 takes it in place of the derivative's views. The interface specification states every figure that software needs, in its section "ECO 1: clearing the tile counters". This section says where to find them.

Software
~~~~~~~~

- Revision. TILE_ID[11:8] reads 1 after ECO 1 and 0 before (register table of that section). Software reads it at every tile before it relies on a clear.
- Clearing a counter. A ring write to register 1 (SAT_COUNT) or 2 (CB_WAITS) of node ``t`` clears that counter of tile ``t``, whatever its data bytes. The write takes effect when its third beat passes the node (subsection Clear requests). A write to TILE_ID is still ignored.
- Delays. When the clear has happened, and from when a read returns only events after it, are the bounds of subsection Delays, counted in ``ring_clk`` cycles from the cycle in which the write frame's last beat is on ``ring_out``. A second write to a counter whose handshake is still busy is delayed, never lost, and its bounds are the table's second and fourth rows.
- Counts per layer. The four steps of subsection Counts per layer give exact counts. The minimum gap is the one of step 4: the next layer's first operand beat starts no earlier than one ``ring_clk`` cycle after the last clear frame has left ``ring_out``.
- A clear in a running stream. Subsection Clears in a running stream gives the ``clk`` edges at which each tile splits its count, the spread across the eight tiles, and why a codebook wait may fall on either side.
- Resets. Subsection Resets and clears says what a core reset and a ring reset do to a clear in flight. After a core reset both counters read zero whatever was in flight. A ring reset completes a clear whose request was raised and drops a pending one.

Views of ECO 1
~~~~~~~~~~~~~~

ECO 1's views carry the names of the derivative's, by module, in the folders of its levels. ``make LANES=4 ECO=1 tile-views`` writes the tile's into ``build/mve_tile_l4_eco1/views``, ``make LANES=4 ECO=1 handoff`` the engine's into ``build/mve_engine_l4_eco1/views``, and ``make LANES=4 ECO=1 handoff-ports`` the port timing into ``build/mve_engine_l4_eco1/handoff/ports``. The targets and the way each view is written are the derivative's. Only the layouts they read differ. The tile's views come from its routed database after ECO 1, which is the derivative tile's after its hold ECO with the patch copied in, routed and repaired. The engine's come from its own routed database, which is the derivative engine's unchanged, reported and streamed again with the ECO tile's views. With the tile's views up to date, ``handoff`` and ``handoff-ports`` took about a minute together.

.. list-table::
   :header-rows: 1

   * - File
     - Target
     - Corner or mode
     - Rests on
   * - ``mve_tile.gds``
     - ``LANES=4 ECO=1 tile-views``
     -
     - the ECO tile's GDS, with the SRAM macros as empty cells
   * - ``mve_tile.lef``
     - ``LANES=4 ECO=1 tile-views``
     -
     - the ECO tile's routed DEF, and the derivative tile's floorplan, which it keeps
   * - ``mve_tile_slow.lib``, ``mve_tile_typical.lib``, ``mve_tile_fast.lib``
     - ``LANES=4 ECO=1 tile-views``
     - SS, TT and FF, ``func`` with the layout's hold checks and ``scan_out[6:0]`` at 700 ps
     - the ECO tile's routed database and SPEF with propagated clocks, and the SRAMs' typical views at every corner
   * - ``mve_tile.v``, ``mve_tile.spef``
     - ``LANES=4 ECO=1 tile-views``
     -
     - the ECO tile's netlist and the flow's extraction
   * - ``mve_tile.sdc``
     - ``LANES=4 ECO=1 tile-views``
     - ``func`` with the layout's hold checks and ``scan_out[6:0]`` at 700 ps
     - the constraints as the router wrote them after ECO 1
   * - ``mve_engine.gds``
     - ``LANES=4 ECO=1 handoff``
     -
     - the engine's GDS, with the ECO tile's GDS merged into all eight tiles
   * - ``mve_engine.lef``
     - ``LANES=4 ECO=1 handoff``
     -
     - the engine's routed DEF, and its floorplan
   * - ``mve_engine_slow.lib``, ``mve_engine_typical.lib``, ``mve_engine_fast.lib``
     - ``LANES=4 ECO=1 handoff``
     - SS, TT and FF, ``func``
     - the engine's routed database and SPEF with propagated clocks, and the ECO tile's view of the same corner
   * - ``mve_engine.v``, ``mve_tile.v``
     - ``LANES=4 ECO=1 handoff``
     -
     - the engine's netlist, and a copy of the ECO tile's
   * - ``mve_engine.spef``, ``mve_tile.spef``
     - ``LANES=4 ECO=1 handoff``
     -
     - each level's extraction, the ECO tile's read once for each instance
   * - ``mve_engine_func.sdc``, ``mve_engine_shift.sdc``
     - ``LANES=4 ECO=1 handoff``
     - ``func``, ``shift``
     - release 1.0's constraints of the engine, as sign-off reads them

The views of run 045 are those that the comparisons below read. The ECO tile's layout and the engine's, a copy of the derivative engine's, were built at commit ``a81d3b1``. What the section Hand-off views says of the timing views holds for these too. Every view that holds a tile times the SRAMs by their typical view at every corner, so the minimum clock periods of the Liberty views and every path through an SRAM are estimates.

Several files equal the derivative's byte for byte, and ``make LANES=4 ECO=1 compare-handoff`` lists them. The engine's netlist and SPEF are equal by design, because ECO 1 leaves the engine's netlist and layout as they are. The tile's abstract is equal because no pin, strap or obstruction of the tile moved, the engine's because its layout did not change, and the SDC files because the constraints did not change. Every other file differs from the derivative's: the tile's GDS, netlist, SPEF and Liberty views, the engine's GDS, the copies of the tile's netlist and SPEF beside the engine's, and the engine's Liberty views, which link the ECO tile's. In the engine's GDS the ``mve_tile`` cell holds as many shapes on every layer as the ECO tile's GDS, whose own shapes differ from the derivative tile's in number on five layers. The abstract check passed with the derivative's figures of run 045: 64 windows on M3 and 45 on M5, M7 open on 81.5% of the tile area, and 69,322 shapes hidden (403 in the windows on their port's own pins, 35,904 over the tiles in the power columns, 21,192 on M8 and M9 in the supply pins).

Tile views against the derivative's
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make LANES=4 ECO=1 compare-views`` reads the ECO tile's abstract and Liberty views beside the derivative tile's, as both stand, and writes its tables into ``build/mve_tile_l4_eco1/compare/views.rst``. It fails if a pin differs in name, direction, use, layer or shape, if the order of the pins along the edge differs, if an obstruction differs on any layer, or if the Liberty views differ in a pin, a direction or an arc. A tile whose pins or obstructions moved cannot take the derivative's place in the engine, so such a change is a fault of the ECO.

The comparison passed. The ECO tile keeps all 238 pins (152 inputs, 84 outputs, ``VDD`` and ``VSS``), the 236 signal pins on M4 in the same order from ``op_index[0]`` to ``op_index[15]``, the 136 supply straps on M5, and every obstruction (one shape each on M1 to M4, 137 on M5 and 495 on M6). The Liberty views have the same pins and arcs at every corner.

The timing figures are read from each arc's tables at 20 ps on the clock and data pins and 5.76 fF on the outputs. For each port group of the section Tile port budgets, for ``scan_en`` and for each corner, the table gives the worst arc of the derivative and of ECO 1, their difference and the largest change at one port of the group. The worst arc is the largest setup or hold constraint, the latest clock-to-output delay or the earliest.

.. list-table:: Worst arc of each port group (ps, derivative and ECO 1)
   :header-rows: 1

   * - Ports
     - Check
     - Clock
     - Corner
     - Derivative
     - ECO 1
     - Difference
     - Largest change at a port
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - setup
     - ``clk``
     - slow
     - -39.6 (``cb_data[8]``)
     - -39.6 (``cb_data[8]``)
     - 0.0
     - -0.2 (``op_index[15]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - setup
     - ``clk``
     - typical
     - -40.5 (``cb_data[8]``)
     - -40.5 (``cb_data[8]``)
     - 0.0
     - -0.2 (``op_index[12]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - setup
     - ``clk``
     - fast
     - -35.1 (``cb_data[8]``)
     - -35.1 (``cb_data[8]``)
     - 0.0
     - -0.1 (``op_index[12]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - hold
     - ``clk``
     - slow
     - 160.9 (``op_index[8]``)
     - 161.2 (``op_index[8]``)
     - +0.2
     - +0.2 (``op_index[10]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - hold
     - ``clk``
     - typical
     - 117.1 (``op_channel[1]``)
     - 117.1 (``op_channel[1]``)
     - 0.0
     - +0.2 (``op_index[10]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - hold
     - ``clk``
     - fast
     - 97.2 (``op_channel[1]``)
     - 97.2 (``op_channel[1]``)
     - 0.0
     - +0.1 (``op_index[9]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, late
     - ``clk``
     - slow
     - 505.1 (``res_data[16]``)
     - 505.1 (``res_data[16]``)
     - 0.0
     - +2.0 (``res_data[42]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, late
     - ``clk``
     - typical
     - 345.7 (``res_data[16]``)
     - 345.7 (``res_data[16]``)
     - 0.0
     - +1.2 (``res_data[61]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, late
     - ``clk``
     - fast
     - 256.1 (``res_data[16]``)
     - 256.1 (``res_data[16]``)
     - 0.0
     - +0.9 (``res_data[59]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, early
     - ``clk``
     - slow
     - 417.5 (``res_data[49]``)
     - 418.7 (``res_data[49]``)
     - +1.2
     - +1.8 (``res_data[58]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, early
     - ``clk``
     - typical
     - 289.8 (``res_data[49]``)
     - 290.6 (``res_data[49]``)
     - +0.8
     - +1.1 (``res_data[61]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, early
     - ``clk``
     - fast
     - 216.9 (``res_data[49]``)
     - 217.4 (``res_data[23]``)
     - +0.6
     - +0.8 (``res_data[61]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - setup
     - ``clk``
     - slow
     - -101.6 (``scan_in[0]``)
     - -101.7 (``scan_in[0]``)
     - 0.0
     - +0.2 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - setup
     - ``clk``
     - typical
     - -79.1 (``scan_in[0]``)
     - -79.1 (``scan_in[0]``)
     - 0.0
     - +0.1 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - setup
     - ``clk``
     - fast
     - -62.5 (``scan_in[0]``)
     - -62.5 (``scan_in[0]``)
     - 0.0
     - +0.1 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - hold
     - ``clk``
     - slow
     - 233.6 (``scan_in[5]``)
     - 233.6 (``scan_in[5]``)
     - 0.0
     - -0.1 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - hold
     - ``clk``
     - typical
     - 161.0 (``scan_in[5]``)
     - 161.1 (``scan_in[5]``)
     - 0.0
     - -0.2 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - hold
     - ``clk``
     - fast
     - 123.1 (``scan_in[6]``)
     - 123.1 (``scan_in[6]``)
     - 0.0
     - -0.1 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, late
     - ``clk``
     - slow
     - 481.8 (``scan_out[5]``)
     - 481.9 (``scan_out[5]``)
     - +0.1
     - +1.1 (``scan_out[0]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, late
     - ``clk``
     - typical
     - 336.4 (``scan_out[5]``)
     - 336.5 (``scan_out[5]``)
     - +0.1
     - +0.6 (``scan_out[0]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, late
     - ``clk``
     - fast
     - 253.4 (``scan_out[2]``)
     - 253.4 (``scan_out[4]``)
     - 0.0
     - +0.4 (``scan_out[0]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, early
     - ``clk``
     - slow
     - 432.3 (``scan_out[6]``)
     - 432.3 (``scan_out[6]``)
     - 0.0
     - +0.9 (``scan_out[0]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, early
     - ``clk``
     - typical
     - 304.7 (``scan_out[6]``)
     - 304.7 (``scan_out[6]``)
     - 0.0
     - +0.6 (``scan_out[0]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, early
     - ``clk``
     - fast
     - 230.7 (``scan_out[6]``)
     - 230.8 (``scan_out[6]``)
     - 0.0
     - +0.4 (``scan_out[0]``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - setup
     - ``ring_clk``
     - slow
     - 545.9 (``ring_in_valid``)
     - 840.7 (``ring_rst_n``)
     - +294.8
     - +332.7 (``ring_rst_n``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - setup
     - ``ring_clk``
     - typical
     - 353.6 (``ring_in_valid``)
     - 536.0 (``ring_rst_n``)
     - +182.3
     - +214.7 (``ring_rst_n``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - setup
     - ``ring_clk``
     - fast
     - 248.4 (``ring_in_valid``)
     - 373.6 (``ring_rst_n``)
     - +125.3
     - +150.9 (``ring_rst_n``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - hold
     - ``ring_clk``
     - slow
     - 58.6 (``scan_in[7]``)
     - 62.5 (``ring_in_valid``)
     - +3.9
     - -9.5 (``ring_rst_n``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - hold
     - ``ring_clk``
     - typical
     - 43.4 (``ring_in_valid``)
     - 48.8 (``ring_in_valid``)
     - +5.4
     - -8.5 (``ring_rst_n``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - hold
     - ``ring_clk``
     - fast
     - 34.4 (``ring_in_valid``)
     - 39.8 (``ring_in_valid``)
     - +5.5
     - -7.3 (``ring_rst_n``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, late
     - ``ring_clk``
     - slow
     - 535.5 (``ring_out_data[1]``)
     - 560.2 (``ring_out_valid``)
     - +24.6
     - +32.0 (``ring_out_valid``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, late
     - ``ring_clk``
     - typical
     - 364.7 (``ring_out_data[1]``)
     - 380.4 (``ring_out_valid``)
     - +15.7
     - +19.9 (``ring_out_valid``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, late
     - ``ring_clk``
     - fast
     - 267.7 (``ring_out_data[1]``)
     - 278.9 (``ring_out_valid``)
     - +11.1
     - +14.0 (``ring_out_valid``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, early
     - ``ring_clk``
     - slow
     - 503.9 (``ring_out_valid``)
     - 513.1 (``ring_out_data[2]``)
     - +9.3
     - +23.4 (``ring_out_valid``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, early
     - ``ring_clk``
     - typical
     - 346.3 (``ring_out_data[3]``)
     - 351.2 (``ring_out_data[2]``)
     - +4.9
     - +16.6 (``ring_out_valid``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, early
     - ``ring_clk``
     - fast
     - 255.1 (``ring_out_data[2]``)
     - 258.4 (``ring_out_data[2]``)
     - +3.3
     - +12.0 (``ring_out_valid``)
   * - ``scan_en``
     - setup
     - ``clk``
     - slow
     - 1408.4 (``scan_en``)
     - 1410.1 (``scan_en``)
     - +1.7
     - +1.7 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``clk``
     - typical
     - 918.1 (``scan_en``)
     - 920.6 (``scan_en``)
     - +2.5
     - +2.5 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``clk``
     - fast
     - 659.4 (``scan_en``)
     - 660.1 (``scan_en``)
     - +0.7
     - +0.7 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``ring_clk``
     - slow
     - 835.8 (``scan_en``)
     - 837.7 (``scan_en``)
     - +1.9
     - +1.9 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``ring_clk``
     - typical
     - 535.3 (``scan_en``)
     - 536.4 (``scan_en``)
     - +1.1
     - +1.1 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``ring_clk``
     - fast
     - 380.6 (``scan_en``)
     - 381.4 (``scan_en``)
     - +0.8
     - +0.8 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``clk``
     - slow
     - 96.2 (``scan_en``)
     - 95.0 (``scan_en``)
     - -1.1
     - -1.1 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``clk``
     - typical
     - 69.6 (``scan_en``)
     - 68.8 (``scan_en``)
     - -0.7
     - -0.7 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``clk``
     - fast
     - 57.5 (``scan_en``)
     - 56.9 (``scan_en``)
     - -0.6
     - -0.6 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``ring_clk``
     - slow
     - -48.1 (``scan_en``)
     - -62.3 (``scan_en``)
     - -14.2
     - -14.2 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``ring_clk``
     - typical
     - -32.9 (``scan_en``)
     - -45.1 (``scan_en``)
     - -12.2
     - -12.2 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``ring_clk``
     - fast
     - -21.0 (``scan_en``)
     - -30.7 (``scan_en``)
     - -9.8
     - -9.8 (``scan_en``)

The functional ``clk`` groups move by at most 1.2 ps at the worst arc and by at most 2.0 ps at any port (``res_data[42]``). The group of ``scan_in[6:0]`` and ``scan_out[6:0]`` moves by at most 0.1 ps at the worst arc and 1.1 ps at any port (``scan_out[0]``). In the ring groups, on paths that ECO 1 touched, the largest change at a port is 32.0 ps at the outputs (``ring_out_valid``) and 9.5 ps for hold at the inputs (``ring_rst_n``), while ``ring_rst_n`` needs 332.7 ps more setup at SS, the largest setup change of its group, and becomes its worst arc (840.7 ps, where the derivative's worst is 545.9 ps at ``ring_in_valid``). None of these changes was traced on the layouts of run 045. On the views of run 026 the worst ring changes of that run were traced at SS in the routed databases of both tiles, with the following results, which were not measured again.

- ``ring_in_data[5]`` and ``ring_rst_n`` need 31 to 32 ps more setup and up to 25.5 ps less hold. The ECO's hold repair added one buffer in front of ``u_ring_node.node_data[5]``, which both reach, and the new registers load the first buffer after ``ring_rst_n``. ``ring_in_valid`` and ``tile_id[0]`` need 17 to 19 ps more setup.
- Six of the nine ``ring_out_*`` ports leave 9 to 29 ps later, late and early alike, most of all ``ring_out_data[1]``. The new clear logic adds a load to the ring node's output registers and to the inverters behind them (seen at ``ring_out_valid``, ``ring_out_data[0]`` and ``ring_out_data[1]``).
- ``scan_out[7]`` leaves 14 ps later. The ``ring_clk`` leaf of its register now also clocks ten of the new registers (23 loads against 13), so its clock arrives about 9 ps later.

Every ring figure stays far inside the ring's budget of 2,000 ps on each side of a 5,000 ps period. The tile's ``scan_en``, which no port group of the section Tile port budgets names, needs 1.7 ps more setup against ``clk`` at SS (1,410.1 ps), and its hold figure against ``ring_clk`` at SS falls by 14.2 ps (to -62.3 ps). Neither change was traced. In run 045 ECO 1 added scan flops to chains 1 and 7.

.. list-table:: Clock pins at each corner (ps)
   :header-rows: 1

   * - Pin
     - Figure
     - Corner
     - Derivative
     - ECO 1
     - Difference
   * - ``clk``
     - insertion delay, late
     - slow
     - 334.0
     - 334.1
     - 0.0
   * - ``clk``
     - insertion delay, early
     - slow
     - 255.6
     - 255.6
     - 0.0
   * - ``clk``
     - minimum period
     - slow
     - 1027.4
     - 1099.9
     - +72.4
   * - ``ring_clk``
     - insertion delay, late
     - slow
     - 377.1
     - 382.7
     - +5.5
   * - ``ring_clk``
     - insertion delay, early
     - slow
     - 369.8
     - 370.0
     - +0.2
   * - ``ring_clk``
     - minimum period
     - slow
     - 1072.7
     - 1091.1
     - +18.4
   * - ``clk``
     - insertion delay, late
     - typical
     - 248.6
     - 248.6
     - 0.0
   * - ``clk``
     - insertion delay, early
     - typical
     - 176.7
     - 176.8
     - 0.0
   * - ``clk``
     - minimum period
     - typical
     - 756.7
     - 762.9
     - +6.1
   * - ``ring_clk``
     - insertion delay, late
     - typical
     - 248.1
     - 252.1
     - +4.0
   * - ``ring_clk``
     - insertion delay, early
     - typical
     - 242.9
     - 243.1
     - +0.1
   * - ``ring_clk``
     - minimum period
     - typical
     - 718.2
     - 730.0
     - +11.8
   * - ``clk``
     - insertion delay, late
     - fast
     - 198.4
     - 198.5
     - 0.0
   * - ``clk``
     - insertion delay, early
     - fast
     - 132.9
     - 132.9
     - 0.0
   * - ``clk``
     - minimum period
     - fast
     - 651.6
     - 651.6
     - 0.0
   * - ``ring_clk``
     - insertion delay, late
     - fast
     - 178.5
     - 181.7
     - +3.2
   * - ``ring_clk``
     - insertion delay, early
     - fast
     - 174.4
     - 174.5
     - +0.1
   * - ``ring_clk``
     - minimum period
     - fast
     - 521.9
     - 530.3
     - +8.4

The ``ring_clk`` tree is up to 5.5 ps later, because the new ``ring_clk`` registers hang on its leaves. The ``clk`` minimum period of the slow view rose by 72.4 ps, to 11.1 ps under the period of 1,111 ps. The ECO's own report reads about the same loss (setup slack at SS down from 83.6 to 11.3 ps). Like every minimum period of these views it rests on the SRAMs' typical views, so it is an estimate.

``make LANES=4 ECO=1 compare-views-fault`` moves one pin of a copy of the ECO tile's abstract (``op_index[0]``) by one M4 track, 0.048 um, and the comparison fails, as it should, on that pin. Copies with a pin left out, two pins swapped, an M5 obstruction narrowed by 4 nm and Liberty pins of another direction failed too.

Engine port timing
^^^^^^^^^^^^^^^^^^

The engine's port timing from the ECO views (``make LANES=4 ECO=1 handoff-ports``) differs from the derivative's by at most 3 ps in the model and 1 ps in flat timing, both on ring rows. The figures are those of the layouts of run 045, whose netlists and SPEF ECO 1's flat timing read on 2026-12-24 at 15:53 UTC (input digest ``fe53071f171f``). The engine alone on the tile's views reads the same figures to the ps. The smallest flat margins lie where the derivative's do, the hold of the ring outputs at SS (87 ps) and of the ``op_*`` inputs at FF (31 ps), and the model reads them as 110 and 106 ps. As for the derivative, the model reads every row better than flat timing, by 18 to 109 ps. Timed from the clock pin, the model stays within 5 ps of the engine alone at every row, so the section Derivative's timing views against flat timing holds for ECO 1 too.

Integration trial of ECO 1
^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO engine's abstract equals the derivative's, so ``make LANES=4 ECO=1 integration-trial`` gives the derivative's figures on the abstracts of run 045, and its routed top is the same DEF.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Ports routed
     - Stand-in wires
     - M7 tracks used across each tile
     - Router violations
   * - derivative
     - 353 of 353
     - 13,460
     - 1,682 (east) and 1,683 (west) of 2,295
     - 0
   * - ECO 1
     - 353 of 353
     - 13,460
     - 1,682 (east) and 1,683 (west) of 2,295
     - 0

``make LANES=4 ECO=1 integration-trial-fault`` leaves the 64th power column (x = 78.2 to 78.4 um in ``u_tile_w0``) open on a copy of the abstract, and the check fails, as it should, on five stand-in wires over the column.

Speed grade of 1.0 GHz
----------------------

The grade runs ECO 1's function at 1.0 GHz for the SoC's premium bin. Its levels are ``mve_tile_l4_1ghz`` and ``mve_engine_l4_1ghz`` (``make LANES=4 GRADE=1ghz``), and its views carry the names of ECO 1's, by module, in the folders of its levels. A chip that takes the grade takes all its views in place of ECO 1's.

What changes for the SoC
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Against ECO 1
   * - ``clk``
     - 1.000 ns in place of 1.111 ns, at the same SS corner, OCV and uncertainty
   * - ``ring_clk``, scan clock, resets, modes
     - unchanged
   * - Footprint, pins, pin order, obstructions, M7 power columns, M8 and M9 supply pins, bump sites
     - unchanged: ``make LANES=4 GRADE=1ghz compare-engine-views`` finds every pin, obstruction, power column and bump site of ECO 1's abstract (run 045)
   * - Engine port budgets
     - unchanged in picoseconds: 555 ps in on the operand inputs and ``res_ready``, 500 ps in on the codebook inputs, 445 ps out, 2.0 ns on the ring
   * - Timing views
     - new, with the port timing below
   * - Functional constraints
     - ``mve_engine_1ghz_func.sdc``, ECO 1's with the 1.000 ns period and the crossings' one-period bound at 1.000 ns
   * - Register map, operand latency, every delay of the interface specification
     - unchanged in cycles

Software sees no change. The register map is ECO 1's, and every delay of the interface specification counts ``clk`` or ``ring_clk`` cycles, which the grade keeps: the only RTL change, in the collector's port stage, is proved equal to ECO 1's register for register (specification, section Speed grade of 1.0 GHz). A delay in ``clk`` cycles takes 10% less time.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make LANES=4 GRADE=1ghz tile-views`` writes the tile's views into ``build/mve_tile_l4_1ghz/views``, ``make LANES=4 GRADE=1ghz handoff`` the engine's into ``build/mve_engine_l4_1ghz/views``, and ``make LANES=4 GRADE=1ghz handoff-ports`` the port timing into ``build/mve_engine_l4_1ghz/handoff/ports``. The files and the way each is written are ECO 1's (section Views of ECO 1), from the grade's own routed databases, and the engine's timing views read the grade tile's of the same corner. The grade engine's functional constraints are named ``mve_engine_1ghz_func.sdc``. Every view that holds a tile times the SRAMs by their typical view at every corner, so every path through an SRAM and the views' minimum periods are estimates.

On the abstracts of run 045 the integration trial (``make LANES=4 GRADE=1ghz integration-trial``) routed every port of the grade engine's abstract to a top pin and the NoC's M7 stand-in over every tile with no router violation, and used 1,682 to 1,683 M7 tracks of 2,295 across each tile, as it does on ECO 1's abstract.

Port timing
~~~~~~~~~~~

``make LANES=4 GRADE=1ghz compare-engine-views`` lists the port timing of both engines side by side, from their Liberty views at each corner, in ``build/mve_engine_l4_1ghz/compare/views.rst`` (by port group) and ``ports.csv`` (every port). The figures below come from the views of run 045, whose engines were built at commit ``a81d3b1``, read at 20 ps on the clock and data pins and 5.76 fF on the outputs. ECO 1's views were written at 1.111 ns and the grade's at 1.000 ns, which changes no arc.

.. list-table:: Worst arc of each port group (ps, ECO 1 and the grade)
   :header-rows: 1

   * - Ports
     - Check
     - Clock
     - Corner
     - ECO 1
     - 1.0 GHz grade
     - Difference
     - Largest change at a port
   * - ``op_*``
     - setup
     - ``clk``
     - slow
     - -205.6 (``op_act[15]``)
     - -269.1 (``op_sender_ready``)
     - -63.5
     - -93.0 (``op_act[15]``)
   * - ``op_*``
     - setup
     - ``clk``
     - typical
     - -167.9 (``op_act[15]``)
     - -210.8 (``op_index[47]``)
     - -42.9
     - -59.9 (``op_act[15]``)
   * - ``op_*``
     - setup
     - ``clk``
     - fast
     - -137.6 (``op_act[15]``)
     - -168.0 (``op_index[79]``)
     - -30.4
     - -41.6 (``op_act[15]``)
   * - ``op_*``
     - hold
     - ``clk``
     - slow
     - 383.3 (``op_act[8]``)
     - 441.8 (``op_act[19]``)
     - +58.4
     - +95.0 (``op_act[15]``)
   * - ``op_*``
     - hold
     - ``clk``
     - typical
     - 284.5 (``op_act[0]``)
     - 320.7 (``op_index[89]``)
     - +36.2
     - +59.9 (``op_act[15]``)
   * - ``op_*``
     - hold
     - ``clk``
     - fast
     - 228.1 (``op_index[42]``)
     - 252.6 (``op_index[59]``)
     - +24.5
     - +39.9 (``op_act[15]``)
   * - ``op_*``
     - clock to output, late
     - ``clk``
     - slow
     - 744.3 (``op_reset``)
     - 775.6 (``op_reset``)
     - +31.2
     - +32.2 (``op_credit``)
   * - ``op_*``
     - clock to output, late
     - ``clk``
     - typical
     - 524.6 (``op_reset``)
     - 544.1 (``op_reset``)
     - +19.5
     - +19.5 (``op_reset``)
   * - ``op_*``
     - clock to output, late
     - ``clk``
     - fast
     - 397.9 (``op_reset``)
     - 410.5 (``op_reset``)
     - +12.7
     - +13.7 (``op_credit``)
   * - ``op_*``
     - clock to output, early
     - ``clk``
     - slow
     - 710.3 (``op_credit``)
     - 739.2 (``op_credit``)
     - +28.9
     - +31.4 (``op_reset``)
   * - ``op_*``
     - clock to output, early
     - ``clk``
     - typical
     - 502.9 (``op_credit``)
     - 521.6 (``op_credit``)
     - +18.7
     - +20.4 (``op_reset``)
   * - ``op_*``
     - clock to output, early
     - ``clk``
     - fast
     - 382.2 (``op_credit``)
     - 395.8 (``op_credit``)
     - +13.6
     - +13.6 (``op_credit``)
   * - ``cb_*``
     - setup
     - ``clk``
     - slow
     - -194.8 (``cb_data[13]``)
     - -249.3 (``cb_data[43]``)
     - -54.4
     - -83.8 (``cb_data[16]``)
   * - ``cb_*``
     - setup
     - ``clk``
     - typical
     - -163.1 (``cb_data[13]``)
     - -195.2 (``cb_data[43]``)
     - -32.1
     - -54.3 (``cb_data[16]``)
   * - ``cb_*``
     - setup
     - ``clk``
     - fast
     - -134.8 (``cb_data[13]``)
     - -155.8 (``cb_data[43]``)
     - -21.0
     - -37.8 (``cb_data[16]``)
   * - ``cb_*``
     - hold
     - ``clk``
     - slow
     - 368.8 (``cb_data[21]``)
     - 430.0 (``cb_data[63]``)
     - +61.2
     - +80.2 (``cb_data[16]``)
   * - ``cb_*``
     - hold
     - ``clk``
     - typical
     - 277.1 (``cb_data[21]``)
     - 310.3 (``cb_data[63]``)
     - +33.2
     - +52.8 (``cb_data[16]``)
   * - ``cb_*``
     - hold
     - ``clk``
     - fast
     - 223.7 (``cb_data[21]``)
     - 247.7 (``cb_data[1]``)
     - +23.9
     - +35.7 (``cb_data[16]``)
   * - ``cb_*``
     - clock to output, late
     - ``clk``
     - slow
     - 746.8 (``cb_reset``)
     - 764.2 (``cb_reset``)
     - +17.4
     - +36.8 (``cb_credit``)
   * - ``cb_*``
     - clock to output, late
     - ``clk``
     - typical
     - 526.3 (``cb_reset``)
     - 536.4 (``cb_reset``)
     - +10.1
     - +22.7 (``cb_credit``)
   * - ``cb_*``
     - clock to output, late
     - ``clk``
     - fast
     - 399.0 (``cb_reset``)
     - 405.5 (``cb_reset``)
     - +6.5
     - +15.3 (``cb_credit``)
   * - ``cb_*``
     - clock to output, early
     - ``clk``
     - slow
     - 693.8 (``cb_credit``)
     - 725.1 (``cb_credit``)
     - +31.3
     - +31.3 (``cb_credit``)
   * - ``cb_*``
     - clock to output, early
     - ``clk``
     - typical
     - 491.7 (``cb_credit``)
     - 512.8 (``cb_credit``)
     - +21.1
     - +21.1 (``cb_credit``)
   * - ``cb_*``
     - clock to output, early
     - ``clk``
     - fast
     - 374.3 (``cb_credit``)
     - 389.5 (``cb_credit``)
     - +15.3
     - +15.3 (``cb_credit``)
   * - ``res_*``
     - setup
     - ``clk``
     - slow
     - -100.8 (``res_ready``)
     - -253.2 (``res_ready``)
     - -152.4
     - -152.4 (``res_ready``)
   * - ``res_*``
     - setup
     - ``clk``
     - typical
     - -79.3 (``res_ready``)
     - -181.5 (``res_ready``)
     - -102.2
     - -102.2 (``res_ready``)
   * - ``res_*``
     - setup
     - ``clk``
     - fast
     - -61.2 (``res_ready``)
     - -134.4 (``res_ready``)
     - -73.2
     - -73.2 (``res_ready``)
   * - ``res_*``
     - hold
     - ``clk``
     - slow
     - 367.0 (``res_ready``)
     - 479.6 (``res_ready``)
     - +112.6
     - +112.6 (``res_ready``)
   * - ``res_*``
     - hold
     - ``clk``
     - typical
     - 275.5 (``res_ready``)
     - 346.0 (``res_ready``)
     - +70.5
     - +70.5 (``res_ready``)
   * - ``res_*``
     - hold
     - ``clk``
     - fast
     - 222.0 (``res_ready``)
     - 267.5 (``res_ready``)
     - +45.5
     - +45.5 (``res_ready``)
   * - ``res_*``
     - clock to output, late
     - ``clk``
     - slow
     - 940.1 (``res_data[45]``)
     - 962.0 (``res_data[40]``)
     - +21.9
     - +126.1 (``res_data[40]``)
   * - ``res_*``
     - clock to output, late
     - ``clk``
     - typical
     - 651.4 (``res_data[45]``)
     - 666.7 (``res_data[40]``)
     - +15.2
     - +81.3 (``res_data[40]``)
   * - ``res_*``
     - clock to output, late
     - ``clk``
     - fast
     - 485.2 (``res_data[45]``)
     - 498.9 (``res_data[40]``)
     - +13.6
     - +58.9 (``res_data[40]``)
   * - ``res_*``
     - clock to output, early
     - ``clk``
     - slow
     - 706.2 (``res_valid``)
     - 778.9 (``res_valid``)
     - +72.7
     - +119.8 (``res_data[40]``)
   * - ``res_*``
     - clock to output, early
     - ``clk``
     - typical
     - 501.3 (``res_valid``)
     - 550.6 (``res_valid``)
     - +49.3
     - +79.6 (``res_data[40]``)
   * - ``res_*``
     - clock to output, early
     - ``clk``
     - fast
     - 383.0 (``res_valid``)
     - 418.5 (``res_valid``)
     - +35.5
     - +59.2 (``res_data[40]``)
   * - ``ring_*``
     - setup
     - ``ring_clk``
     - slow
     - 22.6 (``ring_in_valid``)
     - 51.3 (``ring_in_valid``)
     - +28.6
     - -131.4 (``ring_rst_n``)
   * - ``ring_*``
     - setup
     - ``ring_clk``
     - typical
     - -9.4 (``ring_in_valid``)
     - 11.3 (``ring_in_valid``)
     - +20.7
     - -85.4 (``ring_rst_n``)
   * - ``ring_*``
     - setup
     - ``ring_clk``
     - fast
     - -22.1 (``ring_in_valid``)
     - -8.4 (``ring_in_valid``)
     - +13.7
     - -61.5 (``ring_rst_n``)
   * - ``ring_*``
     - hold
     - ``ring_clk``
     - slow
     - 365.6 (``ring_in_data[5]``)
     - 458.1 (``ring_in_data[4]``)
     - +92.5
     - +107.3 (``ring_in_data[4]``)
   * - ``ring_*``
     - hold
     - ``ring_clk``
     - typical
     - 271.9 (``ring_in_data[5]``)
     - 328.2 (``ring_in_data[4]``)
     - +56.3
     - +59.9 (``ring_in_data[4]``)
   * - ``ring_*``
     - hold
     - ``ring_clk``
     - fast
     - 219.5 (``ring_in_data[5]``)
     - 256.5 (``ring_in_data[6]``)
     - +37.0
     - +41.1 (``ring_in_data[7]``)
   * - ``ring_*``
     - clock to output, late
     - ``ring_clk``
     - slow
     - 730.5 (``ring_out_data[0]``)
     - 846.2 (``ring_out_data[3]``)
     - +115.8
     - +116.9 (``ring_out_data[3]``)
   * - ``ring_*``
     - clock to output, late
     - ``ring_clk``
     - typical
     - 515.2 (``ring_out_data[0]``)
     - 590.2 (``ring_out_data[3]``)
     - +75.0
     - +75.8 (``ring_out_data[3]``)
   * - ``ring_*``
     - clock to output, late
     - ``ring_clk``
     - fast
     - 390.1 (``ring_out_data[0]``)
     - 443.1 (``ring_out_data[3]``)
     - +53.1
     - +53.5 (``ring_out_data[3]``)
   * - ``ring_*``
     - clock to output, early
     - ``ring_clk``
     - slow
     - 698.5 (``ring_out_data[2]``)
     - 794.6 (``ring_out_data[1]``)
     - +96.1
     - +117.2 (``ring_out_data[3]``)
   * - ``ring_*``
     - clock to output, early
     - ``ring_clk``
     - typical
     - 496.0 (``ring_out_data[2]``)
     - 558.1 (``ring_out_data[1]``)
     - +62.1
     - +74.6 (``ring_out_data[3]``)
   * - ``ring_*``
     - clock to output, early
     - ``ring_clk``
     - fast
     - 377.4 (``ring_out_data[2]``)
     - 422.0 (``ring_out_data[1]``)
     - +44.6
     - +53.0 (``ring_out_data[3]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``clk``
     - slow
     - -207.1 (``scan_in[0]``)
     - -276.7 (``scan_in[14]``)
     - -69.6
     - -74.9 (``scan_in[0]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``clk``
     - typical
     - -168.7 (``scan_in[0]``)
     - -200.9 (``scan_in[14]``)
     - -32.2
     - -48.7 (``scan_in[13]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``clk``
     - fast
     - -140.2 (``scan_in[13]``)
     - -153.3 (``scan_in[14]``)
     - -13.1
     - -33.4 (``scan_in[0]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``ring_clk``
     - slow
     - -220.3 (``scan_in[7]``)
     - -280.0 (``scan_in[7]``)
     - -59.7
     - -82.5 (``scan_in[15]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``ring_clk``
     - typical
     - -178.1 (``scan_in[7]``)
     - -217.2 (``scan_in[7]``)
     - -39.2
     - -52.4 (``scan_in[15]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``ring_clk``
     - fast
     - -147.8 (``scan_in[7]``)
     - -176.5 (``scan_in[7]``)
     - -28.7
     - -36.7 (``scan_in[15]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``clk``
     - slow
     - 402.2 (``scan_in[14]``)
     - 441.4 (``scan_in[2]``)
     - +39.2
     - +73.9 (``scan_in[0]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``clk``
     - typical
     - 287.5 (``scan_in[14]``)
     - 319.6 (``scan_in[10]``)
     - +32.1
     - +46.3 (``scan_in[0]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``clk``
     - fast
     - 226.1 (``scan_in[12]``)
     - 252.5 (``scan_in[2]``)
     - +26.4
     - +33.8 (``scan_in[13]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``ring_clk``
     - slow
     - 370.3 (``scan_in[15]``)
     - 467.1 (``scan_in[15]``)
     - +96.8
     - +96.8 (``scan_in[15]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``ring_clk``
     - typical
     - 272.4 (``scan_in[15]``)
     - 333.7 (``scan_in[15]``)
     - +61.4
     - +61.4 (``scan_in[15]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``ring_clk``
     - fast
     - 218.7 (``scan_in[15]``)
     - 261.6 (``scan_in[15]``)
     - +42.9
     - +42.9 (``scan_in[15]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``clk``
     - slow
     - 984.5 (``scan_out[12]``)
     - 954.5 (``scan_out[6]``)
     - -30.0
     - -92.9 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``clk``
     - typical
     - 713.9 (``scan_out[12]``)
     - 687.9 (``scan_out[12]``)
     - -26.1
     - -63.7 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``clk``
     - fast
     - 556.8 (``scan_out[12]``)
     - 537.4 (``scan_out[13]``)
     - -19.5
     - -45.3 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``ring_clk``
     - slow
     - 1252.2 (``scan_out[15]``)
     - 1376.1 (``scan_out[15]``)
     - +123.9
     - +145.9 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``ring_clk``
     - typical
     - 864.4 (``scan_out[15]``)
     - 949.2 (``scan_out[15]``)
     - +84.8
     - +90.3 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``ring_clk``
     - fast
     - 643.8 (``scan_out[15]``)
     - 704.9 (``scan_out[15]``)
     - +61.1
     - +62.1 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``clk``
     - slow
     - 843.1 (``scan_out[4]``)
     - 837.0 (``scan_out[11]``)
     - -6.1
     - -87.6 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``clk``
     - typical
     - 593.3 (``scan_out[4]``)
     - 600.9 (``scan_out[3]``)
     - +7.6
     - -62.9 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``clk``
     - fast
     - 446.7 (``scan_out[4]``)
     - 458.4 (``scan_out[3]``)
     - +11.7
     - -46.0 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``ring_clk``
     - slow
     - 940.9 (``scan_out[7]``)
     - 1078.8 (``scan_out[7]``)
     - +137.9
     - +137.9 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``ring_clk``
     - typical
     - 655.2 (``scan_out[7]``)
     - 743.7 (``scan_out[7]``)
     - +88.6
     - +88.6 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``ring_clk``
     - fast
     - 488.9 (``scan_out[7]``)
     - 551.2 (``scan_out[7]``)
     - +62.3
     - +62.3 (``scan_out[7]``)
   * - ``rst_n``
     - setup
     - ``clk``
     - slow
     - -210.8 (``rst_n``)
     - -272.7 (``rst_n``)
     - -61.9
     - -61.9 (``rst_n``)
   * - ``rst_n``
     - setup
     - ``clk``
     - typical
     - -174.3 (``rst_n``)
     - -212.8 (``rst_n``)
     - -38.5
     - -38.5 (``rst_n``)
   * - ``rst_n``
     - setup
     - ``clk``
     - fast
     - -144.6 (``rst_n``)
     - -169.9 (``rst_n``)
     - -25.3
     - -25.3 (``rst_n``)

A negative setup figure is the time by which data may arrive after the clock edge at the engine's ``clk`` pin. At the worst arc the operand and codebook inputs need 21 to 64 ps less setup than in ECO 1, ``res_ready`` 73 to 152 ps less and ``rst_n`` 25 to 62 ps less, while the ring inputs need up to 29 ps more at SS. The latest clock-to-output delays are 7 to 31 ps longer in the ``op_*``, ``cb_*`` and ``res_*`` groups and 53 to 116 ps longer in the ``ring_*`` group, and the earliest 14 to 73 ps and 45 to 96 ps longer. Hold needs 24 to 113 ps more at every group. In the same views the grade's ``clk`` insertion delay at SS is 34 to 36 ps longer than ECO 1's, and its ``ring_clk`` insertion delay 100 to 106 ps longer. The SoC's side of each port keeps the budget above in picoseconds, and the grade's sign-off judged the engine against exactly those budgets at 1.000 ns.

Power, IR drop and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's ``power`` check gives the power on the testbench's sustained workload, with the engine's figure including its eight tiles through the tile's own run. The macros count at the limits' figures, 2.0 and 0.6 mW for ECO 1 and 2.23 and 0.67 mW for the grade.

.. list-table:: Power on the workload (mW, ECO 1 and the grade in run 045)
   :header-rows: 1

   * - Level
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Leakage
   * - ECO 1 tile
     - 71.64
     - 2.72
     - 6.18
     - 3.67
     - 59.06
     - 1.17
   * - grade tile
     - 79.15
     - 2.82
     - 6.83
     - 3.87
     - 65.61
     - 1.17
   * - ECO 1 engine, with its tiles
     - 581.25
     - 1.66
     - 3.61
     - 2.88
     - 573.09
     - 0.006
   * - grade engine, with its tiles
     - 642.14
     - 1.75
     - 4.12
     - 3.10
     - 633.17
     - 0.019

In the engine's rows the tiles are macros, so their whole power stands under Macro. In run 045 static IR drop is 0.389% in the grade tile and 2.273% in the grade engine, 2.662% summed against 3% (ECO 1: 0.350%, 2.057% and 2.408%). The engine's grid is ECO 1's, since its M8 and M9 straps are supply pins of the abstract. In the layouts of run 045 the tile uses RVT and LVT cells (9.8% LVT) and no SLVT, and the engine 3.9% SLVT and 5.7% LVT (``make LANES=4 GRADE=1ghz check-slvt``). The rules for the thresholds are in the specification, section Speed grade of 1.0 GHz.

What the figures rest on
~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have typical-only timing views, which carry 10% of derate both ways at every corner, so every slack and arc through them, and the views' minimum periods, are estimates.
- The SRAMs' power is the limits' figure for each macro, not a measurement, so power and IR drop are estimates.
- Power comes from the workload's activity in a simulation without cell delays, which leaves out glitch power.
- The engine's abstract carries no antenna values, as for ECO 1.
