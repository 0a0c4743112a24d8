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

The engine places the station registers without a fence, so each register sits where the placer found its two ends. The table gives the heights of each stage from the routed DEF, against the tile rows, which span 0 to 86.4 um (row 0), 95.04 to 181.44 um (row 1), 190.08 to 276.48 um (row 2) and 285.12 to 371.52 um (row 3). The spine runs from x = 138.24 to 172.8 um.

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  208        153.3     39.4    64.7      129.1
u_station_r0  row    208        155.0     40.2    57.2      76.2
u_station_r1  trunk  208        152.7     85.0    149.7     168.0
u_station_r1  row    208        153.1     88.3    142.2     167.7
u_station_r2  trunk  208        153.1     87.8    234.0     261.4
u_station_r2  row    208        154.1     116.3   234.0     262.0
u_station_r3  trunk  208        152.7     87.2    246.9     267.3
u_station_r3  row    208        153.0     116.9   250.4     269.7
============  =====  =========  ========  ======  ========  ======

Stations 0 to 2 hold most of their registers beside their own row, and the two stages of a station sit together rather than spread along the trunk. Two groups stray:

- The operand index registers of every station sit between 14 and 158 um, nearer the buffer head that drives them than their rows. The index bits of row 3 therefore reach ``u_tile_w3`` and ``u_tile_e3`` through hops of up to 284 um from ``row_op_index`` to the tiles' ``beat_index`` registers.
- No register of station 3 lies beside row 3. The highest sits at 274 um, 11 um south of the row, the row stage's median is at 250 um, and the ``res_push`` and ``drain_done`` registers of both stages sit between 158 and 171 um, beside row 1.

The specification's data flow expects the trunk stage of rows 2 and 3 halfway along the trunk and the row stage beside the row, so that no hop is longer than about 200 um. The routed engine meets timing without that, but six segments have a longer hop (the "Longest" column of the layer table): the row-to-tile operand hop (284 um), the head-to-trunk hops of the operand (239 um) and codebook (217 um) buses, the two reset synchronizer-to-trunk hops (244 and 235 um), and the ring hop from ``u_tile_w3`` back to the master (289 um), which the integration notes expect, since it crosses four rows.

Layers
------

The engine routes signals on M2 to M7. Over the tiles it may use only every third M6 track, and M7 only in the spine and the channels. The table gives the routed wire of every net between the two registers of each segment, over all rows, by layer. A segment's nets are found in the DEF by tracing forward from the source registers' outputs through buffers and logic to the sink registers' data pins or the tile pins, and a net counts if it leads to a sink. A source register's net also carries its scan connection, which is counted with it. "Over tiles" is the part of that wire inside a tile's outline, and "Longest" the longest Manhattan distance from a source pin to a sink pin that it reaches. HPWL is the half-perimeter of the same nets, which is all that a placed DEF gives.

