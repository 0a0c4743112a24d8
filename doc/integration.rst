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

In shift mode the crossings between ``clk`` and ``ring_clk`` are timed as paths of one clock, so they depend on where each tree delivers the scan clock. The tile meets hold with ``ring_clk`` at its pin anywhere from 60 ps before to 90 ps after ``clk``, since its hold ECO pads its crossings for that window. The engine must keep its trees within it at every tile, which flat timing checks. In the layouts of run 044 (flat timing with input digest ``e31fa51510ca``) ``ring_clk`` reaches the tiles from 1.0 to 5.5 ps after ``clk`` at SS and from 0.7 to 7.8 ps after it at FF, and flat timing lists these arrivals for every tile.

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

No chain ends on the first stage of a synchronizer. On the placed design at 3 lanes a tile's ``clk`` chains hold 892 or 893 flops and its ``ring_clk`` chain 63. An engine ``clk`` chain holds 3,916 to 3,921 flops and its ``ring_clk`` chains 298 and 299, so a load takes about 39 us at 100 MHz. The scan shift check in ``tests/checks/scan_shift`` traces and flushes every chain at both levels.

Hand-off views
--------------

Each level is handed off as a hardened block, with views written from its signed layout, which is the routed database after its hold ECO. ``make tile-views`` writes the tile's views into ``build/mve_tile/views`` and ``make handoff`` writes the engine's into ``build/mve_engine/views``. Like the layout stages, both redo their work only when the content of an input changes. On the layouts of commit ``8124cce``, ``make handoff`` took about 60 s on up to four threads, of which 15 s went to comparing the inputs of every stage and 28 s to the check of the abstract. ``make handoff-ports`` took another 53 s. These times were not measured again on the layouts of run 044.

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
- The model leaves out the exceptions that name ``-to``, as the router warns when it writes the engine's views. These are the bounds on the crossings between ``clk`` and ``ring_clk`` inside the engine. We checked once by hand that no path from or to a port of the groups compared below falls under them in the engine alone at SS.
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
     - 321 ports on the south edge across the spine, between x = 138.28 and 172.78 um, as the layout of run 044 places them. 190 are on M3 (0.018 by 0.037 um) and 131 on M5 (0.024 by 0.084 um).
   * - Supply pins
     - ``VDD`` and ``VSS``, each on its 43 M8 straps (1.8 um, east-west) and its 43 M9 straps (1.9 um, north-south), cut at the outline
   * - M1 to M6
     - closed, with the design-rule width of one track of each layer, but for a window over each port on M3 and M5, one spacing wider on either side and one spacing deeper than the ports, to a depth of 0.055 um on M3 and 0.108 um on M5. Touching windows are joined, which on the layouts of run 044 (commit 0dd7b07) leaves 61 on M3 and 38 on M5.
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
- No wire or via shape of the layout lies where the top could see it. Of the 58,776 shapes that the check looks at on the layouts of run 044 (commit 0dd7b07), the 370 in the windows belong to the port's own net and lie within its pin's span, the 30,720 over the tiles lie in the power columns, and the 18,344 on M8 and M9 lie in the supply pins.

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

The trial uses about 65 tracks fewer than the estimate of about 1,650 above (about 1,750 for the derivative), because a wire must keep 0.032 um from a column's 0.2 um obstruction, so a column closes about 4.5 tracks rather than 4. Its first run, on abstracts whose M1 to M6 obstructions were wide metal, left 90 spacing violations at release 1.0's M5 ports and 68 at the derivative's, all between a port's wire and the obstruction beside its window. With the design-rule width on those obstructions both trials route without a violation. ``make integration-trial-fault`` runs the trial on a copy of the abstract with one power column of ``u_tile_w0`` left open on M7, and the check fails, as it should, on five stand-in wires over the column. The figures are from the abstracts of run 044, in ``build/integration_trial``, and equal those of the abstracts of commit ``d2b7055``. The stand-in checks spacing at the least width only, and no real NoC or antenna rule was tried.

Engine timing views against flat timing
---------------------------------------

``make handoff-ports`` times the engine's ports in ``func`` mode at SS and FF, each way in a session of its own, from the files handed off and under the functional constraints with their driving cells.

- Model. The engine's Liberty as a black box at a top with ideal clocks, as an SoC reads it before its clock tree is built.
- Engine alone. The routed engine with the tiles as their routed views, as the engine's views were written.
- Flat. Both levels from their netlists and SPEF, as flat timing reads them.

Each row gives the worst slack of the paths from the group's inputs or to its outputs. No worst path passes an SRAM. The worst ``clk`` hold of flat timing itself is not at a port. It is 0.042 ns at SS, on a scan input inside ``u_tile_e2``, and 0.011 ns at FF, on a scan input inside ``u_tile_w0``. The flat sessions' worst port hold lies above it at both corners, 0.082 ns at SS from ``res_ready`` and 0.034 ns at FF from ``op_index[21]`` and ``cb_data[19]``. The figures come from the hold-repaired databases of both levels in the layouts of run 044 (commit ``0dd7b07``), whose netlists and SPEF are the files that flat timing read on 2026-12-24 at 04:10 UTC (input digest ``e31fa51510ca``). The tiles' clock trees load the SRAMs' clock pins from their typical views, so these figures too are estimates.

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
     - 0.226
     - 0.122
     - 0.166
     - +0.060
   * - ``op_*`` inputs
     - hold
     - 0.187
     - 0.128
     - 0.085
     - +0.102
   * - ``op_*`` outputs
     - setup
     - 0.432
     - 0.417
     - 0.356
     - +0.076
   * - ``op_*`` outputs
     - hold
     - 0.169
     - 0.108
     - 0.133
     - +0.036
   * - ``cb_*`` inputs
     - setup
     - 0.279
     - 0.175
     - 0.219
     - +0.060
   * - ``cb_*`` inputs
     - hold
     - 0.192
     - 0.131
     - 0.089
     - +0.103
   * - ``cb_*`` outputs
     - setup
     - 0.431
     - 0.416
     - 0.355
     - +0.076
   * - ``cb_*`` outputs
     - hold
     - 0.161
     - 0.100
     - 0.126
     - +0.035
   * - ``res_*`` inputs
     - setup
     - 0.163
     - 0.059
     - 0.103
     - +0.060
   * - ``res_*`` inputs
     - hold
     - 0.184
     - 0.124
     - 0.082
     - +0.102
   * - ``res_*`` outputs
     - setup
     - 0.269
     - 0.254
     - 0.193
     - +0.076
   * - ``res_*`` outputs
     - hold
     - 0.205
     - 0.144
     - 0.169
     - +0.036
   * - ``ring_*`` inputs
     - setup
     - 2.435
     - 2.384
     - 2.388
     - +0.047
   * - ``ring_*`` inputs
     - hold
     - 0.168
     - 0.122
     - 0.121
     - +0.047
   * - ``ring_*`` outputs
     - setup
     - 2.738
     - 2.759
     - 2.719
     - +0.019
   * - ``ring_*`` outputs
     - hold
     - 0.132
     - 0.147
     - 0.112
     - +0.020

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
     - 0.381
     - 0.328
     - 0.348
     - +0.033
   * - ``op_*`` inputs
     - hold
     - 0.084
     - 0.052
     - 0.034
     - +0.050
   * - ``op_*`` outputs
     - setup
     - 0.539
     - 0.531
     - 0.498
     - +0.041
   * - ``op_*`` outputs
     - hold
     - 0.075
     - 0.045
     - 0.051
     - +0.024
   * - ``cb_*`` inputs
     - setup
     - 0.433
     - 0.380
     - 0.400
     - +0.033
   * - ``cb_*`` inputs
     - hold
     - 0.086
     - 0.053
     - 0.034
     - +0.052
   * - ``cb_*`` outputs
     - setup
     - 0.539
     - 0.530
     - 0.498
     - +0.041
   * - ``cb_*`` outputs
     - hold
     - 0.072
     - 0.042
     - 0.048
     - +0.024
   * - ``res_*`` inputs
     - setup
     - 0.321
     - 0.268
     - 0.288
     - +0.033
   * - ``res_*`` inputs
     - hold
     - 0.089
     - 0.057
     - 0.038
     - +0.051
   * - ``res_*`` outputs
     - setup
     - 0.464
     - 0.465
     - 0.423
     - +0.041
   * - ``res_*`` outputs
     - hold
     - 0.091
     - 0.061
     - 0.067
     - +0.024
   * - ``ring_*`` inputs
     - setup
     - 2.704
     - 2.676
     - 2.678
     - +0.026
   * - ``ring_*`` inputs
     - hold
     - 0.078
     - 0.053
     - 0.052
     - +0.026
   * - ``ring_*`` outputs
     - setup
     - 2.859
     - 2.869
     - 2.847
     - +0.012
   * - ``ring_*`` outputs
     - hold
     - 0.059
     - 0.065
     - 0.047
     - +0.012

