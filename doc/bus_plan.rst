Bus plan
========

The spine of ``mve_engine`` carries eight buses between the spine units at its south end and the four rows of tiles, and the register ring runs from the ring master through all eight tiles and back. Every bus passes exactly two station registers of ``mve_station`` on its way to or from a row: the ``trunk_*`` stage on the trunk and the ``row_*`` stage beside the row. Northbound buses leave a register at the south end and end in the tile's input registers at its pin edge. Southbound buses leave the tile's output registers and end in a register of the collector or the issue logic. The ring has one register in each node and no station.

This note gives each bus with its registers, the layers it uses, the check for feedthroughs, and its slack per segment and row from flat timing of the engine. The targets of ``flow/flat_timing.mk`` make every figure here:

.. code-block:: sh

   make flat-timing     # flat timing of the engine, both modes, SS and FF
   make bus-layers      # wire per layer of each bus segment, from the engine's DEF
   make bus-plan        # both, and the tables of this note
   make bus-plan-check  # the tables of this note against the last flat run

``FLAT_STAGE=placed`` runs the same steps on the placed databases, without parasitics and with ideal clocks, which gives estimates only.

The sign-off target runs ``bus-plan-check`` after flat timing. It rebuilds the slack, layer and station tables from the last flat run and fails if a figure differs from this note at the precision printed here, if a row is missing or extra, or if the note names another run. The note names its run by the input digest given under Flat timing, which is taken over the checksums of the six files that the run read. The run's date and commit are not compared, because the sign-off target repeats flat timing on the same databases after the note is committed. The station bands and the list of buses are not compared.

Buses
-----

Widths are per row, at the station. A row serves the west tile ``u_tile_wR`` and the east tile ``u_tile_eR``.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits per row
     - Start
     - Stations
     - End
   * - operand
     - 62 north
     - port register ``u_operand_buffer.port_*`` (E0), buffer head ``head_*`` (E1)
     - ``trunk_op_*`` (E2), ``row_op_*`` (E3)
     - tile input registers ``beat_*`` (E4)
   * - codebook
     - 73 north
     - ``u_codebook_fanout.port_*``, fan-out head ``head_*``
     - ``trunk_cb_*``, ``row_cb_*``
     - tile ``codebook_valid``, ``codebook_address``, ``codebook_data``
   * - pull
     - 2 north
     - ``u_result_collector.res_pull``
     - ``trunk_res_pull``, ``row_res_pull``
     - tile ``pull_valid``
   * - result
     - 65 south
     - tile ``res_valid``, ``res_data``
     - ``row_res_valid``, ``row_res_data`` (OR of both tiles), ``trunk_res_*``
     - ``u_result_collector.capture_*``
   * - res_push
     - 2 south
     - tile ``res_push``
     - ``row_res_push``, ``trunk_res_push``
     - ``u_result_collector.push_seen``
   * - drain_done
     - 2 south
     - tile ``drain_done``
     - ``row_drain_done``, ``trunk_drain_done``
     - ``u_operand_buffer.drain_done_seen``
   * - core reset
     - 1 north
     - ``u_core_reset_sync`` second stage
     - ``trunk_core_reset_n``, ``row_core_reset_n``
     - tile ``core_reset_n``
   * - ring reset
     - 1 north, on ``ring_clk``
     - ``u_ring_reset_sync`` second stage
     - ``trunk_ring_reset_n``, ``row_ring_reset_n``
     - tile ring node registers
   * - ring
     - 9, on ``ring_clk``
     - ``u_ring_master.entry_valid``, ``entry_data``
     - none
     - ``u_ring_master.ring_out_valid``, ``ring_out_data``

The operand bus of a row holds the valid, 24 index bits (12 for each tile), the 32-bit activation, the channel (2 bits), mode, bank and last. The buffer head drives 134 bits into the four trunk stages, since each row takes its own 24 index bits and shares the other 38. The codebook bus holds a valid for each tile of the row, the 7-bit address and 64 data bits, and the fan-out head drives 79 bits (8 valids). Each station therefore holds 139 northbound and 69 southbound registers in each stage, 208 per stage, and the DEF shows exactly 208 in every stage of every station.

