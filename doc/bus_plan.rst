Bus plan
========

The spine of ``mve_engine`` carries eight buses between the spine units at its south end and the four rows of tiles, and the register ring runs from the ring master through all eight tiles and back. Every bus passes exactly two station registers of ``mve_station`` on its way to or from a row: the ``trunk_*`` stage on the trunk and the ``row_*`` stage beside the row. Northbound buses leave a register at the south end and end in the tile's input registers at its pin edge. Southbound buses leave the tile's output registers and end in a register of the collector or the issue logic. The ring has one register in each node and no station.

This note gives each bus with its registers, the layers it uses, the check for feedthroughs, and its slack per segment and row from flat timing of the engine. The targets of ``flow/flat_timing.mk`` make every figure here:

.. code-block:: sh

   make flat-timing   # flat timing of the engine, both modes, SS and FF
   make bus-layers    # wire per layer of each bus segment, from the engine's DEF
   make bus-plan      # both, and the tables of this note

``FLAT_STAGE=placed`` runs the same steps on the placed databases, without parasitics and with ideal clocks, which gives estimates only.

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
u_station_r0  trunk  208        152.5     32.1    42.7      52.7
u_station_r0  row    208        153.0     57.0    67.8      77.5
u_station_r1  trunk  208        152.5     108.3   122.0     136.6
u_station_r1  row    208        152.6     143.1   157.4     171.5
u_station_r2  trunk  208        151.9     142.8   155.0     167.1
u_station_r2  row    208        152.8     206.0   232.5     258.7
u_station_r3  trunk  208        152.5     192.2   202.4     212.5
u_station_r3  row    208        153.2     301.3   327.1     353.5
============  =====  =========  ========  ======  ========  ======

Every register lies in its band. The longest hops along the spine are now the head-to-trunk operand hop of row 3 (182 um), the core reset from its synchronizer to the trunk of row 3 (176 um) and the ring reset on the same way (204 um), against up to 279 um when the placer chose the heights. The ring hop from ``u_tile_w3`` back to the master (300 um) crosses four rows, as the integration notes expect, and has over 4 ns of setup slack.

Layers
------