The model reads every row better than flat timing, by 12 to 103 ps, and most for hold at the inputs. The model's arcs are not the cause. With the clocks propagated and every budget counted from the clock pin, ``make handoff-ports`` finds the model within 5 ps of the engine alone on every row at both corners. The differences come from the point that each counts the port budgets from.

- The constraints count each budget from one reference register near the mean clock arrival, at its late arrival for setup and its early arrival for hold. An input gets no common-path credit against the register that captures it. In the engine alone at SS the clock reaches the reference register 565 ps (early) to 643 ps (late) after the edge, and the 77 ps between the two count against the inputs in both checks. An output does get credit for the clock path that its register shares with the reference register, 44 to 66 ps in the engine alone at SS.
- At a top with ideal clocks the router sets the model's clock pin ahead of the edge by the model's own clock-tree delay, the shortest (501 ps at SS) for a setup capture and the longest (583 ps) for a hold capture, and counts the budgets from the edge. The ideal clock also drops the delay and slew of the clock port's driving cell, which are worth 40 ps for setup and 45 ps for hold at SS. For the ``op_*`` inputs at SS the model thus counts setup as if from 542 ps where the engine alone counts from 643 ps, and hold as if from 628 ps where the engine alone counts from 565 ps. That gives 101 ps of the 104 ps by which the model reads setup better, and 63 ps where it reads hold 59 ps better. The rest is the model's own 3 ps for setup and 4 ps against it for hold.
- Flat timing takes its mean arrival over the tiles' registers as well, so its reference register lies in a tile (``u_tile_e0`` for the ``op_*``, ``cb_*`` and ``res_*`` outputs at SS). The clock reaches it 44 ps (late) and 43 ps (early) before the engine's reference, along a path that shares less with the spine's registers, and an output gets only 25 to 26 ps of common-path credit at SS. The inputs thus gain 44 ps for setup and lose 43 ps for hold, and the outputs lose up to 61 ps for setup. The flat figures therefore lie up to 61 ps from those of the engine alone, in either direction.

The flat figures are the binding ones. Their smallest margins are the hold of the inputs, 82 ps at SS (``res_*``, from ``res_ready``) and 34 ps at FF (``op_*`` and ``cb_*``), which the model reads as 184 and 84 ps. An SoC must therefore time the engine's ports with its own clock tree built, where the model holds to within 5 ps of the engine at its clock pin, or take the differences above off the model's slack at a top with ideal clocks.

The figures were made by these targets in their default folders, from the files named above. The typical view was written but has not been compared with anything.

4-lane derivative
-----------------

The derivative builds the same modules, ``mve_tile`` and ``mve_engine``, with 4 lanes per tile from the package ``rtl/lanes4/mve_pkg.sv``, as the levels ``mve_tile_l4`` and ``mve_engine_l4`` (``make LANES=4``). A chip uses one configuration. Both define modules of the same names, so the views of one cannot be read into a design beside those of the other. The derivative's ports behave as release 1.0's, and its clocks, resets, constraint files, exceptions and scan chains are those of the sections above. On the placed derivative a tile's ``clk`` chains hold 981 flops each and its ``ring_clk`` chain 63. An engine ``clk`` chain holds 4,297 or 4,298 flops and its ``ring_clk`` chains 298 and 299, so a load takes about 43 us at 100 MHz, and the scan shift check flushed every chain at both levels.

Both levels were built to GDS with their ECOs in run 044, the tile with the flow of commit ``0dd7b07`` and the engine with that of commit ``14b8239``. Whole runs of the sign-off command ended at SIGNOFF OPEN at both levels. The tile's one open check is its mutant score (25 of 30 caught, where 26 are needed), and the engine's one open check is the one that waits on the tile's verdict. The tile keeps +0.057 ns of setup at SS and +0.006 ns of hold at FF, and the engine +0.102 and +0.019 ns. These slacks rest on the SRAMs' typical-only views and are estimates.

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

Static IR drop of the derivative, from its whole sign-off runs (run 044), with the power of the workload in ``func`` mode at TT:

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop
     - Limit
     - Worst point
   * - tile
     - ``VDD``
     - 0.30% (2.10 mV)
     - 0.5%
     - the memory clock buffer at (55.0, 25.7) um
   * - tile
     - ``VSS``
     - 0.35% (2.45 mV)
     - 0.5%
     - bank 1 of lane 0 at (91.3, 80.9) um
   * - engine
     - ``VDD``
     - 2.03% (14.2 mV)
     - 2.5%
     - ``u_tile_e0`` at (254.3, 47.5) um
   * - engine
     - ``VSS``
     - 2.05% (14.3 mV)
     - 2.5%
     - ``u_tile_w1`` at (72.9, 151.2) um

Both levels together drop at most 2.40% (``VSS``), against the specification's limit of 3% (``make LANES=4 checks-physical`` on the reports of run 044). Release 1.0's engine drops 1.83% on the same rules (run 044). The engine's worst points lie inside tiles of rows 0 and 1, where the tiles' own current is largest, and not at the outer banks of the east tiles. A run of the IR check alone, without the power of the tiles, read 0.88% and 1.02% in the southern spine, and must not be taken for the engine's figure.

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