The ring runs ``u_ring_master``, ``u_tile_w0``, ``u_tile_e0``, ``u_tile_e1``, ``u_tile_w1``, ``u_tile_w2``, ``u_tile_e2``, ``u_tile_e3``, ``u_tile_w3`` and back to the master. A hop goes from the ring node register of one tile (``u_ring_node.node_valid``, ``node_data``) to that of the next, through two tile pins and the engine's wire between them.

Stations
--------

Each stage of a station has a band of the spine, set in ``flow/floorplan.toml``. Both stages of rows 0 and 1 sit beside their row, and the trunk stage of rows 2 and 3 about halfway between the buffer head (near y = 78 um) and the row, so that no hop along the trunk is much longer than 150 um. After global placement the layout hook ``flow/mve_engine/place.tcl`` moves each stage's 208 registers into its band, in their placed order from south to north and at their placed x, and detailed placement legalizes them there. A fence would have kept the spine logic out of the bands, and the southern spine has no room to spare. The floorplan check fails when a station register lies more than 2 um outside its band.

============  =====  ===============
Station       Stage  Band (y, um)
============  =====  ===============
u_station_r0  trunk  30 to 55
u_station_r0  row    55 to 80
u_station_r1  trunk  105 to 140
u_station_r1  row    140 to 175
u_station_r2  trunk  140 to 170
u_station_r2  row    200 to 265
u_station_r3  trunk  190 to 215
u_station_r3  row    295 to 360
============  =====  ===============

The table below gives the heights of each stage from the routed DEF, against the tile rows, which span 0 to 86.4 um (row 0), 95.04 to 181.44 um (row 1), 190.08 to 276.48 um (row 2) and 285.12 to 371.52 um (row 3). The spine runs from x = 138.24 to 172.8 um.

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  208        153.8     32.4    42.9      52.4
u_station_r0  row    208        154.1     57.5    67.5      77.8
u_station_r1  trunk  208        152.7     107.5   122.7     136.7
u_station_r1  row    208        153.5     143.3   157.3     171.7
u_station_r2  trunk  208        153.1     142.8   155.0     166.9
u_station_r2  row    208        154.1     206.0   232.5     258.7
u_station_r3  trunk  208        153.2     192.2   202.4     212.2
u_station_r3  row    208        153.7     301.3   327.1     353.4
============  =====  =========  ========  ======  ========  ======

Every register lies in its band or, where legalization moved it, at most 1.0 um outside (the row stage of row 0). The longest hops along the spine all end in the trunk stage of row 3. They are the ring reset from its synchronizer (193.6 um), the operand bus from the buffer head (183.1 um) and the core reset from its synchronizer (182.5 um). The ring hop from ``u_tile_w3`` back to the master (298.7 um) crosses four rows, as the integration notes expect, and has over 4 ns of setup slack.

Layers
------