The engine routes signals on M2 to M7. Over the tiles it may use only every third M6 track, and M7 only in the spine and the channels. The table gives the routed wire of every net between the two registers of each segment, over all rows, by layer. A segment's nets are found in the DEF by tracing forward from the source registers' outputs through buffers and logic to the sink registers' data pins or the tile pins, and a net counts if it leads to a sink. A source register's net also carries its scan connection, which is counted with it. "Over tiles" is the part of that wire inside a tile's outline, and "Longest" the longest Manhattan distance from a source pin to a sink pin that it reaches. HPWL is the half-perimeter of the same nets, which is all that a placed DEF gives.

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      607   2160.4   292.2   790.5    205.7   662.0    23.0    187.1   0.0         49.3     2165.3
operand     E1 head to E2 trunk     725   12898.0  366.9   3978.1   300.9   4772.5   86.8    3392.8  0.0         181.8    12765.3
operand     E2 trunk to E3 row      1260  26732.8  420.6   10075.7  360.5   10616.4  118.2   5141.3  0.0         146.9    26613.1
operand     E3 row to E4 tile       1054  24885.5  1057.6  6533.3   3528.6  6540.8   1964.9  5260.2  7.8         83.2     24678.2
codebook    port to head            331   1543.0   171.9   480.3    126.0   507.3    14.6    243.0   0.0         97.3     1535.1
codebook    head to trunk           562   13585.9  256.6   4053.7   299.3   5032.4   142.0   3802.0  0.0         155.9    13347.0
codebook    trunk to row            1198  20754.7  409.4   7681.1   389.7   8787.7   87.7    3399.2  0.0         152.0    20667.9
codebook    row to tile             877   14956.8  1371.3  2385.2   4957.6  1675.9   4215.2  351.5   11.2        61.4     14852.9
pull        collector to trunk      28    425.7    16.2    70.7     17.8    164.5    3.6     153.0   0.0         103.4    421.4
pull        trunk to row            37    790.5    19.5    229.4    10.2    309.3    9.8     212.4   0.0         128.6    784.6
pull        row to tile             40    788.2    34.8    419.6    35.8    247.0    6.4     44.7    0.2         43.6     788.9
result      tile to row             1776  15427.7  1026.3  2454.3   7096.6  2302.1   1548.4  1000.1  10.1        70.3     15482.0
result      row to trunk            1079  17993.9  438.6   7358.5   449.7   7721.0   50.2    1975.9  0.0         147.4    17952.9
result      trunk to capture        841   13451.0  379.5   3862.8   393.4   5358.7   136.0   3320.7  0.0         115.3    13314.4
res_push    tile to row             45    284.6    18.1    85.2     58.6    113.3    1.3     8.1     0.2         69.6     287.0
res_push    row to trunk            37    775.4    20.2    255.0    32.0    287.7    4.8     175.8   0.0         109.3    771.3
res_push    trunk to collector      29    364.0    9.2     105.9    13.0    137.9    10.7    87.4    0.0         99.6     359.0
drain_done  tile to row             46    522.8    19.4    225.7    66.6    172.9    0.8     37.4    0.2         65.4     522.5
drain_done  row to trunk            34    672.6    19.7    188.0    25.3    309.4    6.5     123.7   0.0         109.8    671.6
drain_done  trunk to issue          26    290.8    13.1    76.6     17.3    145.9    2.0     36.0    0.0         86.3     288.7
core_reset  synchronizer to trunk   15    293.4    36.6    97.3     32.1    95.9     3.0     28.4    0.0         175.9    250.1
core_reset  trunk to row            17    266.2    2.7     54.6     4.5     150.8    1.4     52.2    0.0         116.4    266.7
core_reset  row to tile             10    188.1    31.3    27.1     69.6    15.1     44.8    0.1     0.2         43.7     186.5
ring_reset  synchronizer to trunk   9     226.6    5.9     93.3     5.6     85.6     1.0     35.1    0.0         204.4    220.7
ring_reset  trunk to row            19    331.1    3.4     134.2    8.0     128.5    6.4     50.5    0.0         142.9    322.4
ring_reset  row to tile             17    362.4    39.5    96.5     56.6    83.8     55.1    30.9    0.2         58.1     359.8
ring        master to u_tile_w0     18    71.2     19.1    13.6     34.7    1.6      2.2     0.0     0.2         6.3      70.7
ring        u_tile_w0 to u_tile_e0  16    354.1    10.8    32.1     215.9   11.6     83.1    0.6     0.4         38.8     348.2
ring        u_tile_e0 to u_tile_e1  31    944.8    11.5    388.6    34.6    451.1    9.7     49.3    0.2         99.1     938.8
ring        u_tile_e1 to u_tile_w1  11    349.6    6.4     6.8      106.9   16.2     198.5   14.8    0.4         38.8     349.5
ring        u_tile_w1 to u_tile_w2  35    954.6    24.0    420.3    36.1    385.9    5.8     82.4    0.5         99.1     939.3
ring        u_tile_w2 to u_tile_e2  12    347.0    4.2     10.4     152.9   23.7     153.6   2.1     0.4         38.8     348.7
ring        u_tile_e2 to u_tile_e3  32    944.0    11.0    513.7    40.5    368.4    3.5     6.9     0.2         99.1     938.3
ring        u_tile_e3 to u_tile_w3  13    348.4    33.0    9.1      193.5   27.0     85.8    0.0     0.4         38.8     349.8
ring        u_tile_w3 to master     97    2718.5   22.9    963.3    48.1    1201.3   14.4    468.6   0.2         299.6    2682.5
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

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

The figures below come from the run of 2026-12-21 at 15:46 UTC, with the scripts of commit ``056fa53``, on the hold-repaired (ECO) databases of both routed levels built with the settings of that commit (run 015). Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.046 (0)  0.021 (0)  0.006 (0)
func   ring_clk    2.304 (0)  0.049 (0)  0.014 (0)
func   path delay  0.736 (0)
shift  scan_clk    4.357 (0)  0.018 (0)  0.001 (0)
=====  ==========  =========  =========  =========

The port budgets count from the mean clock arrival of the registers. In the flat run that mean takes in the tiles' registers too, whereas sign-off times the engine with the tile as a macro and takes the engine's own. Only paths from and to the ports are affected, and no bus segment.