==========  ======================  ====  =======  =====  ======  ======  ======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2     M3      M4      M5      M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  =====  ======  ======  ======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      588   2197.5   288.2  1052.6  158.3   564.2   2.5     131.8   0.0         58.4     2215.4
operand     E1 head to E2 trunk     513   9501.9   213.9  2011.5  136.8   5953.2  28.3    1158.1  0.0         238.5    9473.7
operand     E2 trunk to E3 row      543   1900.5   306.7  1083.6  126.6   381.7   1.8     0.0     0.0         46.9     1936.0
operand     E3 row to E4 tile       956   20920.3  725.8  5204.4  3609.1  8480.3  1781.2  1119.6  7.8         283.8    20912.7
codebook    port to head            412   3386.2   218.6  678.8   165.0   2098.0  18.3    207.5   0.0         146.4    3375.4
codebook    head to trunk           561   14183.8  186.1  2717.1  204.1   9377.6  33.1    1665.9  0.0         217.2    14138.3
codebook    trunk to row            600   1174.8   293.3  698.5   103.5   32.6    2.8     44.1    0.0         65.4     1221.8
codebook    row to tile             846   17251.8  480.7  2692.4  5831.5  4051.7  3894.9  300.6   11.2        194.8    17259.6
pull        collector to trunk      16    67.4     11.7   47.7    8.1     0.0     0.0     0.0     0.0         20.7     68.5
pull        trunk to row            16    50.7     10.4   21.0    5.3     14.0    0.0     0.0     0.0         19.5     51.7
pull        row to tile             32    615.5    22.7   179.7   49.7    358.5   4.9     0.0     0.2         143.5    615.1
result      tile to row             1190  16720.7  425.3  2417.7  8342.7  4890.8  449.3   195.0   10.1        102.1    16792.4
result      row to trunk            671   6668.4   261.9  2149.7  97.1    3845.1  8.6     306.0   0.0         111.6    6694.5
result      trunk to capture        735   11748.2  272.0  2409.1  189.2   7949.4  22.5    906.0   0.0         146.5    11745.1
res_push    tile to row             34    730.7    8.6    113.2   66.1    502.4   4.4     36.0    0.2         148.5    718.6
res_push    row to trunk            19    51.8     12.3   21.5    10.1    7.9     0.0     0.0     0.0         17.8     53.4
res_push    trunk to collector      17    65.3     7.8    35.6    21.9    0.1     0.0     0.0     0.0         13.1     66.0
drain_done  tile to row             23    570.5    7.7    159.1   58.4    340.8   4.6     0.0     0.2         150.9    572.2
drain_done  row to trunk            16    83.7     8.8    63.4    11.3    0.2     0.0     0.0     0.0         13.6     85.9
drain_done  trunk to issue          18    63.5     17.2   26.8    8.2     11.3    0.0     0.0     0.0         20.4     64.3
core_reset  synchronizer to trunk   22    488.8    33.5   119.7   51.5    270.8   4.7     8.6     0.0         243.6    449.9
core_reset  trunk to row            10    14.4     5.3    6.4     2.7     0.0     0.0     0.0     0.0         3.4      15.1
core_reset  row to tile             14    261.0    3.7    38.5    105.4   48.4    37.1    27.8    0.2         97.5     259.9
ring_reset  synchronizer to trunk   9     241.2    3.1    47.2    8.9     181.0   0.9     0.0     0.0         235.4    239.8
ring_reset  trunk to row            8     19.2     6.5    8.4     4.3     0.0     0.0     0.0     0.0         2.4      20.1
ring_reset  row to tile             17    296.4    9.4    67.0    41.5    77.4    101.1   0.0     0.2         105.7    297.7
ring        master to u_tile_w0     18    102.2    10.4   23.1    62.4    6.3     0.0     0.0     0.2         9.3      102.5
ring        u_tile_w0 to u_tile_e0  19    353.7    18.6   33.1    245.3   11.2    45.5    0.0     0.4         38.8     351.5
ring        u_tile_e0 to u_tile_e1  33    947.7    8.5    254.1   39.6    528.6   10.5    106.3   0.2         99.1     939.8
ring        u_tile_e1 to u_tile_w1  17    349.7    87.8   25.7    218.0   10.9    7.2     0.0     0.4         38.8     350.6
ring        u_tile_w1 to u_tile_w2  36    942.7    5.1    337.0   47.4    519.7   2.0     31.4    0.5         99.1     939.6
ring        u_tile_w2 to u_tile_e2  16    346.4    18.7   24.0    190.0   12.4    101.3   0.0     0.4         38.8     348.6
ring        u_tile_e2 to u_tile_e3  36    945.5    6.4    252.7   42.7    590.3   8.4     45.1    0.2         99.1     938.5
ring        u_tile_e3 to u_tile_w3  16    348.9    145.8  17.5    156.7   18.5    10.4    0.0     0.4         38.8     350.7
ring        u_tile_w3 to master     87    2596.4   18.1   587.3   42.6    1697.1  7.8     243.5   0.2         289.3    2583.9
==========  ======================  ====  =======  =====  ======  ======  ======  ======  ======  ==========  =======  =======

The long hops along the spine run mostly on M5 and then M3, the vertical layers, and M7 carries about an eighth of the head-to-trunk wire of the operand and codebook buses. The hops to and from the tiles run along the spine on the same layers and turn to the tile pins on M4 and M6, the horizontal layers. The tile pins are on M4. M2 carries little.