The engine routes signals on M2 to M7. Over the tiles it may use only every third M6 track, and M7 only in the spine and the channels. The table gives the routed wire of every net between the two registers of each segment, over all rows, by layer. A segment's nets are found in the DEF by tracing forward from the source registers' outputs through buffers and logic to the sink registers' data pins or the tile pins, and a net counts if it leads to a sink. A source register's net also carries its scan connection, which is counted with it. "Over tiles" is the part of that wire inside a tile's outline, and "Longest" the longest Manhattan distance from a source pin to a sink pin that it reaches. HPWL is the half-perimeter of the same nets, which is all that a placed DEF gives.

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      633   3014.2   323.7   948.4    187.8   1169.4   25.9    359.0   0.0         62.0     3005.4
operand     E1 head to E2 trunk     596   12406.3  266.2   3473.6   234.6   4980.2   54.7    3397.1  0.0         183.1    12316.4
operand     E2 trunk to E3 row      1253  26607.1  422.9   10331.4  333.5   10227.1  88.5    5203.6  0.0         149.2    26530.6
operand     E3 row to E4 tile       1106  24957.0  993.5   7921.2   3595.3  7281.2   1816.9  3348.9  7.8         75.7     24745.9
codebook    port to head            388   2564.4   206.9   601.3    124.1   825.6    41.7    764.8   0.0         137.4    2556.8
codebook    head to trunk           518   13037.2  209.1   3509.3   222.6   5078.0   97.1    3921.0  0.0         154.5    12863.1
codebook    trunk to row            1213  20670.5  372.5   7946.9   341.3   8366.7   64.8    3578.4  0.0         151.3    20607.7
codebook    row to tile             870   14825.0  1384.7  2131.2   5469.0  1498.0   3573.7  768.4   11.2        60.3     14796.9
pull        collector to trunk      27    380.5    19.3    110.7    10.7    150.2    0.9     88.8    0.0         86.1     381.1
pull        trunk to row            34    629.8    12.4    236.4    28.5    288.9    0.9     62.7    0.0         110.2    627.7
pull        row to tile             36    734.3    24.7    298.4    74.4    292.9    3.9     40.1    0.2         44.9     735.6
result      tile to row             1785  15353.4  967.5   2442.4   7525.0  2409.2   1116.9  892.5   10.1        66.2     15437.2
result      row to trunk            1070  17880.0  402.0   7266.9   257.5   7327.3   33.5    2592.8  0.0         148.3    17876.3
result      trunk to capture        845   13276.8  371.4   3965.8   285.8   5712.2   90.8    2850.9  0.0         95.5     13170.1
res_push    tile to row             54    585.6    23.3    138.9    75.0    305.2    2.1     41.2    0.2         69.0     583.5
res_push    row to trunk            38    774.8    16.1    280.0    18.5    230.9    2.4     226.9   0.0         109.8    774.6
res_push    trunk to collector      31    339.2    9.6     59.2     17.0    168.9    4.1     80.4    0.0         88.3     338.6
drain_done  tile to row             54    429.0    22.9    134.4    68.5    157.2    1.0     45.0    0.2         66.1     432.0
drain_done  row to trunk            36    663.9    21.8    293.4    16.9    209.6    1.1     121.1   0.0         108.6    662.2
drain_done  trunk to issue          28    261.8    12.3    106.1    17.7    74.6     6.1     45.1    0.0         60.1     262.8
core_reset  synchronizer to trunk   16    287.5    33.1    95.5     33.6    44.2     13.6    67.5    0.0         182.5    252.0
core_reset  trunk to row            17    286.9    5.8     91.3     1.6     157.7    0.6     29.9    0.0         140.2    286.7
core_reset  row to tile             12    201.8    17.2    23.9     120.8   31.6     8.1     0.1     0.2         39.5     201.9
ring_reset  synchronizer to trunk   9     229.8    6.2     42.7     1.7     116.0    1.0     62.2    0.0         193.6    228.3
ring_reset  trunk to row            17    309.0    3.8     115.9    3.4     107.1    1.1     77.6    0.0         133.7    306.7
ring_reset  row to tile             14    287.4    9.9     33.5     61.2    49.2     71.7    62.0    0.2         41.6     287.4
ring        master to u_tile_w0     18    77.5     17.0    11.6     44.7    2.0      2.2     0.0     0.2         7.4      76.9
ring        u_tile_w0 to u_tile_e0  16    353.3    35.0    35.3     203.3   7.9      71.6    0.2     0.4         38.8     349.1
ring        u_tile_e0 to u_tile_e1  34    952.4    12.2    289.7    31.6    369.4    19.6    229.9   0.2         99.1     939.1
ring        u_tile_e1 to u_tile_w1  15    355.7    7.8     13.8     101.4   28.5     203.5   0.6     0.4         38.8     354.1
ring        u_tile_w1 to u_tile_w2  37    953.4    17.7    323.7    37.2    367.2    10.2    197.4   0.5         99.1     940.1
ring        u_tile_w2 to u_tile_e2  15    346.7    26.9    27.8     185.2   8.8      98.0    0.0     0.4         38.8     348.6
ring        u_tile_e2 to u_tile_e3  34    942.2    8.3     488.2    42.5    330.5    2.8     69.9    0.2         99.1     939.2
ring        u_tile_e3 to u_tile_w3  12    348.8    33.7    11.9     164.2   24.3     114.1   0.4     0.4         38.8     349.7
ring        u_tile_w3 to master     86    2723.0   24.5    1095.3   50.6    1164.8   14.0    373.8   0.2         298.7    2683.4
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