The table below gives each segment's worst setup and hold slack in ``func`` mode. A row-to-tile segment covers both tiles of the row, and a tile-to-row segment both tiles' outputs.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.698     0.101    0.045
operand     E1 head to E2 trunk     0    0.714     0.076    0.025
operand     E1 head to E2 trunk     1    0.524     0.125    0.043
operand     E1 head to E2 trunk     2    0.518     0.136    0.046
operand     E1 head to E2 trunk     3    0.463     0.149    0.055
operand     E2 trunk to E3 row      0    0.765     0.069    0.028
operand     E2 trunk to E3 row      1    0.569     0.093    0.037
operand     E2 trunk to E3 row      2    0.581     0.176    0.079
operand     E2 trunk to E3 row      3    0.334     0.183    0.087
operand     E3 row to E4 tile       0    0.521     0.219    0.083
operand     E3 row to E4 tile       1    0.431     0.238    0.107
operand     E3 row to E4 tile       2    0.243     0.231    0.104
operand     E3 row to E4 tile       3    0.211     0.206    0.083
codebook    port to head            -    0.508     0.102    0.044
codebook    head to trunk           0    0.630     0.064    0.025
codebook    head to trunk           1    0.646     0.097    0.030
codebook    head to trunk           2    0.494     0.112    0.051
codebook    head to trunk           3    0.353     0.165    0.072
codebook    trunk to row            0    0.771     0.086    0.034
codebook    trunk to row            1    0.786     0.103    0.043
codebook    trunk to row            2    0.710     0.144    0.064
codebook    trunk to row            3    0.634     0.146    0.069
codebook    row to tile             0    0.545     0.237    0.092
codebook    row to tile             1    0.554     0.254    0.113
codebook    row to tile             2    0.489     0.226    0.100
codebook    row to tile             3    0.281     0.224    0.092
pull        collector to trunk      0    0.712     0.168    0.083
pull        collector to trunk      1    0.829     0.102    0.042
pull        collector to trunk      2    0.865     0.096    0.041
pull        collector to trunk      3    0.858     0.086    0.034
pull        trunk to row            0    0.625     0.269    0.128
pull        trunk to row            1    0.816     0.101    0.041
pull        trunk to row            2    0.781     0.153    0.069
pull        trunk to row            3    0.706     0.187    0.087
pull        row to tile             0    0.461     0.367    0.155
pull        row to tile             1    0.612     0.275    0.123
pull        row to tile             2    0.553     0.243    0.109
pull        row to tile             3    0.291     0.334    0.148
result      tile to row             0    0.652     0.136    0.065
result      tile to row             1    0.594     0.228    0.094
result      tile to row             2    0.559     0.233    0.092
result      tile to row             3    0.621     0.162    0.071
result      row to trunk            0    0.724     0.057    0.019
result      row to trunk            1    0.781     0.078    0.032
result      row to trunk            2    0.762     0.109    0.048
result      row to trunk            3    0.572     0.141    0.067
result      trunk to capture        0    0.610     0.146    0.055
result      trunk to capture        1    0.801     0.120    0.049
result      trunk to capture        2    0.788     0.097    0.038
result      trunk to capture        3    0.709     0.142    0.061
res_push    tile to row             0    0.691     0.157    0.078
res_push    tile to row             1    0.645     0.243    0.098
res_push    tile to row             2    0.615     0.249    0.100
res_push    tile to row             3    0.664     0.207    0.088
res_push    row to trunk            0    0.654     0.157    0.070
res_push    row to trunk            1    0.826     0.074    0.030
res_push    row to trunk            2    0.807     0.145    0.064
res_push    row to trunk            3    0.687     0.224    0.103
res_push    trunk to collector      0    0.697     0.158    0.060
res_push    trunk to collector      1    0.835     0.097    0.039
res_push    trunk to collector      2    0.858     0.101    0.042
res_push    trunk to collector      3    0.858     0.112    0.047
drain_done  tile to row             0    0.697     0.138    0.071
drain_done  tile to row             1    0.662     0.230    0.092
drain_done  tile to row             2    0.613     0.238    0.098
drain_done  tile to row             3    0.674     0.195    0.091
drain_done  row to trunk            0    0.821     0.088    0.035
drain_done  row to trunk            1    0.827     0.102    0.041
drain_done  row to trunk            2    0.802     0.146    0.066
drain_done  row to trunk            3    0.664     0.252    0.116
drain_done  trunk to issue          0    0.795     0.124    0.058
drain_done  trunk to issue          1    0.861     0.052    0.028
drain_done  trunk to issue          2    0.864     0.120    0.050
drain_done  trunk to issue          3    0.737     0.151    0.065
core_reset  synchronizer to trunk   0    0.777     0.184    0.087
core_reset  synchronizer to trunk   1    0.560     0.283    0.133
core_reset  synchronizer to trunk   2    0.385     0.434    0.214
core_reset  synchronizer to trunk   3    0.313     0.502    0.249
core_reset  trunk to row            0    0.848     0.110    0.051
core_reset  trunk to row            1    0.795     0.133    0.057
core_reset  trunk to row            2    0.728     0.206    0.088
core_reset  trunk to row            3    0.736     0.197    0.093
core_reset  row to tile             0    0.618     0.271    0.110
core_reset  row to tile             1    0.615     0.276    0.125
core_reset  row to tile             2    0.654     0.234    0.106
core_reset  row to tile             3    0.661     0.226    0.093
ring_reset  synchronizer to trunk   0    4.680     0.170    0.081
ring_reset  synchronizer to trunk   1    4.554     0.274    0.131
ring_reset  synchronizer to trunk   2    4.455     0.360    0.174
ring_reset  synchronizer to trunk   3    4.374     0.412    0.199
ring_reset  trunk to row            0    4.736     0.154    0.069
ring_reset  trunk to row            1    4.724     0.164    0.075
ring_reset  trunk to row            2    4.658     0.177    0.079
ring_reset  trunk to row            3    4.622     0.235    0.112
ring_reset  row to tile             0    3.854     0.404    0.185
ring_reset  row to tile             1    3.877     0.390    0.181
ring_reset  row to tile             2    3.939     0.364    0.173
ring_reset  row to tile             3    3.774     0.466    0.218
ring        master to u_tile_w0     -    3.989     0.322    0.150
ring        u_tile_w0 to u_tile_e0  -    3.823     0.447    0.211
ring        u_tile_e0 to u_tile_e1  -    3.725     0.518    0.247
ring        u_tile_e1 to u_tile_w1  -    3.849     0.444    0.205
ring        u_tile_w1 to u_tile_w2  -    3.691     0.541    0.257
ring        u_tile_w2 to u_tile_e2  -    3.823     0.444    0.205
ring        u_tile_e2 to u_tile_e3  -    3.722     0.520    0.243
ring        u_tile_e3 to u_tile_w3  -    3.854     0.445    0.208
ring        u_tile_w3 to master     -    4.115     0.508    0.239
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the row-to-tile operand hops of rows 3 and 2 (0.211 and 0.243 ns), where the station's row stage drives both tiles of the row. The least hold slack at FF is 0.019 to 0.025 ns, on hops between two spine registers with no logic between them (the row-to-trunk result hop of row 0 and the head-to-trunk operand and codebook hops of row 0). The station-to-tile segments keep at least 0.083 ns at FF, the tile-to-station segments 0.065 ns and the ring hops 0.150 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.100     0.069    0.025
codebook    9.170     0.064    0.025
pull        9.180     0.086    0.034
result      9.448     0.057    0.019
res_push    9.504     0.074    0.030
drain_done  9.502     0.052    0.028
core_reset  9.202     0.110    0.051
ring_reset  8.774     0.154    0.069
ring        8.691     0.322    0.150
==========  ========  =======  =======

Outside the bus segments, ``shift`` meets hold at both corners too (+0.018 ns at SS and +0.001 ns at FF, both from ``ring_in_data`` into the ring master). In this mode one scan clock drives both clock ports, and the crossings between ``clk`` and ``ring_clk`` have no hold exception. The tile's own timing has both clocks reach its pins together, but the engine's two trees do not. In earlier layouts ``ring_clk`` reached a tile pin up to 53 ps after ``clk`` (SS) or 33 ps before it (FF), and in this one from 5 ps before it to 8 ps after it. Before run 015 this left 271 endpoints in the tiles' crossings short by up to 0.048 ns. The tile's hold ECO now allows ``ring_clk`` from 60 ps before to 90 ps after ``clk`` at its pins (``flow/mve_tile/shift_skew.sdc``), and the integration notes give that window as a budget of the engine.

Open
----

Nothing in the bus plan is open. The figures rest on the layout flow's extraction and the SRAMs' typical views, so they are estimates where a path meets a macro, and no bus segment does.
