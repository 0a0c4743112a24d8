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
u_station_r0  trunk  208        153.4     32.6    42.9      52.1
u_station_r0  row    208        153.9     57.2    67.6      77.8
u_station_r1  trunk  208        152.6     108.2   122.2     136.6
u_station_r1  row    208        152.7     143.6   157.3     171.2
u_station_r2  trunk  208        152.5     142.8   154.8     166.9
u_station_r2  row    208        153.2     206.0   232.3     258.7
u_station_r3  trunk  208        152.4     192.2   202.5     212.2
u_station_r3  row    208        152.6     301.3   327.1     353.2
============  =====  =========  ========  ======  ========  ======

Every register lies in its band. The longest hops along the spine are now the head-to-trunk operand hop of row 3 (181 um), the core reset from its synchronizer to the trunk of row 3 (166 um) and the ring reset on the same way (203 um), against up to 279 um when the placer chose the heights. The ring hop from ``u_tile_w3`` back to the master (297 um) crosses four rows, as the integration notes expect, and has over 4 ns of setup slack.

Layers
------

The engine routes signals on M2 to M7. Over the tiles it may use only every third M6 track, and M7 only in the spine and the channels. The table gives the routed wire of every net between the two registers of each segment, over all rows, by layer. A segment's nets are found in the DEF by tracing forward from the source registers' outputs through buffers and logic to the sink registers' data pins or the tile pins, and a net counts if it leads to a sink. A source register's net also carries its scan connection, which is counted with it. "Over tiles" is the part of that wire inside a tile's outline, and "Longest" the longest Manhattan distance from a source pin to a sink pin that it reaches. HPWL is the half-perimeter of the same nets, which is all that a placed DEF gives.

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      602   2126.1   277.6   842.3    171.8   687.2    7.9     139.4   0.0         43.5     2136.0
operand     E1 head to E2 trunk     586   12123.8  280.3   3498.2   267.2   4615.4   61.5    3401.2  0.0         180.5    12011.1
operand     E2 trunk to E3 row      1243  26419.4  426.0   10466.8  453.5   10376.9  116.7   4579.5  0.0         148.1    26217.5
operand     E3 row to E4 tile       1041  24301.6  1090.3  6770.3   3676.7  6271.9   1811.1  4681.4  7.8         74.6     24053.2
codebook    port to head            480   2974.0   280.4   798.6    206.2   1076.8   68.9    543.1   0.0         145.0    2971.8
codebook    head to trunk           586   13276.4  264.6   3895.3   295.2   5112.4   107.7   3601.2  0.0         154.9    13069.8
codebook    trunk to row            1206  20881.4  410.9   8362.2   359.1   8205.3   79.7    3464.2  0.0         150.3    20815.3
codebook    row to tile             852   14701.6  1463.7  2315.3   4753.6  1723.0   4247.2  198.7   11.2        62.2     14635.1
pull        collector to trunk      25    394.8    20.3    98.4     11.0    192.6    0.8     71.7    0.0         100.9    396.2
pull        trunk to row            38    856.2    20.1    389.3    21.2    300.5    1.3     123.8   0.0         144.0    853.9
pull        row to tile             37    734.4    40.8    390.8    22.8    173.3    5.7     101.1   0.2         42.3     726.7
result      tile to row             1340  14753.4  709.4   2082.4   7112.7  2287.6   1556.7  1004.5  10.1        71.5     14752.5
result      row to trunk            1081  18117.8  488.8   7634.9   390.4   7508.7   41.6    2053.6  0.0         147.8    18059.4
result      trunk to capture        825   13088.3  394.6   3549.1   365.2   5568.3   97.7    3113.4  0.0         113.6    12945.8
res_push    tile to row             26    298.8    8.8     106.5    54.9    112.4    4.5     11.7    0.2         64.3     297.6
res_push    row to trunk            46    899.4    38.8    338.9    16.3    415.8    3.7     85.9    0.0         109.7    894.8
res_push    trunk to collector      29    393.5    23.4    129.9    12.5    139.9    13.4    74.4    0.0         107.2    391.5
drain_done  tile to row             22    403.7    6.5     196.6    64.2    135.3    1.2     0.0     0.2         57.0     400.7
drain_done  row to trunk            34    658.4    17.5    243.4    22.5    256.7    0.6     117.7   0.0         110.4    658.6
drain_done  trunk to issue          26    249.1    18.5    86.5     23.2    109.5    1.1     10.2    0.0         47.5     250.1
core_reset  synchronizer to trunk   13    242.3    22.4    70.9     30.5    35.8     1.1     81.5    0.0         166.1    206.4
core_reset  trunk to row            16    272.4    15.1    74.5     1.6     153.9    0.1     27.1    0.0         118.5    272.3
core_reset  row to tile             12    193.9    21.3    24.8     66.2    17.3     63.9    0.4     0.2         37.4     192.2
ring_reset  synchronizer to trunk   7     212.3    3.3     44.1     6.0     126.8    1.1     31.0    0.0         203.3    208.7
ring_reset  trunk to row            16    318.9    3.9     111.5    2.6     81.8     1.7     117.4   0.0         145.9    317.1
ring_reset  row to tile             16    334.3    33.7    46.8     53.2    116.4    61.8    22.4    0.2         59.2     332.6
ring        master to u_tile_w0     18    81.7     11.7    14.1     52.1    1.6      2.2     0.0     0.2         7.1      82.0
ring        u_tile_w0 to u_tile_e0  17    353.0    22.9    32.0     227.9   11.2     58.9    0.1     0.4         38.8     348.2
ring        u_tile_e0 to u_tile_e1  34    949.0    9.4     323.8    42.2    508.1    9.0     56.4    0.2         99.1     939.2
ring        u_tile_e1 to u_tile_w1  15    350.5    58.8    20.4     146.5   13.8     107.4   3.6     0.4         38.8     350.3
ring        u_tile_w1 to u_tile_w2  36    967.7    27.4    360.4    45.3    430.2    6.5     97.8    0.5         99.1     939.4
ring        u_tile_w2 to u_tile_e2  13    347.9    22.2    21.3     147.0   15.7     141.5   0.1     0.4         38.8     349.1
ring        u_tile_e2 to u_tile_e3  34    940.4    9.8     524.0    37.2    356.5    5.0     8.0     0.2         99.1     938.9
ring        u_tile_e3 to u_tile_w3  14    349.2    66.3    19.9     218.7   16.7     27.6    0.0     0.4         38.8     349.9
ring        u_tile_w3 to master     94    2713.6   25.4    1106.9   57.8    926.5    21.2    575.7   0.2         297.3    2659.5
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

