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
u_station_r0  trunk  208        154.7     32.1    42.7      52.7
u_station_r0  row    208        155.0     57.2    67.2      77.8
u_station_r1  trunk  208        152.7     108.0   122.6     136.9
u_station_r1  row    208        152.8     143.3   157.1     171.5
u_station_r2  trunk  208        153.3     142.8   155.1     166.9
u_station_r2  row    208        153.8     206.0   232.5     258.7
u_station_r3  trunk  208        153.2     192.2   202.5     212.5
u_station_r3  row    208        153.7     301.0   327.4     353.5
============  =====  =========  ========  ======  ========  ======

Every register lies in its band. The longest hops along the spine are now the head-to-trunk operand hop of row 3 (181 um), the core reset from its synchronizer to the trunk of row 3 (149 um) and the ring reset on the same way (204 um), against up to 279 um when the placer chose the heights. The ring hop from ``u_tile_w3`` back to the master (300 um) crosses four rows, as the integration notes expect, and has over 4 ns of setup slack.

Layers
------

The engine routes signals on M2 to M7. Over the tiles it may use only every third M6 track, and M7 only in the spine and the channels. The table gives the routed wire of every net between the two registers of each segment, over all rows, by layer. A segment's nets are found in the DEF by tracing forward from the source registers' outputs through buffers and logic to the sink registers' data pins or the tile pins, and a net counts if it leads to a sink. A source register's net also carries its scan connection, which is counted with it. "Over tiles" is the part of that wire inside a tile's outline, and "Longest" the longest Manhattan distance from a source pin to a sink pin that it reaches. HPWL is the half-perimeter of the same nets, which is all that a placed DEF gives.

==========  ======================  ====  =======  ======  =======  ======  ======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5      M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  ======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      614   2571.7   286.4   756.5    150.6   962.6   19.7    395.9   0.0         66.6     2582.0
operand     E1 head to E2 trunk     591   12043.0  251.1   3208.8   255.2   4698.6  98.5    3530.8  0.0         181.3    11888.3
operand     E2 trunk to E3 row      1242  26422.1  417.4   10713.3  341.8   9904.2  94.3    4951.1  0.0         147.7    26325.1
operand     E3 row to E4 tile       1039  24838.9  1229.9  7581.3   3556.4  7115.0  1738.8  3617.5  7.8         76.1     24615.6
codebook    port to head            347   1954.1   187.6   576.0    130.3   562.8   22.9    474.4   0.0         74.6     1935.1
codebook    head to trunk           514   12780.2  233.3   3916.8   236.0   4443.5  84.0    3866.6  0.0         157.0    12611.8
codebook    trunk to row            1209  20389.8  413.7   7499.0   297.3   8505.5  59.4    3614.9  0.0         151.2    20356.3
codebook    row to tile             845   14807.7  1542.9  2469.6   5664.5  1788.7  3252.9  89.3    11.2        62.3     14774.9
pull        collector to trunk      24    334.2    17.8    66.5     15.7    153.2   1.6     79.4    0.0         88.2     335.5
pull        trunk to row            35    729.6    16.7    293.5    18.8    305.3   2.6     92.7    0.0         109.6    726.2
pull        row to tile             36    697.9    55.7    302.4    43.0    260.8   3.1     32.8    0.2         46.3     699.5
result      tile to row             1416  14855.9  680.6   2221.2   7493.4  2380.2  1164.7  915.7   10.1        71.6     14916.8
result      row to trunk            1078  17718.6  415.9   7467.8   279.7   7515.1  29.0    2011.1  0.0         150.3    17705.2
result      trunk to capture        843   13335.5  409.4   4116.4   325.4   5334.3  119.0   3031.0  0.0         103.3    13198.0
res_push    tile to row             32    380.5    12.5    134.5    49.5    115.4   16.2    52.4    0.2         67.7     382.4
res_push    row to trunk            38    709.6    21.9    269.0    9.7     185.4   7.6     216.0   0.0         108.1    708.8
res_push    trunk to collector      26    332.5    19.0    82.4     11.5    124.4   2.5     92.6    0.0         85.8     333.0
drain_done  tile to row             40    486.2    25.0    157.4    63.4    198.7   5.1     36.5    0.2         50.5     488.4
drain_done  row to trunk            33    612.1    13.6    276.6    12.3    216.4   2.1     91.1    0.0         107.0    611.6
drain_done  trunk to issue          22    175.2    11.4    77.6     8.2     42.4    12.2    23.4    0.0         49.0     177.2
core_reset  synchronizer to trunk   14    352.8    27.1    96.5     32.5    77.0    3.2     116.4   0.0         148.5    326.0
core_reset  trunk to row            18    282.3    4.2     86.3     6.5     117.5   0.4     67.4    0.0         134.5    282.7
core_reset  row to tile             12    196.8    50.0    22.9     57.8    27.8    38.1    0.3     0.2         39.2     195.3
ring_reset  synchronizer to trunk   7     211.4    2.5     20.9     6.0     106.5   1.8     73.7    0.0         204.3    209.4
ring_reset  trunk to row            18    323.2    4.2     184.1    2.6     58.3    0.2     73.8    0.0         146.0    322.1
ring_reset  row to tile             15    312.3    24.2    110.1    37.8    58.9    81.2    0.1     0.2         54.3     310.9
ring        master to u_tile_w0     18    84.3     15.1    16.8     48.1    4.4     0.0     0.0     0.2         8.9      84.7
ring        u_tile_w0 to u_tile_e0  17    352.3    31.6    34.6     212.2   7.9     65.8    0.1     0.4         38.8     348.3
ring        u_tile_e0 to u_tile_e1  32    954.2    17.8    403.0    39.6    439.6   8.0     46.1    0.2         99.1     939.0
ring        u_tile_e1 to u_tile_w1  15    356.6    8.3     13.5     63.7    26.2    241.0   3.9     0.4         38.8     350.6
ring        u_tile_w1 to u_tile_w2  34    956.6    21.3    374.4    38.0    375.9   8.5     138.5   0.5         99.1     939.6
ring        u_tile_w2 to u_tile_e2  13    348.5    26.4    13.8     147.8   20.4    136.7   3.5     0.4         38.8     349.4
ring        u_tile_e2 to u_tile_e3  32    947.8    9.6     347.4    41.6    459.2   7.9     82.1    0.2         99.1     938.4
ring        u_tile_e3 to u_tile_w3  14    348.7    70.6    19.9     228.6   16.4    13.3    0.0     0.4         38.8     350.4
ring        u_tile_w3 to master     92    2713.3   18.2    985.1    47.0    1063.1  13.9    585.9   0.2         299.6    2677.8
==========  ======================  ====  =======  ======  =======  ======  ======  ======  ======  ==========  =======  =======