What the section Hand-off views says of the timing views holds for these too. The derivative's abstract is 328.32 by 406.08 um, with 353 signal ports on the south edge between x = 146.92 and 181.42 um (210 on M3 and 143 on M5), and ``VDD`` and ``VSS`` each on 47 M8 straps and 45 M9 straps. Its check passed on the layouts of run 044, whose engine was built with the flow of commit ``14b8239``, with 70 windows on M3 and 42 on M5 and M7 open on 81.5% of the tile area. Of the 69,678 shapes that it looked at, the 413 in the windows belong to their port's own net, the 35,904 over the tiles lie in the power columns and the 21,192 on M8 and M9 lie in the supply pins. The integration trial above routes a top on the derivative's abstract too. The abstract carries no antenna values.

Derivative's timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LANES=4 handoff-ports`` times the derivative engine's ports as the section Engine timing views against flat timing describes. The figures come from the hold-repaired databases of both levels in the layouts of run 044, the engine's built with the flow of commit ``14b8239`` and the tile's with that of commit ``0dd7b07``. Their netlists and SPEF are the files that the derivative's flat timing read on 2026-12-24 at 05:42 UTC (input digest ``bda3da0b6e1f``). No worst path passes an SRAM, but the tiles' clock trees load the SRAMs' clock pins from their typical views, so these figures too are estimates.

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
     - 0.215
     - 0.105
     - 0.148
     - +0.067
   * - ``op_*`` inputs
     - hold
     - 0.197
     - 0.130
     - 0.092
     - +0.105
   * - ``op_*`` outputs
     - setup
     - 0.435
     - 0.411
     - 0.356
     - +0.079
   * - ``op_*`` outputs
     - hold
     - 0.169
     - 0.099
     - 0.126
     - +0.043
   * - ``cb_*`` inputs
     - setup
     - 0.258
     - 0.148
     - 0.191
     - +0.067
   * - ``cb_*`` inputs
     - hold
     - 0.205
     - 0.138
     - 0.100
     - +0.105
   * - ``cb_*`` outputs
     - setup
     - 0.399
     - 0.375
     - 0.320
     - +0.079
   * - ``cb_*`` outputs
     - hold
     - 0.171
     - 0.101
     - 0.128
     - +0.043
   * - ``res_*`` inputs
     - setup
     - 0.220
     - 0.108
     - 0.152
     - +0.068
   * - ``res_*`` inputs
     - hold
     - 0.167
     - 0.101
     - 0.063
     - +0.104
   * - ``res_*`` outputs
     - setup
     - 0.221
     - 0.197
     - 0.142
     - +0.079
   * - ``res_*`` outputs
     - hold
     - 0.234
     - 0.173
     - 0.192
     - +0.042
   * - ``ring_*`` inputs
     - setup
     - 2.391
     - 2.343
     - 2.343
     - +0.048
   * - ``ring_*`` inputs
     - hold
     - 0.192
     - 0.141
     - 0.143
     - +0.049
   * - ``ring_*`` outputs
     - setup
     - 2.752
     - 2.771
     - 2.766
     - -0.014
   * - ``ring_*`` outputs
     - hold
     - 0.102
     - 0.124
     - 0.117
     - -0.015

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
     - 0.378
     - 0.321
     - 0.342
     - +0.036
   * - ``op_*`` inputs
     - hold
     - 0.087
     - 0.052
     - 0.033
     - +0.054
   * - ``op_*`` outputs
     - setup
     - 0.536
     - 0.524
     - 0.496
     - +0.040
   * - ``op_*`` outputs
     - hold
     - 0.079
     - 0.044
     - 0.055
     - +0.024
   * - ``cb_*`` inputs
     - setup
     - 0.427
     - 0.370
     - 0.391
     - +0.036
   * - ``cb_*`` inputs
     - hold
     - 0.088
     - 0.052
     - 0.034
     - +0.054
   * - ``cb_*`` outputs
     - setup
     - 0.520
     - 0.507
     - 0.479
     - +0.041
   * - ``cb_*`` outputs
     - hold
     - 0.079
     - 0.044
     - 0.055
     - +0.024
   * - ``res_*`` inputs
     - setup
     - 0.352
     - 0.295
     - 0.315
     - +0.037
   * - ``res_*`` inputs
     - hold
     - 0.088
     - 0.053
     - 0.034
     - +0.054
   * - ``res_*`` outputs
     - setup
     - 0.440
     - 0.428
     - 0.400
     - +0.040
   * - ``res_*`` outputs
     - hold
     - 0.109
     - 0.079
     - 0.085
     - +0.024
   * - ``ring_*`` inputs
     - setup
     - 2.687
     - 2.655
     - 2.658
     - +0.029
   * - ``ring_*`` inputs
     - hold
     - 0.089
     - 0.061
     - 0.060
     - +0.029
   * - ``ring_*`` outputs
     - setup
     - 2.865
     - 2.871
     - 2.854
     - +0.011
   * - ``ring_*`` outputs
     - hold
     - 0.049
     - 0.050
     - 0.038
     - +0.011

The model reads every row better than flat timing, by 11 to 105 ps and most for hold at the inputs, but for the ring outputs at SS, which it reads 14 ps (setup) and 15 ps (hold) worse. Timed again with the clocks propagated and every budget counted from the clock pin, the model lies within 5 ps of the engine alone on every row at both corners. The model's own error is therefore at most 5 ps, and the rest of each difference comes from the points that the budgets count from, which the section Engine timing views against flat timing explains for release 1.0.

The flat figures are the binding ones. Their smallest margins are the hold of the inputs, 63 ps at SS (``res_*``, from ``res_ready``) and 33 ps at FF (``op_*``, from ``op_index[81]``), which the model reads as 167 and 87 ps. The worst ``clk`` hold of flat timing itself lies outside these groups, 0.041 ns at SS on a scan input inside ``u_tile_w1`` and 0.011 ns at FF on a scan input inside ``u_tile_w0``. An SoC must time the derivative's ports as release 1.0's, with its own clock tree built or with the differences above taken off the model's slack.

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

The views of run 044 are those that the comparisons below read. The ECO tile's layout was built with the flow of commit ``0dd7b07``, and the engine's, a copy of the derivative engine's, with that of commit ``14b8239``. What the section Hand-off views says of the timing views holds for these too. Every view that holds a tile times the SRAMs by their typical view at every corner, so the minimum clock periods of the Liberty views and every path through an SRAM are estimates.