The figures below come from the run of 2026-12-21 at 15:30 UTC, with the scripts of commit ``5106cda``, on the hold-repaired (ECO) databases of both routed levels built with the settings of that commit (run 015). Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.059 (0)  0.035 (0)  0.011 (0)
func   ring_clk    2.300 (0)  0.046 (0)  0.014 (0)
func   path delay  0.716 (0)
shift  scan_clk    3.486 (0)  0.011 (0)  0.004 (0)
=====  ==========  =========  =========  =========

The port budgets count from the mean clock arrival of the registers. In the flat run that mean takes in the tiles' registers too, whereas sign-off times the engine with the tile as a macro and takes the engine's own. Only paths from and to the ports are affected, and no bus segment.

The table below gives each segment's worst setup and hold slack in ``func`` mode. A row-to-tile segment covers both tiles of the row, and a tile-to-row segment both tiles' outputs.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.644     0.110    0.047
operand     E1 head to E2 trunk     0    0.732     0.057    0.019
operand     E1 head to E2 trunk     1    0.532     0.075    0.030
operand     E1 head to E2 trunk     2    0.527     0.093    0.038
operand     E1 head to E2 trunk     3    0.470     0.164    0.074
operand     E2 trunk to E3 row      0    0.784     0.086    0.034
operand     E2 trunk to E3 row      1    0.688     0.092    0.039
operand     E2 trunk to E3 row      2    0.593     0.170    0.075
operand     E2 trunk to E3 row      3    0.392     0.183    0.084
operand     E3 row to E4 tile       0    0.577     0.190    0.071
operand     E3 row to E4 tile       1    0.451     0.197    0.079
operand     E3 row to E4 tile       2    0.234     0.198    0.081
operand     E3 row to E4 tile       3    0.196     0.179    0.066
codebook    port to head            -    0.482     0.154    0.067
codebook    head to trunk           0    0.567     0.073    0.029
codebook    head to trunk           1    0.628     0.104    0.041
codebook    head to trunk           2    0.536     0.068    0.024
codebook    head to trunk           3    0.327     0.124    0.059
codebook    trunk to row            0    0.628     0.092    0.038
codebook    trunk to row            1    0.788     0.095    0.042
codebook    trunk to row            2    0.743     0.142    0.064
codebook    trunk to row            3    0.639     0.155    0.070
codebook    row to tile             0    0.520     0.214    0.077
codebook    row to tile             1    0.588     0.243    0.097
codebook    row to tile             2    0.488     0.198    0.078
codebook    row to tile             3    0.278     0.194    0.070
pull        collector to trunk      0    0.714     0.164    0.072
pull        collector to trunk      1    0.822     0.089    0.035
pull        collector to trunk      2    0.887     0.077    0.034
pull        collector to trunk      3    0.873     0.093    0.039
pull        trunk to row            0    0.648     0.282    0.129
pull        trunk to row            1    0.805     0.123    0.054
pull        trunk to row            2    0.820     0.119    0.053
pull        trunk to row            3    0.716     0.194    0.088
pull        row to tile             0    0.504     0.322    0.138
pull        row to tile             1    0.642     0.243    0.099
pull        row to tile             2    0.588     0.206    0.082
pull        row to tile             3    0.460     0.379    0.162
result      tile to row             0    0.680     0.119    0.059
result      tile to row             1    0.657     0.141    0.064
result      tile to row             2    0.652     0.171    0.075
result      tile to row             3    0.708     0.116    0.056
result      row to trunk            0    0.657     0.063    0.025
result      row to trunk            1    0.796     0.072    0.026
result      row to trunk            2    0.768     0.107    0.048
result      row to trunk            3    0.613     0.150    0.071
result      trunk to capture        0    0.631     0.158    0.072
result      trunk to capture        1    0.795     0.120    0.052
result      trunk to capture        2    0.807     0.091    0.033
result      trunk to capture        3    0.725     0.134    0.058
res_push    tile to row             0    0.716     0.155    0.079
res_push    tile to row             1    0.707     0.141    0.069
res_push    tile to row             2    0.701     0.175    0.077
res_push    tile to row             3    0.740     0.149    0.071
res_push    row to trunk            0    0.619     0.266    0.128
res_push    row to trunk            1    0.794     0.120    0.051
res_push    row to trunk            2    0.795     0.119    0.053
res_push    row to trunk            3    0.652     0.282    0.129
res_push    trunk to collector      0    0.710     0.192    0.086
res_push    trunk to collector      1    0.836     0.100    0.041
res_push    trunk to collector      2    0.846     0.088    0.038
res_push    trunk to collector      3    0.850     0.105    0.043
drain_done  tile to row             0    0.702     0.161    0.078
drain_done  tile to row             1    0.722     0.157    0.073
drain_done  tile to row             2    0.705     0.178    0.077
drain_done  tile to row             3    0.507     0.117    0.054
drain_done  row to trunk            0    0.844     0.101    0.040
drain_done  row to trunk            1    0.826     0.097    0.036
drain_done  row to trunk            2    0.797     0.114    0.052
drain_done  row to trunk            3    0.652     0.267    0.125
drain_done  trunk to issue          0    0.827     0.111    0.048
drain_done  trunk to issue          1    0.827     0.110    0.047
drain_done  trunk to issue          2    0.838     0.094    0.041
drain_done  trunk to issue          3    0.826     0.112    0.047
core_reset  synchronizer to trunk   0    0.828     0.117    0.058
core_reset  synchronizer to trunk   1    0.646     0.211    0.106
core_reset  synchronizer to trunk   2    0.468     0.368    0.190
core_reset  synchronizer to trunk   3    0.308     0.504    0.255
core_reset  trunk to row            0    0.832     0.105    0.047
core_reset  trunk to row            1    0.823     0.107    0.049
core_reset  trunk to row            2    0.757     0.190    0.081
core_reset  trunk to row            3    0.766     0.195    0.093
core_reset  row to tile             0    0.617     0.273    0.108
core_reset  row to tile             1    0.644     0.254    0.104
core_reset  row to tile             2    0.683     0.210    0.083
core_reset  row to tile             3    0.661     0.229    0.084
ring_reset  synchronizer to trunk   0    4.714     0.132    0.058
ring_reset  synchronizer to trunk   1    4.569     0.242    0.111
ring_reset  synchronizer to trunk   2    4.512     0.291    0.136
ring_reset  synchronizer to trunk   3    4.455     0.344    0.161
ring_reset  trunk to row            0    4.738     0.151    0.066
ring_reset  trunk to row            1    4.757     0.130    0.061
ring_reset  trunk to row            2    4.707     0.153    0.071
ring_reset  trunk to row            3    4.605     0.241    0.116
ring_reset  row to tile             0    3.768     0.400    0.193
ring_reset  row to tile             1    3.719     0.397    0.195
ring_reset  row to tile             2    3.788     0.376    0.179
ring_reset  row to tile             3    3.662     0.484    0.229
ring        master to u_tile_w0     -    3.897     0.350    0.167
ring        u_tile_w0 to u_tile_e0  -    3.784     0.447    0.214
ring        u_tile_e0 to u_tile_e1  -    3.664     0.519    0.252
ring        u_tile_e1 to u_tile_w1  -    3.811     0.436    0.209
ring        u_tile_w1 to u_tile_w2  -    3.657     0.542    0.256
ring        u_tile_w2 to u_tile_e2  -    3.810     0.437    0.210
ring        u_tile_e2 to u_tile_e3  -    3.690     0.513    0.245
ring        u_tile_e3 to u_tile_w3  -    3.813     0.435    0.209
ring        u_tile_w3 to master     -    4.174     0.476    0.230
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the row-to-tile operand hops of rows 3 and 2 (0.196 and 0.234 ns), where the station's row stage drives both tiles of the row. The least hold slack at FF is 0.019 to 0.025 ns, on hops between two spine registers with no logic between them (the head-to-trunk operand hop of row 0, the head-to-trunk codebook hop of row 2 and the row-to-trunk result hop of row 0). The station-to-tile segments keep at least 0.066 ns at FF, the tile-to-station segments 0.054 ns and the ring hops 0.167 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.085     0.057    0.019
codebook    9.167     0.068    0.024
pull        9.349     0.077    0.034
result      9.502     0.063    0.025
res_push    9.508     0.088    0.038
drain_done  9.396     0.094    0.036
core_reset  9.197     0.105    0.047
ring_reset  8.662     0.130    0.058
ring        8.657     0.350    0.167
==========  ========  =======  =======

Outside the bus segments, ``shift`` meets hold at both corners too (+0.011 ns at SS and +0.004 ns at FF, both from ``ring_in_data`` into the ring master). In this mode one scan clock drives both clock ports, and the crossings between ``clk`` and ``ring_clk`` have no hold exception. The tile's own timing has both clocks reach its pins together, but the engine's two trees do not. In earlier layouts ``ring_clk`` reached a tile pin up to 53 ps after ``clk`` (SS) or 33 ps before it (FF), and in this one 1 to 22 ps before it. Before run 015 this left 271 endpoints in the tiles' crossings short by up to 0.048 ns. The tile's hold ECO now allows ``ring_clk`` from 60 ps before to 90 ps after ``clk`` at its pins (``flow/mve_tile/shift_skew.sdc``), and the integration notes give that window as a budget of the engine.

Open
----

Nothing in the bus plan is open. The figures rest on the layout flow's extraction and the SRAMs' typical views, so they are estimates where a path meets a macro, and no bus segment does.