The long hops along the spine run mostly on M5 and M3, the vertical layers, and M7 carries about a quarter of the head-to-trunk wire of the operand and codebook buses. The hops to and from the tiles run along the spine on the same layers and turn to the tile pins on M4 and M6, the horizontal layers. The tile pins are on M4. M2 carries little.

Feedthroughs
------------

There are none, which three checks show:

- Every tile pin is a port of ``mve_tile``. The tile has 148 input and 84 output pins (232 in all), and its LEF puts each of them on the pin edge. The flat run finds no timing path, constrained or not, that passes an input pin and then an output pin of the same tile, for any of the eight tiles. The run fails if it finds one, and it did on a copy of the routed tile in which ``ring_in_valid`` drives the buffer of ``ring_out_valid``.
- Every hop of the ring enters a tile's ring node register and leaves from it, so the ring passes the tiles through registers, not through wire.
- Of the engine's routed signal wire, only 36.2 um lies inside the tile outlines, all on M4, and no net has more than 0.039 um there. That is where the wires meet the tile pins, which lie 0.2 um deep at the pin edge. No top-level wire crosses a tile on any layer.

Flat timing
-----------

The engine is timed flat in one session for each mode and corner: the slow corner (SS, setup and hold) and the fast corner (FF, hold), in ``func`` and ``shift``. A session reads the libraries of the corner with the SRAMs' typical views, the engine's final netlist and the tile's final netlist, which all eight tile instances link to. It then reads the engine's SPEF, and the tile's SPEF once for each instance with ``read_spef -path``, before the engine's SDC of the mode with the clocks propagated. Both SPEFs come from the layout flow's extraction, which has one RC set, so the fast corner uses the same parasitics. The run stops if a file is missing, if a cell has no library, if more than 0.1% of a scope's loaded drivers have no parasitics, if a segment has no path, or if a tile passes a signal from an input to an output. A missing tile SPEF, a library list without the LVT libraries, a tile SPEF cut to 2,000 of its 31,987 nets (placement estimates written for the test), an SDC without clocks and the feedthrough above each stopped it.

The tables of this note come from the run of 2026-12-21 at 17:52 UTC, with the scripts of commit ``25be070``, on the hold-repaired (ECO) databases of both routed levels built with the settings of commit ``3a28ff1`` (run 015), which has the input digest ``f0af72436bb7``. Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.038 (0)  0.025 (0)  0.011 (0)
func   ring_clk    2.240 (0)  0.055 (0)  0.018 (0)
func   path delay  0.727 (0)
shift  scan_clk    4.324 (0)  0.026 (0)  0.008 (0)
=====  ==========  =========  =========  =========