The long hops along the spine run mostly on M3 and M5, the vertical layers. M7 carries 27% of the head-to-trunk wire of the operand bus and 30% of that of the codebook bus, where it takes more than M3. The hops to and from the tiles run along the spine on the same layers and turn to the tile pins on M4 and M6, the horizontal layers. The tile pins are on M4. M2 carries little.

Feedthroughs
------------

There are none, which three checks show:

- Every tile pin is a port of ``mve_tile``. The tile has 148 input and 84 output pins (232 in all), and its LEF puts each of them on the pin edge. The flat run finds no timing path, constrained or not, that passes an input pin and then an output pin of the same tile, for any of the eight tiles. The run fails if it finds one, and it did on a copy of the routed tile in which ``ring_in_valid`` drives the buffer of ``ring_out_valid``.
- Every hop of the ring enters a tile's ring node register and leaves from it, so the ring passes the tiles through registers, not through wire.
- Of the engine's routed signal wire, only 36.2 um lies inside the tile outlines, all on M4, and no net has more than 0.039 um there. That is where the wires meet the tile pins, which lie 0.2 um deep at the pin edge. No top-level wire crosses a tile on any layer.

Flat timing
-----------

The engine is timed flat in one session for each mode and corner: the slow corner (SS, setup and hold) and the fast corner (FF, hold), in ``func`` and ``shift``. A session reads the libraries of the corner with the SRAMs' typical views, the engine's final netlist and the tile's final netlist, which all eight tile instances link to. It then reads the engine's SPEF, and the tile's SPEF once for each instance with ``read_spef -path``, before the engine's SDC of the mode with the clocks propagated. Both SPEFs come from the layout flow's extraction, which has one RC set, so the fast corner uses the same parasitics. The run stops if a file is missing, if a cell has no library, if more than 0.1% of a scope's loaded drivers have no parasitics, if a segment has no path, or if a tile passes a signal from an input to an output. It also fails when any path group has an endpoint that misses, in setup at SS or in hold at SS and FF, in either mode, and its report lists every such endpoint. A missing tile SPEF, a library list without the LVT libraries, a tile SPEF cut to 2,000 nets (placement estimates written for the test), an SDC without clocks and the feedthrough above each stopped it. So did the tile SPEF with every wire resistance made 40 times larger (``make flat-timing-fault``), on which the ``func`` session at SS ended with 42667 endpoints missing, the worst at -2.526 ns of setup.

The tables of this note come from the run of 2026-12-24 at 01:13 UTC, which has the input digest ``e31fa51510ca``. It used the scripts of commit ``40a539d`` on the hold-repaired (ECO) databases of both routed levels, which were built with the flow of the same commit. Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.039 (0)  0.042 (0)  0.011 (0)
func   ring_clk    2.195 (0)  0.056 (0)  0.019 (0)
func   path delay  0.733 (0)
shift  scan_clk    4.542 (0)  0.042 (0)  0.011 (0)
=====  ==========  =========  =========  =========

The port budgets count from the mean clock arrival of the registers. In the flat run that mean takes in the tiles' registers too, whereas sign-off times the engine with the tile as a macro and takes the engine's own. Only paths from and to the ports are affected, and no bus segment.