Feedthroughs
------------

There are none, which three checks show:

- Every tile pin is a port of ``mve_tile``. The tile has 148 input and 84 output pins (232 in all), and its LEF puts each of them on the pin edge. The flat run finds no timing path, constrained or not, that passes an input pin and then an output pin of the same tile, for any of the eight tiles. The run fails if it finds one, and it did on a copy of the routed tile in which ``ring_in_valid`` drives the buffer of ``ring_out_valid``.
- Every hop of the ring enters a tile's ring node register and leaves from it, so the ring passes the tiles through registers, not through wire.
- Of the engine's routed signal wire, only 36.2 um lies inside the tile outlines, all on M4, and no net has more than 0.039 um there. That is where the wires meet the tile pins, which lie 0.2 um deep at the pin edge. No top-level wire crosses a tile on any layer.

Flat timing
-----------

The engine is timed flat in one session for each mode and corner: the slow corner (SS, setup and hold) and the fast corner (FF, hold), in ``func`` and ``shift``. A session reads the libraries of the corner with the SRAMs' typical views, the engine's final netlist and the tile's final netlist, which all eight tile instances link to. It then reads the engine's SPEF, and the tile's SPEF once for each instance with ``read_spef -path``, before the engine's SDC of the mode with the clocks propagated. Both SPEFs come from the layout flow's extraction, which has one RC set, so the fast corner uses the same parasitics. The run stops if a file is missing, if more than 0.1% of a scope's loaded drivers have no parasitics, if a segment has no path, or if a tile passes a signal from an input to an output. A missing tile SPEF, a tile SPEF cut to 2,000 of its 31,987 nets (placement estimates written for the test), an SDC without clocks and the feedthrough above each stopped it.