Several files equal the derivative's byte for byte, and ``make LANES=4 ECO=1 compare-handoff`` lists them. The engine's netlist and SPEF are equal by design, because ECO 1 leaves the engine's netlist and layout as they are. The tile's abstract is equal because no pin, strap or obstruction of the tile moved, the engine's because its layout did not change, and the SDC files because the constraints did not change. Every other file differs from the derivative's: the tile's GDS, netlist, SPEF and Liberty views, the engine's GDS, the copies of the tile's netlist and SPEF beside the engine's, and the engine's Liberty views, which link the ECO tile's. In the engine's GDS the ``mve_tile`` cell holds as many shapes on every layer as the ECO tile's GDS, whose own shapes differ from the derivative tile's in number on five layers. The abstract check passed with the derivative's figures of run 044: 70 windows on M3 and 42 on M5, M7 open on 81.5% of the tile area, and 69,678 shapes hidden (413 in the windows on their port's own pins, 35,904 over the tiles in the power columns, 21,192 on M8 and M9 in the supply pins).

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
     - -98.8 (``op_act[26]``)
     - -98.9 (``op_act[26]``)
     - 0.0
     - +0.3 (``cb_data[62]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - setup
     - ``clk``
     - typical
     - -84.5 (``op_act[26]``)
     - -84.5 (``op_act[26]``)
     - 0.0
     - +0.2 (``cb_data[62]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - setup
     - ``clk``
     - fast
     - -65.9 (``res_pull``)
     - -65.9 (``res_pull``)
     - 0.0
     - +0.1 (``cb_data[62]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - hold
     - ``clk``
     - slow
     - 218.9 (``cb_data[10]``)
     - 218.9 (``cb_data[10]``)
     - +0.1
     - -0.2 (``cb_data[62]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - hold
     - ``clk``
     - typical
     - 162.4 (``cb_data[10]``)
     - 162.5 (``cb_data[10]``)
     - 0.0
     - -0.2 (``cb_data[62]``)
   * - ``op_*``, ``cb_*``, ``res_pull``, ``rst_n``
     - hold
     - ``clk``
     - fast
     - 129.8 (``cb_data[10]``)
     - 129.8 (``cb_data[10]``)
     - 0.0
     - +0.1 (``cb_data[20]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, late
     - ``clk``
     - slow
     - 526.1 (``res_data[20]``)
     - 526.2 (``res_data[20]``)
     - +0.1
     - +3.1 (``res_data[38]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, late
     - ``clk``
     - typical
     - 362.5 (``res_data[26]``)
     - 362.6 (``res_data[26]``)
     - +0.1
     - +2.1 (``res_data[38]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, late
     - ``clk``
     - fast
     - 268.9 (``res_data[26]``)
     - 269.0 (``res_data[26]``)
     - +0.1
     - +1.5 (``res_data[38]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, early
     - ``clk``
     - slow
     - 433.8 (``res_data[57]``)
     - 435.0 (``res_data[57]``)
     - +1.3
     - +2.8 (``res_data[38]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, early
     - ``clk``
     - typical
     - 304.1 (``res_data[57]``)
     - 304.9 (``res_data[57]``)
     - +0.7
     - +1.8 (``res_data[38]``)
   * - ``res_valid``, ``res_data``, ``res_push``, ``drain_done``
     - clock to output, early
     - ``clk``
     - fast
     - 228.2 (``res_data[57]``)
     - 228.7 (``res_data[57]``)
     - +0.5
     - +1.2 (``res_data[38]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - setup
     - ``clk``
     - slow
     - -98.7 (``scan_in[0]``)
     - -98.7 (``scan_in[0]``)
     - 0.0
     - +30.9 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - setup
     - ``clk``
     - typical
     - -81.3 (``scan_in[0]``)
     - -81.4 (``scan_in[0]``)
     - 0.0
     - +19.5 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - setup
     - ``clk``
     - fast
     - -67.5 (``scan_in[5]``)
     - -67.5 (``scan_in[5]``)
     - 0.0
     - +14.0 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - hold
     - ``clk``
     - slow
     - 241.7 (``scan_in[4]``)
     - 235.7 (``scan_in[3]``)
     - -6.0
     - -27.2 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - hold
     - ``clk``
     - typical
     - 176.1 (``scan_in[4]``)
     - 168.5 (``scan_in[3]``)
     - -7.6
     - -17.4 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - hold
     - ``clk``
     - fast
     - 138.6 (``scan_in[4]``)
     - 131.2 (``scan_in[3]``)
     - -7.4
     - -12.5 (``scan_in[4]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, late
     - ``clk``
     - slow
     - 540.8 (``scan_out[4]``)
     - 540.8 (``scan_out[4]``)
     - 0.0
     - +0.3 (``scan_out[1]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, late
     - ``clk``
     - typical
     - 382.0 (``scan_out[4]``)
     - 382.1 (``scan_out[4]``)
     - 0.0
     - +0.2 (``scan_out[1]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, late
     - ``clk``
     - fast
     - 289.8 (``scan_out[4]``)
     - 289.8 (``scan_out[4]``)
     - 0.0
     - +0.1 (``scan_out[1]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, early
     - ``clk``
     - slow
     - 474.3 (``scan_out[2]``)
     - 474.3 (``scan_out[2]``)
     - +0.1
     - +0.3 (``scan_out[1]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, early
     - ``clk``
     - typical
     - 331.2 (``scan_out[1]``)
     - 331.4 (``scan_out[1]``)
     - +0.2
     - +0.2 (``scan_out[1]``)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clock to output, early
     - ``clk``
     - fast
     - 248.8 (``scan_out[1]``)
     - 248.9 (``scan_out[1]``)
     - +0.1
     - +0.1 (``scan_out[1]``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - setup
     - ``ring_clk``
     - slow
     - 543.3 (``ring_rst_n``)
     - 862.6 (``ring_rst_n``)
     - +319.3
     - +319.3 (``ring_rst_n``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - setup
     - ``ring_clk``
     - typical
     - 354.8 (``ring_rst_n``)
     - 561.9 (``ring_rst_n``)
     - +207.1
     - +207.1 (``ring_rst_n``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - setup
     - ``ring_clk``
     - fast
     - 253.7 (``ring_rst_n``)
     - 400.1 (``ring_rst_n``)
     - +146.4
     - +146.4 (``ring_rst_n``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - hold
     - ``ring_clk``
     - slow
     - 96.5 (``tile_id[0]``)
     - 95.7 (``ring_in_valid``)
     - -0.9
     - -23.9 (``ring_in_data[0]``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - hold
     - ``ring_clk``
     - typical
     - 71.0 (``ring_rst_n``)
     - 71.6 (``ring_in_valid``)
     - +0.6
     - -16.6 (``ring_in_data[0]``)
   * - ``ring_in_*``, ``ring_rst_n``, ``tile_id``, ``scan_in[7]``
     - hold
     - ``ring_clk``
     - fast
     - 58.4 (``ring_in_data[0]``)
     - 57.0 (``ring_in_valid``)
     - -1.4
     - -11.8 (``ring_in_data[0]``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, late
     - ``ring_clk``
     - slow
     - 581.5 (``ring_out_data[0]``)
     - 606.5 (``ring_out_data[1]``)
     - +24.9
     - +28.7 (``ring_out_data[1]``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, late
     - ``ring_clk``
     - typical
     - 397.7 (``ring_out_data[0]``)
     - 414.0 (``ring_out_data[0]``)
     - +16.3
     - +18.9 (``ring_out_valid``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, late
     - ``ring_clk``
     - fast
     - 292.5 (``ring_out_data[0]``)
     - 304.2 (``ring_out_data[0]``)
     - +11.7
     - +13.4 (``ring_out_valid``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, early
     - ``ring_clk``
     - slow
     - 547.7 (``ring_out_data[7]``)
     - 556.8 (``ring_out_data[5]``)
     - +9.1
     - +27.2 (``ring_out_data[1]``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, early
     - ``ring_clk``
     - typical
     - 376.4 (``ring_out_data[7]``)
     - 382.2 (``ring_out_data[5]``)
     - +5.9
     - +17.6 (``ring_out_data[1]``)
   * - ``ring_out_*``, ``scan_out[7]``
     - clock to output, early
     - ``ring_clk``
     - fast
     - 278.2 (``ring_out_data[7]``)
     - 282.6 (``ring_out_data[5]``)
     - +4.4
     - +12.2 (``ring_out_data[1]``)
   * - ``scan_en``
     - setup
     - ``clk``
     - slow
     - 1299.1 (``scan_en``)
     - 1325.7 (``scan_en``)
     - +26.6
     - +26.6 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``clk``
     - typical
     - 839.6 (``scan_en``)
     - 857.2 (``scan_en``)
     - +17.6
     - +17.6 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``clk``
     - fast
     - 593.0 (``scan_en``)
     - 604.8 (``scan_en``)
     - +11.8
     - +11.8 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``ring_clk``
     - slow
     - 1250.7 (``scan_en``)
     - 1276.9 (``scan_en``)
     - +26.2
     - +26.2 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``ring_clk``
     - typical
     - 808.0 (``scan_en``)
     - 825.2 (``scan_en``)
     - +17.3
     - +17.3 (``scan_en``)
   * - ``scan_en``
     - setup
     - ``ring_clk``
     - fast
     - 571.4 (``scan_en``)
     - 583.0 (``scan_en``)
     - +11.6
     - +11.6 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``clk``
     - slow
     - 209.9 (``scan_en``)
     - 209.0 (``scan_en``)
     - -0.9
     - -0.9 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``clk``
     - typical
     - 148.9 (``scan_en``)
     - 148.3 (``scan_en``)
     - -0.7
     - -0.7 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``clk``
     - fast
     - 115.9 (``scan_en``)
     - 115.5 (``scan_en``)
     - -0.5
     - -0.5 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``ring_clk``
     - slow
     - -218.3 (``scan_en``)
     - -213.1 (``scan_en``)
     - +5.1
     - +5.1 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``ring_clk``
     - typical
     - -149.8 (``scan_en``)
     - -146.7 (``scan_en``)
     - +3.1
     - +3.1 (``scan_en``)
   * - ``scan_en``
     - hold
     - ``ring_clk``
     - fast
     - -109.4 (``scan_en``)
     - -107.2 (``scan_en``)
     - +2.2
     - +2.2 (``scan_en``)

The functional ``clk`` groups move by at most 1.3 ps at the worst arc and by at most 3.1 ps at any port (``res_data[38]``). The worst arc of ``scan_in[6:0]`` moves by up to 7.6 ps, and ``scan_in[4]`` needs up to 30.9 ps more setup and 27.2 ps less hold at SS. In the ring groups, on paths that ECO 1 touched, the largest change at a port is 28.7 ps at the outputs (``ring_out_data[1]``) and 23.9 ps for hold at the inputs (``ring_in_data[0]``), while ``ring_rst_n`` needs 319.3 ps more setup at SS (862.6 ps against 543.3 ps), the largest setup change of its group. None of these changes was traced on the layouts of run 044. On the views of run 026 we traced the worst ring changes of that run at SS in the routed databases of both tiles, with the following results, which were not measured again.

- ``ring_in_data[5]`` and ``ring_rst_n`` need 31 to 32 ps more setup and up to 25.5 ps less hold. The ECO's hold repair added one buffer in front of ``u_ring_node.node_data[5]``, which both reach, and the new registers load the first buffer after ``ring_rst_n``. ``ring_in_valid`` and ``tile_id[0]`` need 17 to 19 ps more setup.
- Six of the nine ``ring_out_*`` ports leave 9 to 29 ps later, late and early alike, most of all ``ring_out_data[1]``. The new clear logic adds a load to the ring node's output registers and to the inverters behind them (seen at ``ring_out_valid``, ``ring_out_data[0]`` and ``ring_out_data[1]``).
- ``scan_out[7]`` leaves 14 ps later. The ``ring_clk`` leaf of its register now also clocks ten of the new registers (23 loads against 13), so its clock arrives about 9 ps later.

Every ring figure stays far inside the ring's budget of 2,000 ps on each side of a 5,000 ps period. The tile's ``scan_en``, which no port group of the section Tile port budgets names, needs 26.6 ps more setup against ``clk`` at SS (1,325.7 ps), which we did not trace. ECO 1 added scan flops to chains 1, 2 and 7.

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
     - 377.7
     - 377.7
     - 0.0
   * - ``clk``
     - insertion delay, early
     - slow
     - 303.2
     - 303.2
     - 0.0
   * - ``clk``
     - minimum period
     - slow
     - 1060.4
     - 1074.6
     - +14.3
   * - ``ring_clk``
     - insertion delay, late
     - slow
     - 413.1
     - 418.0
     - +5.0
   * - ``ring_clk``
     - insertion delay, early
     - slow
     - 405.0
     - 405.9
     - +1.0
   * - ``ring_clk``
     - minimum period
     - slow
     - 880.7
     - 932.0
     - +51.3
   * - ``clk``
     - insertion delay, late
     - typical
     - 259.3
     - 259.3
     - 0.0
   * - ``clk``
     - insertion delay, early
     - typical
     - 212.6
     - 212.6
     - 0.0
   * - ``clk``
     - minimum period
     - typical
     - 737.5
     - 737.5
     - 0.0
   * - ``ring_clk``
     - insertion delay, late
     - typical
     - 271.3
     - 275.0
     - +3.7
   * - ``ring_clk``
     - insertion delay, early
     - typical
     - 265.6
     - 266.2
     - +0.6
   * - ``ring_clk``
     - minimum period
     - typical
     - 594.4
     - 627.7
     - +33.3
   * - ``clk``
     - insertion delay, late
     - fast
     - 193.7
     - 193.8
     - 0.0
   * - ``clk``
     - insertion delay, early
     - fast
     - 161.4
     - 161.4
     - 0.0
   * - ``clk``
     - minimum period
     - fast
     - 620.9
     - 621.0
     - +0.1
   * - ``ring_clk``
     - insertion delay, late
     - fast
     - 194.9
     - 197.9
     - +2.9
   * - ``ring_clk``
     - insertion delay, early
     - fast
     - 190.5
     - 190.9
     - +0.4
   * - ``ring_clk``
     - minimum period
     - fast
     - 435.0
     - 459.3
     - +24.3

The ``ring_clk`` tree is up to 5 ps later, because the new ``ring_clk`` registers hang on its leaves. The ``clk`` minimum period of the slow view rose by 14.3 ps, to 36 ps under the period of 1,111 ps. The ECO's own report reads about the same loss (setup slack at SS down from 50.6 to 37.3 ps). Like every minimum period of these views it rests on the SRAMs' typical views, so it is an estimate.

``make LANES=4 ECO=1 compare-views-fault`` moves one pin of a copy of the ECO tile's abstract (``op_index[0]``) by one M4 track, 0.048 um, and the comparison fails, as it should, on that pin. Copies with a pin left out, two pins swapped, an M5 obstruction narrowed by 4 nm and Liberty pins of another direction failed too.

Engine port timing
^^^^^^^^^^^^^^^^^^

The engine's port timing from the ECO views (``make LANES=4 ECO=1 handoff-ports``) differs from the derivative's by at most 6 ps in the model and 39 ps in flat timing, both on ring rows. The figures are those of the layouts of run 044, whose netlists and SPEF ECO 1's flat timing read on 2026-12-24 at 05:47 UTC (input digest ``85b3fba58eff``). The engine alone on the tile's views reads the same figures to the ps. The smallest flat margins are still those of the derivative, the hold of ``res_ready`` at SS (63 ps) and of the ``op_*`` inputs at FF (33 ps), and the model reads them as 167 and 87 ps. The model now reads two rows worse than flat timing, the ring outputs at FF, by 2 ps for setup and 3 ps for hold, where the derivative's read them 11 ps better. A model that errs there errs on the safe side. At SS it reads the same two rows 27 and 23 ps better, where the derivative's read them 14 and 15 ps worse. Timed from the clock pin, the model stays within 5 ps of the engine alone at every row, so the section Derivative's timing views against flat timing holds for ECO 1 too.

Integration trial of ECO 1
^^^^^^^^^^^^^^^^^^^^^^^^^^

The ECO engine's abstract equals the derivative's, so ``make LANES=4 ECO=1 integration-trial`` gives the derivative's figures on the abstracts of run 044, and its routed top is the same DEF.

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
     - unchanged: ``make LANES=4 GRADE=1ghz compare-engine-views`` finds every pin, obstruction, power column and bump site of ECO 1's abstract (run 044)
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

On the abstracts of run 044 the integration trial (``make LANES=4 GRADE=1ghz integration-trial``) routed every port of the grade engine's abstract to a top pin and the NoC's M7 stand-in over every tile with no router violation, and used 1,682 to 1,683 M7 tracks of 2,295 across each tile, as it does on ECO 1's abstract.

Port timing
~~~~~~~~~~~

``make LANES=4 GRADE=1ghz compare-engine-views`` lists the port timing of both engines side by side, from their Liberty views at each corner, in ``build/mve_engine_l4_1ghz/compare/views.rst`` (by port group) and ``ports.csv`` (every port). The figures below come from the views of run 044, whose engines were built with the flow of commit ``14b8239``, read at 20 ps on the clock and data pins and 5.76 fF on the outputs. ECO 1's views were written at 1.111 ns and the grade's at 1.000 ns, which changes no arc.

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
     - -232.6 (``op_index[1]``)
     - -289.7 (``op_index[8]``)
     - -57.1
     - -104.0 (``op_index[77]``)
   * - ``op_*``
     - setup
     - ``clk``
     - typical
     - -188.9 (``op_index[77]``)
     - -227.2 (``op_valid``)
     - -38.4
     - -62.1 (``op_index[77]``)
   * - ``op_*``
     - setup
     - ``clk``
     - fast
     - -153.4 (``op_index[70]``)
     - -181.7 (``op_index[108]``)
     - -28.3
     - -43.6 (``op_index[74]``)
   * - ``op_*``
     - hold
     - ``clk``
     - slow
     - 428.3 (``op_act[6]``)
     - 483.5 (``op_act[6]``)
     - +55.2
     - +99.8 (``op_index[73]``)
   * - ``op_*``
     - hold
     - ``clk``
     - typical
     - 314.1 (``op_index[80]``)
     - 349.1 (``op_index[42]``)
     - +35.0
     - +62.8 (``op_index[77]``)
   * - ``op_*``
     - hold
     - ``clk``
     - fast
     - 250.6 (``op_index[80]``)
     - 279.0 (``op_index[42]``)
     - +28.4
     - +47.9 (``op_index[74]``)
   * - ``op_*``
     - clock to output, late
     - ``clk``
     - slow
     - 774.6 (``op_reset``)
     - 810.3 (``op_reset``)
     - +35.7
     - +37.0 (``op_credit``)
   * - ``op_*``
     - clock to output, late
     - ``clk``
     - typical
     - 547.0 (``op_reset``)
     - 571.3 (``op_reset``)
     - +24.3
     - +25.3 (``op_credit``)
   * - ``op_*``
     - clock to output, late
     - ``clk``
     - fast
     - 415.1 (``op_reset``)
     - 433.7 (``op_reset``)
     - +18.5
     - +19.1 (``op_credit``)
   * - ``op_*``
     - clock to output, early
     - ``clk``
     - slow
     - 738.7 (``op_credit``)
     - 766.3 (``op_credit``)
     - +27.6
     - +27.6 (``op_credit``)
   * - ``op_*``
     - clock to output, early
     - ``clk``
     - typical
     - 523.6 (``op_credit``)
     - 543.6 (``op_credit``)
     - +20.0
     - +20.0 (``op_credit``)
   * - ``op_*``
     - clock to output, early
     - ``clk``
     - fast
     - 398.9 (``op_credit``)
     - 414.5 (``op_credit``)
     - +15.6
     - +15.6 (``op_credit``)
   * - ``cb_*``
     - setup
     - ``clk``
     - slow
     - -220.2 (``cb_data[60]``)
     - -272.1 (``cb_data[7]``)
     - -51.9
     - -70.7 (``cb_data[37]``)
   * - ``cb_*``
     - setup
     - ``clk``
     - typical
     - -179.2 (``cb_data[60]``)
     - -217.1 (``cb_data[7]``)
     - -37.9
     - -52.6 (``cb_data[37]``)
   * - ``cb_*``
     - setup
     - ``clk``
     - fast
     - -146.2 (``cb_data[60]``)
     - -175.3 (``cb_valid``)
     - -29.1
     - -40.8 (``cb_data[37]``)
   * - ``cb_*``
     - hold
     - ``clk``
     - slow
     - 416.9 (``cb_data[32]``)
     - 457.0 (``cb_data[37]``)
     - +40.1
     - +93.3 (``cb_data[37]``)
   * - ``cb_*``
     - hold
     - ``clk``
     - typical
     - 307.8 (``cb_data[32]``)
     - 332.2 (``cb_data[37]``)
     - +24.4
     - +55.4 (``cb_data[37]``)
   * - ``cb_*``
     - hold
     - ``clk``
     - fast
     - 246.3 (``cb_data[51]``)
     - 266.3 (``cb_data[37]``)
     - +20.0
     - +41.1 (``cb_data[60]``)
   * - ``cb_*``
     - clock to output, late
     - ``clk``
     - slow
     - 803.9 (``cb_reset``)
     - 815.5 (``cb_reset``)
     - +11.6
     - +35.0 (``cb_credit``)
   * - ``cb_*``
     - clock to output, late
     - ``clk``
     - typical
     - 566.1 (``cb_reset``)
     - 574.8 (``cb_reset``)
     - +8.7
     - +25.1 (``cb_credit``)
   * - ``cb_*``
     - clock to output, late
     - ``clk``
     - fast
     - 428.9 (``cb_reset``)
     - 436.6 (``cb_reset``)
     - +7.7
     - +20.4 (``cb_credit``)
   * - ``cb_*``
     - clock to output, early
     - ``clk``
     - slow
     - 741.0 (``cb_credit``)
     - 765.3 (``cb_credit``)
     - +24.3
     - +24.3 (``cb_credit``)
   * - ``cb_*``
     - clock to output, early
     - ``clk``
     - typical
     - 525.0 (``cb_credit``)
     - 544.0 (``cb_credit``)
     - +19.0
     - +19.0 (``cb_credit``)
   * - ``cb_*``
     - clock to output, early
     - ``clk``
     - fast
     - 399.6 (``cb_credit``)
     - 415.9 (``cb_credit``)
     - +16.3
     - +16.3 (``cb_credit``)
   * - ``res_*``
     - setup
     - ``clk``
     - slow
     - -222.4 (``res_ready``)
     - -280.3 (``res_ready``)
     - -57.9
     - -57.9 (``res_ready``)
   * - ``res_*``
     - setup
     - ``clk``
     - typical
     - -160.6 (``res_ready``)
     - -202.3 (``res_ready``)
     - -41.6
     - -41.6 (``res_ready``)
   * - ``res_*``
     - setup
     - ``clk``
     - fast
     - -119.4 (``res_ready``)
     - -151.5 (``res_ready``)
     - -32.1
     - -32.1 (``res_ready``)
   * - ``res_*``
     - hold
     - ``clk``
     - slow
     - 437.8 (``res_ready``)
     - 503.8 (``res_ready``)
     - +66.0
     - +66.0 (``res_ready``)
   * - ``res_*``
     - hold
     - ``clk``
     - typical
     - 312.0 (``res_ready``)
     - 356.1 (``res_ready``)
     - +44.1
     - +44.1 (``res_ready``)
   * - ``res_*``
     - hold
     - ``clk``
     - fast
     - 240.1 (``res_ready``)
     - 269.8 (``res_ready``)
     - +29.7
     - +29.7 (``res_ready``)
   * - ``res_*``
     - clock to output, late
     - ``clk``
     - slow
     - 973.2 (``res_data[34]``)
     - 1001.5 (``res_data[44]``)
     - +28.3
     - +90.3 (``res_data[9]``)
   * - ``res_*``
     - clock to output, late
     - ``clk``
     - typical
     - 675.5 (``res_data[34]``)
     - 700.3 (``res_data[44]``)
     - +24.8
     - +65.9 (``res_data[9]``)
   * - ``res_*``
     - clock to output, late
     - ``clk``
     - fast
     - 504.3 (``res_data[34]``)
     - 529.6 (``res_data[44]``)
     - +25.2
     - +52.5 (``res_data[9]``)
   * - ``res_*``
     - clock to output, early
     - ``clk``
     - slow
     - 811.6 (``res_valid``)
     - 864.9 (``res_data[19]``)
     - +53.3
     - +81.0 (``res_data[9]``)
   * - ``res_*``
     - clock to output, early
     - ``clk``
     - typical
     - 571.0 (``res_valid``)
     - 612.7 (``res_valid``)
     - +41.7
     - +62.2 (``res_data[9]``)
   * - ``res_*``
     - clock to output, early
     - ``clk``
     - fast
     - 433.0 (``res_valid``)
     - 464.7 (``res_valid``)
     - +31.7
     - +52.1 (``res_data[9]``)
   * - ``ring_*``
     - setup
     - ``ring_clk``
     - slow
     - -49.9 (``ring_in_valid``)
     - -25.7 (``ring_in_valid``)
     - +24.2
     - -61.9 (``ring_rst_n``)
   * - ``ring_*``
     - setup
     - ``ring_clk``
     - typical
     - -52.5 (``ring_in_valid``)
     - -46.7 (``ring_in_valid``)
     - +5.8
     - -45.5 (``ring_rst_n``)
   * - ``ring_*``
     - setup
     - ``ring_clk``
     - fast
     - -51.2 (``ring_in_valid``)
     - -51.8 (``ring_in_valid``)
     - -0.6
     - -35.2 (``ring_in_data[0]``)
   * - ``ring_*``
     - hold
     - ``ring_clk``
     - slow
     - 445.9 (``ring_in_valid``)
     - 478.5 (``ring_in_data[4]``)
     - +32.6
     - +38.0 (``ring_in_data[4]``)
   * - ``ring_*``
     - hold
     - ``ring_clk``
     - typical
     - 322.9 (``ring_in_valid``)
     - 349.0 (``ring_in_data[4]``)
     - +26.1
     - +30.7 (``ring_in_data[4]``)
   * - ``ring_*``
     - hold
     - ``ring_clk``
     - fast
     - 251.9 (``ring_in_data[5]``)
     - 274.4 (``ring_in_valid``)
     - +22.5
     - +24.3 (``ring_in_data[7]``)
   * - ``ring_*``
     - clock to output, late
     - ``ring_clk``
     - slow
     - 824.7 (``ring_out_data[6]``)
     - 866.8 (``ring_out_data[2]``)
     - +42.1
     - +64.5 (``ring_out_valid``)
   * - ``ring_*``
     - clock to output, late
     - ``ring_clk``
     - typical
     - 574.6 (``ring_out_data[6]``)
     - 608.6 (``ring_out_data[2]``)
     - +33.9
     - +49.3 (``ring_out_valid``)
   * - ``ring_*``
     - clock to output, late
     - ``ring_clk``
     - fast
     - 432.8 (``ring_out_data[6]``)
     - 459.9 (``ring_out_data[2]``)
     - +27.2
     - +37.8 (``ring_out_valid``)
   * - ``ring_*``
     - clock to output, early
     - ``ring_clk``
     - slow
     - 775.8 (``ring_out_valid``)
     - 839.1 (``ring_out_data[3]``)
     - +63.3
     - +65.0 (``ring_out_valid``)
   * - ``ring_*``
     - clock to output, early
     - ``ring_clk``
     - typical
     - 543.5 (``ring_out_valid``)
     - 590.0 (``ring_out_data[3]``)
     - +46.5
     - +48.2 (``ring_out_valid``)
   * - ``ring_*``
     - clock to output, early
     - ``ring_clk``
     - fast
     - 411.0 (``ring_out_valid``)
     - 446.9 (``ring_out_data[6]``)
     - +35.9
     - +36.6 (``ring_out_valid``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``clk``
     - slow
     - -242.2 (``scan_in[0]``)
     - -297.3 (``scan_in[3]``)
     - -55.2
     - -68.2 (``scan_in[14]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``clk``
     - typical
     - -194.6 (``scan_in[0]``)
     - -227.6 (``scan_in[3]``)
     - -32.9
     - -46.4 (``scan_in[14]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``clk``
     - fast
     - -159.8 (``scan_in[2]``)
     - -183.6 (``scan_in[3]``)
     - -23.8
     - -34.0 (``scan_in[14]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``ring_clk``
     - slow
     - -282.4 (``scan_in[7]``)
     - -313.9 (``scan_in[7]``)
     - -31.6
     - -31.6 (``scan_in[7]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``ring_clk``
     - typical
     - -216.3 (``scan_in[7]``)
     - -242.5 (``scan_in[7]``)
     - -26.2
     - -26.2 (``scan_in[7]``)
   * - ``scan_in``, ``scan_out``
     - setup
     - ``ring_clk``
     - fast
     - -174.7 (``scan_in[7]``)
     - -195.8 (``scan_in[7]``)
     - -21.1
     - -21.1 (``scan_in[7]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``clk``
     - slow
     - 441.8 (``scan_in[13]``)
     - 496.2 (``scan_in[14]``)
     - +54.4
     - +81.1 (``scan_in[14]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``clk``
     - typical
     - 317.4 (``scan_in[13]``)
     - 352.6 (``scan_in[14]``)
     - +35.3
     - +48.0 (``scan_in[14]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``clk``
     - fast
     - 248.4 (``scan_in[13]``)
     - 271.8 (``scan_in[14]``)
     - +23.4
     - +33.4 (``scan_in[10]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``ring_clk``
     - slow
     - 455.2 (``scan_in[15]``)
     - 484.7 (``scan_in[15]``)
     - +29.5
     - +35.2 (``scan_in[7]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``ring_clk``
     - typical
     - 325.3 (``scan_in[15]``)
     - 350.1 (``scan_in[15]``)
     - +24.8
     - +29.0 (``scan_in[7]``)
   * - ``scan_in``, ``scan_out``
     - hold
     - ``ring_clk``
     - fast
     - 257.2 (``scan_in[15]``)
     - 276.2 (``scan_in[15]``)
     - +19.0
     - +23.7 (``scan_in[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``clk``
     - slow
     - 1001.8 (``scan_out[6]``)
     - 1021.2 (``scan_out[11]``)
     - +19.5
     - +42.5 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``clk``
     - typical
     - 711.1 (``scan_out[12]``)
     - 738.7 (``scan_out[11]``)
     - +27.7
     - +40.7 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``clk``
     - fast
     - 554.0 (``scan_out[12]``)
     - 573.7 (``scan_out[11]``)
     - +19.7
     - +39.7 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``ring_clk``
     - slow
     - 1341.6 (``scan_out[15]``)
     - 1392.9 (``scan_out[15]``)
     - +51.3
     - +63.9 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``ring_clk``
     - typical
     - 925.5 (``scan_out[15]``)
     - 963.4 (``scan_out[15]``)
     - +37.9
     - +45.1 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, late
     - ``ring_clk``
     - fast
     - 688.1 (``scan_out[15]``)
     - 716.9 (``scan_out[15]``)
     - +28.8
     - +34.6 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``clk``
     - slow
     - 879.8 (``scan_out[2]``)
     - 880.7 (``scan_out[2]``)
     - +1.0
     - +31.8 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``clk``
     - typical
     - 627.3 (``scan_out[2]``)
     - 625.6 (``scan_out[2]``)
     - -1.7
     - +31.6 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``clk``
     - fast
     - 480.9 (``scan_out[2]``)
     - 470.2 (``scan_out[0]``)
     - -10.6
     - +33.3 (``scan_out[11]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``ring_clk``
     - slow
     - 1038.9 (``scan_out[7]``)
     - 1093.5 (``scan_out[7]``)
     - +54.7
     - +54.7 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``ring_clk``
     - typical
     - 713.7 (``scan_out[7]``)
     - 756.2 (``scan_out[7]``)
     - +42.4
     - +42.4 (``scan_out[7]``)
   * - ``scan_in``, ``scan_out``
     - clock to output, early
     - ``ring_clk``
     - fast
     - 528.2 (``scan_out[7]``)
     - 562.5 (``scan_out[7]``)
     - +34.3
     - +34.3 (``scan_out[7]``)
   * - ``rst_n``
     - setup
     - ``clk``
     - slow
     - -248.1 (``rst_n``)
     - -332.6 (``rst_n``)
     - -84.5
     - -84.5 (``rst_n``)
   * - ``rst_n``
     - setup
     - ``clk``
     - typical
     - -201.5 (``rst_n``)
     - -254.9 (``rst_n``)
     - -53.4
     - -53.4 (``rst_n``)
   * - ``rst_n``
     - setup
     - ``clk``
     - fast
     - -166.0 (``rst_n``)
     - -202.3 (``rst_n``)
     - -36.3
     - -36.3 (``rst_n``)

A negative setup figure is the time by which data may arrive after the clock edge at the engine's ``clk`` pin. At the worst arc the operand and codebook inputs need 28 to 57 ps less setup than in ECO 1, ``res_ready`` 32 to 58 ps less and ``rst_n`` 36 to 85 ps less, while the ring inputs need up to 24 ps more at SS. The latest clock-to-output delays of the ``op_*``, ``cb_*``, ``res_*`` and ``ring_*`` groups are 8 to 42 ps longer, and the earliest 16 to 63 ps longer. Hold needs 19 to 66 ps more at every group. In the same views the grade's ``clk`` insertion delay at SS is 33 to 36 ps longer than ECO 1's. The SoC's side of each port keeps the budget above in picoseconds, and the grade's sign-off judged the engine against exactly those budgets at 1.000 ns.

Power, IR drop and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's ``power`` check gives the power on the testbench's sustained workload, with the engine's figure including its eight tiles through the tile's own run. The macros count at the limits' figures, 2.0 and 0.6 mW for ECO 1 and 2.23 and 0.67 mW for the grade.

.. list-table:: Power on the workload (mW, ECO 1 and the grade in run 044)
   :header-rows: 1

   * - Level
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macro
     - Leakage
   * - ECO 1 tile
     - 71.36
     - 2.69
     - 6.18
     - 3.43
     - 59.06
     - 1.17
   * - grade tile
     - 79.16
     - 2.97
     - 6.84
     - 3.75
     - 65.61
     - 1.17
   * - ECO 1 engine, with its tiles
     - 579.15
     - 1.79
     - 3.61
     - 2.87
     - 570.89
     - 0.006
   * - grade engine, with its tiles
     - 642.36
     - 1.88
     - 4.06
     - 3.13
     - 633.29
     - 0.018

In the engine's rows the tiles are macros, so their whole power stands under Macro. In run 044 static IR drop is 0.389% in the grade tile and 2.274% in the grade engine, 2.663% summed against 3% (ECO 1: 0.350%, 2.050% and 2.400%). The engine's grid is ECO 1's, since its M8 and M9 straps are supply pins of the abstract. In the layouts of run 044 the tile uses RVT and LVT cells (10.2% LVT) and no SLVT, and the engine 3.7% SLVT and 4.8% LVT (``make LANES=4 GRADE=1ghz check-slvt``). The rules for the thresholds are in the specification, section Speed grade of 1.0 GHz.

What the figures rest on
~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have typical-only timing views, which carry 10% of derate both ways at every corner, so every slack and arc through them, and the views' minimum periods, are estimates.
- The SRAMs' power is the limits' figure for each macro, not a measurement, so power and IR drop are estimates.
- Power comes from the workload's activity in a simulation without cell delays, which leaves out glitch power.
- The engine's abstract carries no antenna values, as for ECO 1.