The port budgets count from the mean clock arrival of the registers. In the flat run that mean takes in the tiles' registers too, whereas sign-off times the engine with the tile as a macro and takes the engine's own. Only paths from and to the ports are affected, and no bus segment.

The table below gives each segment's worst setup and hold slack in ``func`` mode. A row-to-tile segment covers both tiles of the row, and a tile-to-row segment both tiles' outputs.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.633     0.099    0.041
operand     E1 head to E2 trunk     0    0.740     0.056    0.020
operand     E1 head to E2 trunk     1    0.547     0.060    0.023
operand     E1 head to E2 trunk     2    0.543     0.091    0.042
operand     E1 head to E2 trunk     3    0.432     0.155    0.064
operand     E2 trunk to E3 row      0    0.774     0.056    0.026
operand     E2 trunk to E3 row      1    0.604     0.095    0.034
operand     E2 trunk to E3 row      2    0.587     0.170    0.073
operand     E2 trunk to E3 row      3    0.381     0.181    0.085
operand     E3 row to E4 tile       0    0.533     0.205    0.072
operand     E3 row to E4 tile       1    0.447     0.233    0.099
operand     E3 row to E4 tile       2    0.234     0.220    0.090
operand     E3 row to E4 tile       3    0.192     0.217    0.084
codebook    port to head            -    0.494     0.118    0.050
codebook    head to trunk           0    0.680     0.065    0.026
codebook    head to trunk           1    0.649     0.075    0.031
codebook    head to trunk           2    0.577     0.090    0.042
codebook    head to trunk           3    0.472     0.144    0.068
codebook    trunk to row            0    0.759     0.081    0.034
codebook    trunk to row            1    0.790     0.090    0.037
codebook    trunk to row            2    0.715     0.142    0.063
codebook    trunk to row            3    0.614     0.171    0.080
codebook    row to tile             0    0.596     0.221    0.085
codebook    row to tile             1    0.604     0.238    0.100
codebook    row to tile             2    0.511     0.216    0.089
codebook    row to tile             3    0.304     0.212    0.085
pull        collector to trunk      0    0.744     0.111    0.050
pull        collector to trunk      1    0.820     0.088    0.036
pull        collector to trunk      2    0.855     0.092    0.044
pull        collector to trunk      3    0.869     0.091    0.041
pull        trunk to row            0    0.729     0.185    0.088
pull        trunk to row            1    0.815     0.093    0.039
pull        trunk to row            2    0.787     0.144    0.067
pull        trunk to row            3    0.685     0.196    0.093
pull        row to tile             0    0.551     0.294    0.119
pull        row to tile             1    0.642     0.249    0.105
pull        row to tile             2    0.629     0.236    0.097
pull        row to tile             3    0.381     0.438    0.191
result      tile to row             0    0.669     0.104    0.052
result      tile to row             1    0.646     0.145    0.062
result      tile to row             2    0.642     0.188    0.080
result      tile to row             3    0.652     0.145    0.060
result      row to trunk            0    0.685     0.063    0.026
result      row to trunk            1    0.792     0.079    0.034
result      row to trunk            2    0.762     0.122    0.058
result      row to trunk            3    0.652     0.166    0.076
result      trunk to capture        0    0.637     0.155    0.069
result      trunk to capture        1    0.788     0.119    0.048
result      trunk to capture        2    0.694     0.110    0.046
result      trunk to capture        3    0.676     0.147    0.068
res_push    tile to row             0    0.695     0.126    0.067
res_push    tile to row             1    0.707     0.183    0.079
res_push    tile to row             2    0.677     0.203    0.085
res_push    tile to row             3    0.685     0.182    0.079
res_push    row to trunk            0    0.768     0.082    0.037
res_push    row to trunk            1    0.820     0.095    0.037
res_push    row to trunk            2    0.798     0.150    0.069
res_push    row to trunk            3    0.681     0.266    0.122
res_push    trunk to collector      0    0.764     0.144    0.060
res_push    trunk to collector      1    0.815     0.087    0.035
res_push    trunk to collector      2    0.911     0.098    0.040
res_push    trunk to collector      3    0.825     0.124    0.057
drain_done  tile to row             0    0.715     0.160    0.076
drain_done  tile to row             1    0.701     0.180    0.079
drain_done  tile to row             2    0.673     0.200    0.084
drain_done  tile to row             3    0.640     0.165    0.076
drain_done  row to trunk            0    0.826     0.097    0.034
drain_done  row to trunk            1    0.827     0.090    0.036
drain_done  row to trunk            2    0.782     0.140    0.068
drain_done  row to trunk            3    0.646     0.215    0.100
drain_done  trunk to issue          0    0.888     0.081    0.034
drain_done  trunk to issue          1    0.846     0.106    0.044
drain_done  trunk to issue          2    0.898     0.090    0.037
drain_done  trunk to issue          3    0.827     0.125    0.056
core_reset  synchronizer to trunk   0    0.577     0.302    0.143
core_reset  synchronizer to trunk   1    0.635     0.249    0.118
core_reset  synchronizer to trunk   2    0.480     0.371    0.185
core_reset  synchronizer to trunk   3    0.435     0.414    0.201
core_reset  trunk to row            0    0.838     0.089    0.040
core_reset  trunk to row            1    0.798     0.119    0.050
core_reset  trunk to row            2    0.766     0.179    0.079
core_reset  trunk to row            3    0.716     0.237    0.112
core_reset  row to tile             0    0.618     0.265    0.104
core_reset  row to tile             1    0.601     0.287    0.121
core_reset  row to tile             2    0.636     0.246    0.101
core_reset  row to tile             3    0.593     0.283    0.116
ring_reset  synchronizer to trunk   0    4.777     0.097    0.043
ring_reset  synchronizer to trunk   1    4.581     0.254    0.119
ring_reset  synchronizer to trunk   2    4.535     0.296    0.142
ring_reset  synchronizer to trunk   3    4.464     0.343    0.166
ring_reset  trunk to row            0    4.750     0.138    0.062
ring_reset  trunk to row            1    4.716     0.173    0.077
ring_reset  trunk to row            2    4.681     0.168    0.079
ring_reset  trunk to row            3    4.639     0.216    0.106
ring_reset  row to tile             0    3.914     0.382    0.177
ring_reset  row to tile             1    3.932     0.368    0.176
ring_reset  row to tile             2    3.946     0.341    0.160
ring_reset  row to tile             3    3.824     0.410    0.194
ring        master to u_tile_w0     -    3.989     0.318    0.150
ring        u_tile_w0 to u_tile_e0  -    3.803     0.442    0.211
ring        u_tile_e0 to u_tile_e1  -    3.687     0.524    0.254
ring        u_tile_e1 to u_tile_w1  -    3.802     0.445    0.212
ring        u_tile_w1 to u_tile_w2  -    3.648     0.522    0.244
ring        u_tile_w2 to u_tile_e2  -    3.802     0.444    0.211
ring        u_tile_e2 to u_tile_e3  -    3.709     0.528    0.250
ring        u_tile_e3 to u_tile_w3  -    3.834     0.440    0.210
ring        u_tile_w3 to master     -    4.137     0.507    0.242
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the row-to-tile operand hops of rows 3 and 2 (0.192 and 0.234 ns), where the station's row stage drives both tiles of the row. The least hold slack at FF is 0.020 to 0.026 ns, on hops between two spine registers with no logic between them (the head-to-trunk operand hops of rows 0 and 1 and the head-to-trunk codebook hop of row 0). The station-to-tile segments keep at least 0.072 ns at FF, the tile-to-station segments 0.052 ns and the ring hops 0.150 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.081     0.056    0.020
codebook    9.193     0.065    0.026
pull        9.270     0.088    0.036
result      9.526     0.063    0.026
res_push    9.566     0.082    0.035
drain_done  9.529     0.081    0.034
core_reset  9.324     0.089    0.040
ring_reset  8.824     0.097    0.043
ring        8.648     0.318    0.150
==========  ========  =======  =======

Outside the bus segments, ``shift`` meets hold at both corners too (+0.026 ns at SS and +0.008 ns at FF, the latter from ``ring_in_data`` into the ring master). In this mode one scan clock drives both clock ports, and the crossings between ``clk`` and ``ring_clk`` have no hold exception. The tile's own timing has both clocks reach its pins together, but the engine's two trees do not. In earlier layouts ``ring_clk`` reached a tile pin up to 53 ps after ``clk`` (SS) or 33 ps before it (FF), and in this one from 5 ps before it to 14 ps after it. Before run 015 this left 271 endpoints in the tiles' crossings short by up to 0.048 ns. The tile's hold ECO now allows ``ring_clk`` from 60 ps before to 90 ps after ``clk`` at its pins (``flow/mve_tile/shift_skew.sdc``), and the integration notes give that window as a budget of the engine.

Open
----

Nothing in the bus plan is open. The figures rest on the layout flow's extraction and the SRAMs' typical views, so they are estimates where a path meets a macro, and no bus segment does.