The table below gives each segment's worst setup and hold slack in ``func`` mode. A row-to-tile segment covers both tiles of the row, and a tile-to-row segment both tiles' outputs.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.680     0.100    0.040
operand     E1 head to E2 trunk     0    0.763     0.058    0.021
operand     E1 head to E2 trunk     1    0.571     0.068    0.028
operand     E1 head to E2 trunk     2    0.407     0.100    0.038
operand     E1 head to E2 trunk     3    0.427     0.113    0.048
operand     E2 trunk to E3 row      0    0.775     0.074    0.027
operand     E2 trunk to E3 row      1    0.646     0.103    0.043
operand     E2 trunk to E3 row      2    0.623     0.161    0.070
operand     E2 trunk to E3 row      3    0.395     0.167    0.079
operand     E3 row to E4 tile       0    0.584     0.206    0.084
operand     E3 row to E4 tile       1    0.453     0.210    0.097
operand     E3 row to E4 tile       2    0.239     0.221    0.097
operand     E3 row to E4 tile       3    0.216     0.202    0.084
codebook    port to head            -    0.435     0.130    0.057
codebook    head to trunk           0    0.601     0.054    0.022
codebook    head to trunk           1    0.671     0.104    0.042
codebook    head to trunk           2    0.599     0.091    0.039
codebook    head to trunk           3    0.475     0.136    0.059
codebook    trunk to row            0    0.685     0.095    0.037
codebook    trunk to row            1    0.782     0.109    0.048
codebook    trunk to row            2    0.706     0.127    0.057
codebook    trunk to row            3    0.632     0.133    0.063
codebook    row to tile             0    0.482     0.222    0.094
codebook    row to tile             1    0.572     0.244    0.107
codebook    row to tile             2    0.426     0.199    0.088
codebook    row to tile             3    0.234     0.199    0.081
pull        collector to trunk      0    0.757     0.108    0.047
pull        collector to trunk      1    0.827     0.084    0.036
pull        collector to trunk      2    0.761     0.137    0.059
pull        collector to trunk      3    0.855     0.081    0.033
pull        trunk to row            0    0.725     0.116    0.050
pull        trunk to row            1    0.786     0.119    0.045
pull        trunk to row            2    0.792     0.137    0.061
pull        trunk to row            3    0.732     0.181    0.084
pull        row to tile             0    0.560     0.204    0.086
pull        row to tile             1    0.646     0.246    0.108
pull        row to tile             2    0.630     0.231    0.102
pull        row to tile             3    0.399     0.435    0.191
result      tile to row             0    0.664     0.158    0.068
result      tile to row             1    0.633     0.188    0.077
result      tile to row             2    0.612     0.221    0.093
result      tile to row             3    0.659     0.166    0.069
result      row to trunk            0    0.684     0.072    0.031
result      row to trunk            1    0.793     0.077    0.033
result      row to trunk            2    0.777     0.131    0.060
result      row to trunk            3    0.558     0.149    0.065
result      trunk to capture        0    0.627     0.158    0.070
result      trunk to capture        1    0.792     0.110    0.042
result      trunk to capture        2    0.707     0.117    0.049
result      trunk to capture        3    0.668     0.147    0.066
res_push    tile to row             0    0.696     0.195    0.084
res_push    tile to row             1    0.653     0.226    0.091
res_push    tile to row             2    0.631     0.236    0.098
res_push    tile to row             3    0.679     0.183    0.085
res_push    row to trunk            0    0.729     0.184    0.085
res_push    row to trunk            1    0.815     0.080    0.039
res_push    row to trunk            2    0.802     0.149    0.070
res_push    row to trunk            3    0.637     0.247    0.112
res_push    trunk to collector      0    0.727     0.175    0.073
res_push    trunk to collector      1    0.774     0.108    0.041
res_push    trunk to collector      2    0.912     0.088    0.035
res_push    trunk to collector      3    0.841     0.129    0.056
drain_done  tile to row             0    0.688     0.205    0.088
drain_done  tile to row             1    0.651     0.227    0.091
drain_done  tile to row             2    0.630     0.235    0.097
drain_done  tile to row             3    0.689     0.183    0.085
drain_done  row to trunk            0    0.824     0.117    0.051
drain_done  row to trunk            1    0.816     0.086    0.036
drain_done  row to trunk            2    0.789     0.141    0.067
drain_done  row to trunk            3    0.583     0.270    0.121
drain_done  trunk to issue          0    0.811     0.115    0.047
drain_done  trunk to issue          1    0.776     0.122    0.047
drain_done  trunk to issue          2    0.898     0.090    0.036
drain_done  trunk to issue          3    0.832     0.138    0.060
core_reset  synchronizer to trunk   0    0.713     0.218    0.106
core_reset  synchronizer to trunk   1    0.515     0.326    0.160
core_reset  synchronizer to trunk   2    0.222     0.569    0.286
core_reset  synchronizer to trunk   3    0.173     0.615    0.308
core_reset  trunk to row            0    0.846     0.097    0.039
core_reset  trunk to row            1    0.839     0.119    0.054
core_reset  trunk to row            2    0.766     0.191    0.082
core_reset  trunk to row            3    0.709     0.213    0.100
core_reset  row to tile             0    0.613     0.279    0.120
core_reset  row to tile             1    0.645     0.253    0.113
core_reset  row to tile             2    0.680     0.211    0.094
core_reset  row to tile             3    0.638     0.248    0.104
ring_reset  synchronizer to trunk   0    4.717     0.131    0.058
ring_reset  synchronizer to trunk   1    4.557     0.270    0.129
ring_reset  synchronizer to trunk   2    4.447     0.346    0.170
ring_reset  synchronizer to trunk   3    4.401     0.388    0.188
ring_reset  trunk to row            0    4.754     0.135    0.061
ring_reset  trunk to row            1    4.712     0.132    0.060
ring_reset  trunk to row            2    4.717     0.160    0.078
ring_reset  trunk to row            3    4.590     0.264    0.125
ring_reset  row to tile             0    3.913     0.371    0.173
ring_reset  row to tile             1    3.926     0.359    0.168
ring_reset  row to tile             2    3.910     0.320    0.144
ring_reset  row to tile             3    3.844     0.420    0.189
ring        master to u_tile_w0     -    4.008     0.316    0.149
ring        u_tile_w0 to u_tile_e0  -    3.844     0.438    0.209
ring        u_tile_e0 to u_tile_e1  -    3.727     0.522    0.256
ring        u_tile_e1 to u_tile_w1  -    3.872     0.442    0.210
ring        u_tile_w1 to u_tile_w2  -    3.722     0.542    0.245
ring        u_tile_w2 to u_tile_e2  -    3.844     0.440    0.206
ring        u_tile_e2 to u_tile_e3  -    3.744     0.511    0.242
ring        u_tile_e3 to u_tile_w3  -    3.875     0.438    0.204
ring        u_tile_w3 to master     -    4.178     0.501    0.240
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the core reset's hops from its synchronizer to the trunk stage of rows 3 and 2 (0.173 and 0.222 ns), and then on the row-to-tile operand hops of the same rows (0.216 and 0.239 ns), where the station's row stage drives both tiles of the row. The least hold slack at FF is 0.021 and 0.022 ns, on the head-to-trunk operand and codebook hops of row 0, which are short hops between two spine registers. The station-to-tile segments keep at least 0.081 ns at FF, the tile-to-station segments 0.068 ns and the ring hops 0.149 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.105     0.058    0.021
codebook    9.123     0.054    0.022
pull        9.288     0.081    0.033
result      9.447     0.072    0.031
res_push    9.520     0.080    0.035
drain_done  9.472     0.086    0.036
core_reset  9.062     0.097    0.039
ring_reset  8.844     0.131    0.058
ring        8.722     0.316    0.149
==========  ========  =======  =======

Outside the bus segments, ``shift`` meets hold at both corners too (+0.042 ns at SS and +0.011 ns at FF, both on a scan input inside a tile, from ``g_mac[1].u_mac.g_accumulate[0].u_adder.l2_large[31]`` to ``l3_exponent[7]``, in ``u_tile_e2`` at SS and ``u_tile_w0`` at FF). In this mode one scan clock drives both clock ports, and the crossings between ``clk`` and ``ring_clk`` have no hold exception. The tile's own timing has both clocks reach its pins together, but the engine's two trees do not. In this layout ``ring_clk`` reaches the tile pins 1.0 to 5.5 ps after ``clk`` at SS and 0.7 to 7.8 ps after it at FF. The tile's hold ECO allows ``ring_clk`` from 60 ps before to 90 ps after ``clk`` at its pins (``flow/mve_tile/shift_skew.sdc``), and the integration notes give that window as a budget of the engine.

Open
----

Nothing in the bus plan is open. The figures rest on the layout flow's extraction and the SRAMs' typical views, so they are estimates where a path meets a macro, and no bus segment does.