The figures below come from the run at commit ``aea500c`` on 2026-12-21 at 11:46 UTC, on copies of the routed databases of both levels taken at its start (the tile written at 11:42, the engine at 11:45, on the tile's views of 11:34). Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  ===========  ===========
Mode   Path group  Setup SS   Hold SS      Hold FF
=====  ==========  =========  ===========  ===========
func   clk         0.040 (0)  0.028 (0)    0.007 (0)
func   ring_clk    2.250 (0)  0.052 (0)    0.017 (0)
func   path delay  0.816 (0)
shift  scan_clk    5.978 (0)  -0.085 (88)  -0.044 (90)
=====  ==========  =========  ===========  ===========

The port budgets count from the mean clock arrival of the registers. In the flat run that mean takes in the tiles' registers too, whereas sign-off times the engine with the tile as a macro and takes the engine's own. Only paths from and to the ports are affected, and no bus segment.

The table below gives each segment's worst setup and hold slack in ``func`` mode. A row-to-tile segment covers both tiles of the row, and a tile-to-row segment both tiles' outputs.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.689     0.103    0.044
operand     E1 head to E2 trunk     0    0.703     0.061    0.021
operand     E1 head to E2 trunk     1    0.576     0.058    0.019
operand     E1 head to E2 trunk     2    0.463     0.056    0.019
operand     E1 head to E2 trunk     3    0.464     0.054    0.019
operand     E2 trunk to E3 row      0    0.800     0.059    0.020
operand     E2 trunk to E3 row      1    0.780     0.058    0.020
operand     E2 trunk to E3 row      2    0.782     0.061    0.021
operand     E2 trunk to E3 row      3    0.810     0.068    0.025
operand     E3 row to E4 tile       0    0.621     0.203    0.076
operand     E3 row to E4 tile       1    0.507     0.209    0.087
operand     E3 row to E4 tile       2    0.313     0.208    0.083
operand     E3 row to E4 tile       3    0.200     0.290    0.115
codebook    port to head            -    0.465     0.142    0.061
codebook    head to trunk           0    0.733     0.047    0.017
codebook    head to trunk           1    0.608     0.049    0.022
codebook    head to trunk           2    0.467     0.076    0.030
codebook    head to trunk           3    0.467     0.089    0.037
codebook    trunk to row            0    0.802     0.053    0.018
codebook    trunk to row            1    0.876     0.055    0.019
codebook    trunk to row            2    0.902     0.059    0.021
codebook    trunk to row            3    0.870     0.060    0.022
codebook    row to tile             0    0.598     0.201    0.077
codebook    row to tile             1    0.618     0.203    0.084
codebook    row to tile             2    0.583     0.198    0.079
codebook    row to tile             3    0.460     0.263    0.102
pull        collector to trunk      0    0.902     0.083    0.032
pull        collector to trunk      1    0.902     0.065    0.023
pull        collector to trunk      2    0.909     0.075    0.029
pull        collector to trunk      3    0.905     0.070    0.027
pull        trunk to row            0    0.873     0.067    0.028
pull        trunk to row            1    0.914     0.073    0.028
pull        trunk to row            2    0.921     0.068    0.025
pull        trunk to row            3    0.919     0.079    0.031
pull        row to tile             0    0.532     0.337    0.143
pull        row to tile             1    0.680     0.219    0.090
pull        row to tile             2    0.617     0.264    0.109
pull        row to tile             3    0.522     0.337    0.140
result      tile to row             0    0.696     0.108    0.053
result      tile to row             1    0.665     0.139    0.057
result      tile to row             2    0.693     0.128    0.054
result      tile to row             3    0.637     0.090    0.048
result      row to trunk            0    0.689     0.056    0.020
result      row to trunk            1    0.855     0.054    0.019
result      row to trunk            2    0.815     0.065    0.025
result      row to trunk            3    0.734     0.063    0.023
result      trunk to capture        0    0.643     0.091    0.036
result      trunk to capture        1    0.864     0.087    0.034
result      trunk to capture        2    0.740     0.100    0.041
result      trunk to capture        3    0.620     0.096    0.039
res_push    tile to row             0    0.640     0.210    0.103
res_push    tile to row             1    0.718     0.183    0.077
res_push    tile to row             2    0.715     0.131    0.061
res_push    tile to row             3    0.625     0.237    0.119
res_push    row to trunk            0    0.860     0.071    0.026
res_push    row to trunk            1    0.927     0.075    0.029
res_push    row to trunk            2    0.914     0.074    0.029
res_push    row to trunk            3    0.888     0.064    0.024
res_push    trunk to collector      0    0.869     0.089    0.037
res_push    trunk to collector      1    0.893     0.090    0.035
res_push    trunk to collector      2    0.905     0.077    0.031
res_push    trunk to collector      3    0.906     0.082    0.033
drain_done  tile to row             0    0.705     0.176    0.082
drain_done  tile to row             1    0.717     0.184    0.076
drain_done  tile to row             2    0.707     0.167    0.072
drain_done  tile to row             3    0.577     0.258    0.129
drain_done  row to trunk            0    0.888     0.077    0.032
drain_done  row to trunk            1    0.899     0.071    0.026
drain_done  row to trunk            2    0.900     0.069    0.028
drain_done  row to trunk            3    0.894     0.080    0.030
drain_done  trunk to issue          0    0.880     0.080    0.031
drain_done  trunk to issue          1    0.856     0.059    0.021
drain_done  trunk to issue          2    0.899     0.072    0.027
drain_done  trunk to issue          3    0.903     0.070    0.028
core_reset  synchronizer to trunk   0    0.445     0.414    0.224
core_reset  synchronizer to trunk   1    0.473     0.366    0.204
core_reset  synchronizer to trunk   2    0.348     0.485    0.268
core_reset  synchronizer to trunk   3    0.310     0.518    0.284
core_reset  trunk to row            0    0.863     0.079    0.031
core_reset  trunk to row            1    0.872     0.074    0.027
core_reset  trunk to row            2    0.931     0.075    0.029
core_reset  trunk to row            3    0.909     0.064    0.024
core_reset  row to tile             0    0.686     0.217    0.084
core_reset  row to tile             1    0.653     0.249    0.104
core_reset  row to tile             2    0.604     0.285    0.119
core_reset  row to tile             3    0.558     0.322    0.128
ring_reset  synchronizer to trunk   0    4.681     0.171    0.081
ring_reset  synchronizer to trunk   1    4.490     0.315    0.151
ring_reset  synchronizer to trunk   2    4.371     0.417    0.201
ring_reset  synchronizer to trunk   3    4.364     0.422    0.204
ring_reset  trunk to row            0    4.810     0.087    0.036
ring_reset  trunk to row            1    4.814     0.084    0.036
ring_reset  trunk to row            2    4.816     0.082    0.035
ring_reset  trunk to row            3    4.814     0.084    0.036
ring_reset  row to tile             0    4.403     0.169    0.079
ring_reset  row to tile             1    4.349     0.177    0.086
ring_reset  row to tile             2    4.366     0.200    0.093
ring_reset  row to tile             3    4.283     0.276    0.125
ring        master to u_tile_w0     -    4.453     0.134    0.057
ring        u_tile_w0 to u_tile_e0  -    4.360     0.214    0.095
ring        u_tile_e0 to u_tile_e1  -    4.241     0.282    0.132
ring        u_tile_e1 to u_tile_w1  -    4.358     0.187    0.083
ring        u_tile_w1 to u_tile_w2  -    4.210     0.308    0.140
ring        u_tile_w2 to u_tile_e2  -    4.362     0.189    0.083
ring        u_tile_e2 to u_tile_e3  -    4.213     0.301    0.135
ring        u_tile_e3 to u_tile_w3  -    4.365     0.189    0.083
ring        u_tile_w3 to master     -    4.199     0.375    0.189
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the row-to-tile operand hop of row 3 (0.200 ns), which is the long hop above, and then on the core reset from its synchronizer to the trunk registers of row 3 (0.310 ns). The least hold slack at FF is 0.017 to 0.020 ns, on hops between two spine registers with no logic between them (``head_data`` to ``trunk_cb_data`` and ``trunk_cb_data`` to ``row_cb_data`` of row 0). The station-to-tile segments keep at least 0.076 ns at FF, the tile-to-station segments 0.048 ns and the ring hops 0.057 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.089     0.054    0.019
codebook    9.349     0.047    0.017
pull        9.411     0.065    0.023
result      9.509     0.054    0.019
res_push    9.514     0.064    0.024
drain_done  9.466     0.059    0.021
core_reset  9.199     0.064    0.024
ring_reset  9.283     0.082    0.035
ring        9.199     0.134    0.057
==========  ========  =======  =======

Outside the bus segments, ``shift`` misses hold at 88 endpoints at SS (worst -0.085 ns) and 90 at FF (worst -0.044 ns). In this mode one scan clock drives both clock ports, and the ``ring_clk`` registers, in the spine and in the tiles, are clocked about 105 ps after the ``clk`` registers and after the mean arrival that the port delays count from (573 against 469 ps at SS for ``u_ring_master``).

- 74 are the ``SE`` pins of the spine's ``ring_clk`` registers (ring master, ring reset synchronizer and trunk, worst -0.055 ns at SS), and 4 at SS the ``SE`` pins of codebook buffer entries, all from ``scan_en`` with its minimum input delay of 0.
- 2 are ``rst_n`` and ``ring_rst_n`` into the first stages of their synchronizers (worst -0.085 ns at SS), also with a minimum input delay of 0.
- 8 are the first stages of the request synchronizers of the tiles' ``clk`` to ``ring_clk`` crossings (worst -0.021 ns at SS), and at FF also 5 of their destination data registers and one synchronizer of the ring master, none worse than -0.003 ns. The crossings have no hold exception in ``shift``.

``func`` meets hold at both corners. These misses stand in ``signoff/pending``.

Open
----

- Hold in ``shift`` mode, above.
- Station registers away from their rows, and six segments with a hop over 200 um, above. A region for each station's stages would bring them back to the plan.
- The routed engine netlist holds 57 buffers named ``rebuffer*`` with no output connection, and the timer warns that nothing drives 56 nets that cells read, such as the input of ``rebuffer602``.
