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
u_station_r0  trunk  208        151.1     32.4    42.7      52.6
u_station_r0  row    208        150.7     57.0    67.9      77.5
u_station_r1  trunk  208        150.6     108.0   122.0     136.9
u_station_r1  row    208        151.5     143.6   157.4     171.2
u_station_r2  trunk  208        151.0     143.4   155.0     166.9
u_station_r2  row    208        151.7     206.0   232.5     258.7
u_station_r3  trunk  208        150.7     192.5   202.5     212.5
u_station_r3  row    208        151.4     301.0   327.2     353.5
============  =====  =========  ========  ======  ========  ======

Every register lies in its band or, where legalization moved it, less than 1 um outside. The longest hops along the spine all end in the trunk stage of row 3. They are the ring reset from its synchronizer (202 um), the core reset from its synchronizer (186 um) and the operand bus from the buffer head (181 um), against up to 279 um when the placer chose the heights. The ring hop from ``u_tile_w3`` back to the master (298 um) crosses four rows, as the integration notes expect, and has over 4 ns of setup slack.

Layers
------

The engine routes signals on M2 to M7. Over the tiles it may use only every third M6 track, and M7 only in the spine and the channels. The table gives the routed wire of every net between the two registers of each segment, over all rows, by layer. A segment's nets are found in the DEF by tracing forward from the source registers' outputs through buffers and logic to the sink registers' data pins or the tile pins, and a net counts if it leads to a sink. A source register's net also carries its scan connection, which is counted with it. "Over tiles" is the part of that wire inside a tile's outline, and "Longest" the longest Manhattan distance from a source pin to a sink pin that it reaches. HPWL is the half-perimeter of the same nets, which is all that a placed DEF gives.

==========  ======================  ====  =======  ======  ======  ======  ======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3      M4      M5      M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  ======  ======  ======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      624   2821.4   299.8   991.0   160.9   983.0   55.0    331.5   0.0         68.4     2793.9
operand     E1 head to E2 trunk     574   11693.0  283.7   3708.7  215.5   4412.3  83.1    2989.6  0.0         180.6    11569.9
operand     E2 trunk to E3 row      1197  24167.6  425.0   9475.4  464.2   9788.2  103.8   3911.0  0.0         147.3    24001.4
operand     E3 row to E4 tile       1012  21397.8  1144.6  6496.7  3411.8  5488.0  1853.1  3003.6  7.8         73.9     21147.8
codebook    port to head            364   2648.9   227.1   777.0   186.7   893.0   87.6    477.5   0.0         135.8    2599.9
codebook    head to trunk           554   13290.1  251.7   3555.8  353.5   4996.0  183.4   3949.6  0.0         157.7    12994.5
codebook    trunk to row            1211  21048.3  419.6   7950.5  457.0   7772.7  170.8   4277.6  0.0         150.5    20880.2
codebook    row to tile             849   14839.4  1339.6  2535.9  5028.2  1623.8  4139.0  172.8   11.2        59.2     14740.0
pull        collector to trunk      29    456.4    29.0    123.8   16.4    132.6   6.5     148.0   0.0         101.9    454.3
pull        trunk to row            39    800.2    19.4    292.8   16.7    157.5   5.6     308.3   0.0         124.6    792.3
pull        row to tile             36    731.6    40.8    373.1   50.1    234.2   1.1     32.3    0.2         42.7     729.2
result      tile to row             1655  15437.2  829.3   2081.4  7315.1  2643.5  1467.7  1100.3  10.1        78.3     15447.9
result      row to trunk            1069  18320.8  407.5   8188.5  437.6   7084.3  72.5    2130.3  0.0         146.3    18244.6
result      trunk to capture        838   13280.9  400.0   3785.0  393.8   5621.4  116.7   2964.1  0.0         116.2    13143.0
res_push    tile to row             35    393.6    12.6    125.1   46.1    162.8   4.5     42.5    0.2         64.8     393.8
res_push    row to trunk            42    876.2    29.9    350.4   30.3    292.0   3.7     169.9   0.0         109.2    872.4
res_push    trunk to collector      29    371.4    13.5    90.8    18.9    158.7   3.9     85.6    0.0         99.7     368.0
drain_done  tile to row             45    587.6    9.9     179.4   56.8    329.8   9.0     2.7     0.2         66.5     589.5
drain_done  row to trunk            35    662.1    19.0    252.6   11.1    184.1   4.0     191.4   0.0         108.7    657.4
drain_done  trunk to issue          24    265.8    24.9    87.5    10.0    44.9    6.1     92.4    0.0         59.5     257.3
core_reset  synchronizer to trunk   14    276.3    33.8    106.3   35.2    57.6    2.9     40.7    0.0         185.6    241.7
core_reset  trunk to row            16    283.0    17.5    121.5   3.9     118.8   0.1     21.2    0.0         119.5    284.2
core_reset  row to tile             12    201.7    12.7    20.8    90.3    14.2    51.0    12.7    0.2         39.3     198.0
ring_reset  synchronizer to trunk   9     257.8    5.0     56.1    7.4     122.8   2.4     64.0    0.0         201.8    253.3
ring_reset  trunk to row            19    297.3    5.5     100.0   8.3     160.3   1.1     22.0    0.0         128.8    293.4
ring_reset  row to tile             15    276.2    31.8    101.5   43.8    24.7    73.9    0.5     0.2         46.5     273.5
ring        master to u_tile_w0     18    72.4     12.4    12.9    47.1    0.0     0.0     0.0     0.2         6.5      73.9
ring        u_tile_w0 to u_tile_e0  16    352.2    12.8    28.6    225.5   13.8    71.7    0.0     0.4         38.8     348.2
ring        u_tile_e0 to u_tile_e1  34    946.3    12.0    400.0   36.9    368.5   8.9     120.0   0.2         99.1     938.9
ring        u_tile_e1 to u_tile_w1  15    348.8    44.5    13.5    162.6   18.9    105.6   3.6     0.4         38.8     350.3
ring        u_tile_w1 to u_tile_w2  40    969.0    38.3    490.8   35.4    296.0   7.1     101.4   0.5         99.1     940.3
ring        u_tile_w2 to u_tile_e2  14    346.9    25.3    28.0    198.6   8.5     86.4    0.1     0.4         38.8     348.5
ring        u_tile_e2 to u_tile_e3  34    953.6    15.9    430.0   37.0    368.9   12.0    89.9    0.2         99.1     939.5
ring        u_tile_e3 to u_tile_w3  15    349.4    78.8    14.9    164.6   21.7    69.3    0.0     0.4         38.8     350.3
ring        u_tile_w3 to master     92    2746.7   28.5    1205.0  62.7    954.1   26.2    470.3   0.2         298.1    2677.3
==========  ======================  ====  =======  ======  ======  ======  ======  ======  ======  ==========  =======  =======

The long hops along the spine run mostly on M3 and M5, the vertical layers. M7 carries about a quarter of the head-to-trunk wire of the operand bus and 30% of that of the codebook bus, where it takes more than M3. The hops to and from the tiles run along the spine on the same layers and turn to the tile pins on M4 and M6, the horizontal layers. The tile pins are on M4. M2 carries little.

Feedthroughs
------------

There are none, which three checks show:

- Every tile pin is a port of ``mve_tile``. The tile has 148 input and 84 output pins (232 in all), and its LEF puts each of them on the pin edge. The flat run finds no timing path, constrained or not, that passes an input pin and then an output pin of the same tile, for any of the eight tiles. The run fails if it finds one, and it did on a copy of the routed tile in which ``ring_in_valid`` drives the buffer of ``ring_out_valid``.
- Every hop of the ring enters a tile's ring node register and leaves from it, so the ring passes the tiles through registers, not through wire.
- Of the engine's routed signal wire, only 36.2 um lies inside the tile outlines, all on M4, and no net has more than 0.039 um there. That is where the wires meet the tile pins, which lie 0.2 um deep at the pin edge. No top-level wire crosses a tile on any layer.

Flat timing
-----------

The engine is timed flat in one session for each mode and corner: the slow corner (SS, setup and hold) and the fast corner (FF, hold), in ``func`` and ``shift``. A session reads the libraries of the corner with the SRAMs' typical views, the engine's final netlist and the tile's final netlist, which all eight tile instances link to. It then reads the engine's SPEF, and the tile's SPEF once for each instance with ``read_spef -path``, before the engine's SDC of the mode with the clocks propagated. Both SPEFs come from the layout flow's extraction, which has one RC set, so the fast corner uses the same parasitics. The run stops if a file is missing, if a cell has no library, if more than 0.1% of a scope's loaded drivers have no parasitics, if a segment has no path, or if a tile passes a signal from an input to an output. A missing tile SPEF, a library list without the LVT libraries, a tile SPEF cut to 2,000 nets (placement estimates written for the test), an SDC without clocks and the feedthrough above each stopped it.

The tables of this note come from the run of 2026-12-21 at 20:52 UTC, which has the input digest ``e3a236f754e2``. It used the scripts of commit ``8124cce`` on the hold-repaired (ECO) databases of both routed levels, which were built with the flow of the same commit. Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.063 (0)  0.044 (0)  0.013 (0)
func   ring_clk    2.268 (0)  0.056 (0)  0.018 (0)
func   path delay  0.736 (0)
shift  scan_clk    4.150 (0)  0.044 (0)  0.013 (0)
=====  ==========  =========  =========  =========

The port budgets count from the mean clock arrival of the registers. In the flat run that mean takes in the tiles' registers too, whereas sign-off times the engine with the tile as a macro and takes the engine's own. Only paths from and to the ports are affected, and no bus segment.

The table below gives each segment's worst setup and hold slack in ``func`` mode. A row-to-tile segment covers both tiles of the row, and a tile-to-row segment both tiles' outputs.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.668     0.100    0.044
operand     E1 head to E2 trunk     0    0.727     0.065    0.021
operand     E1 head to E2 trunk     1    0.547     0.067    0.026
operand     E1 head to E2 trunk     2    0.538     0.097    0.043
operand     E1 head to E2 trunk     3    0.457     0.155    0.071
operand     E2 trunk to E3 row      0    0.738     0.078    0.035
operand     E2 trunk to E3 row      1    0.674     0.068    0.031
operand     E2 trunk to E3 row      2    0.580     0.134    0.060
operand     E2 trunk to E3 row      3    0.402     0.175    0.085
operand     E3 row to E4 tile       0    0.533     0.220    0.085
operand     E3 row to E4 tile       1    0.450     0.228    0.098
operand     E3 row to E4 tile       2    0.255     0.226    0.090
operand     E3 row to E4 tile       3    0.193     0.205    0.073
codebook    port to head            -    0.474     0.117    0.052
codebook    head to trunk           0    0.535     0.060    0.023
codebook    head to trunk           1    0.620     0.068    0.026
codebook    head to trunk           2    0.465     0.081    0.035
codebook    head to trunk           3    0.306     0.115    0.052
codebook    trunk to row            0    0.766     0.096    0.039
codebook    trunk to row            1    0.803     0.106    0.043
codebook    trunk to row            2    0.675     0.119    0.053
codebook    trunk to row            3    0.663     0.157    0.077
codebook    row to tile             0    0.550     0.225    0.090
codebook    row to tile             1    0.565     0.262    0.114
codebook    row to tile             2    0.485     0.230    0.091
codebook    row to tile             3    0.307     0.210    0.076
pull        collector to trunk      0    0.706     0.180    0.077
pull        collector to trunk      1    0.845     0.079    0.034
pull        collector to trunk      2    0.796     0.108    0.041
pull        collector to trunk      3    0.846     0.097    0.040
pull        trunk to row            0    0.597     0.259    0.124
pull        trunk to row            1    0.817     0.101    0.044
pull        trunk to row            2    0.729     0.148    0.066
pull        trunk to row            3    0.766     0.164    0.079
pull        row to tile             0    0.485     0.338    0.145
pull        row to tile             1    0.602     0.277    0.118
pull        row to tile             2    0.552     0.244    0.097
pull        row to tile             3    0.441     0.368    0.153
result      tile to row             0    0.648     0.157    0.073
result      tile to row             1    0.614     0.203    0.087
result      tile to row             2    0.638     0.179    0.080
result      tile to row             3    0.691     0.123    0.061
result      row to trunk            0    0.696     0.058    0.021
result      row to trunk            1    0.792     0.086    0.037
result      row to trunk            2    0.748     0.081    0.032
result      row to trunk            3    0.569     0.158    0.069
result      trunk to capture        0    0.639     0.170    0.083
result      trunk to capture        1    0.803     0.123    0.053
result      trunk to capture        2    0.808     0.101    0.042
result      trunk to capture        3    0.711     0.118    0.049
res_push    tile to row             0    0.726     0.154    0.070
res_push    tile to row             1    0.655     0.214    0.088
res_push    tile to row             2    0.689     0.185    0.081
res_push    tile to row             3    0.659     0.158    0.077
res_push    row to trunk            0    0.666     0.214    0.098
res_push    row to trunk            1    0.807     0.123    0.056
res_push    row to trunk            2    0.785     0.104    0.044
res_push    row to trunk            3    0.674     0.248    0.110
res_push    trunk to collector      0    0.741     0.193    0.088
res_push    trunk to collector      1    0.822     0.098    0.040
res_push    trunk to collector      2    0.900     0.076    0.028
res_push    trunk to collector      3    0.786     0.106    0.042
drain_done  tile to row             0    0.709     0.183    0.084
drain_done  tile to row             1    0.665     0.212    0.088
drain_done  tile to row             2    0.692     0.186    0.082
drain_done  tile to row             3    0.600     0.154    0.083
drain_done  row to trunk            0    0.832     0.107    0.042
drain_done  row to trunk            1    0.812     0.111    0.044
drain_done  row to trunk            2    0.798     0.108    0.044
drain_done  row to trunk            3    0.664     0.228    0.103
drain_done  trunk to issue          0    0.815     0.127    0.057
drain_done  trunk to issue          1    0.858     0.075    0.030
drain_done  trunk to issue          2    0.899     0.088    0.033
drain_done  trunk to issue          3    0.794     0.107    0.042
core_reset  synchronizer to trunk   0    0.732     0.194    0.095
core_reset  synchronizer to trunk   1    0.549     0.328    0.167
core_reset  synchronizer to trunk   2    0.384     0.466    0.240
core_reset  synchronizer to trunk   3    0.307     0.507    0.263
core_reset  trunk to row            0    0.856     0.112    0.049
core_reset  trunk to row            1    0.820     0.118    0.050
core_reset  trunk to row            2    0.740     0.165    0.077
core_reset  trunk to row            3    0.759     0.184    0.086
core_reset  row to tile             0    0.580     0.314    0.129
core_reset  row to tile             1    0.587     0.311    0.135
core_reset  row to tile             2    0.648     0.246    0.098
core_reset  row to tile             3    0.674     0.219    0.079
ring_reset  synchronizer to trunk   0    4.719     0.138    0.064
ring_reset  synchronizer to trunk   1    4.543     0.266    0.133
ring_reset  synchronizer to trunk   2    4.448     0.351    0.176
ring_reset  synchronizer to trunk   3    4.401     0.391    0.192
ring_reset  trunk to row            0    4.742     0.146    0.066
ring_reset  trunk to row            1    4.730     0.159    0.071
ring_reset  trunk to row            2    4.663     0.180    0.077
ring_reset  trunk to row            3    4.606     0.225    0.099
ring_reset  row to tile             0    3.857     0.396    0.186
ring_reset  row to tile             1    3.844     0.412    0.189
ring_reset  row to tile             2    3.948     0.354    0.168
ring_reset  row to tile             3    3.817     0.431    0.205
ring        master to u_tile_w0     -    3.970     0.331    0.159
ring        u_tile_w0 to u_tile_e0  -    3.849     0.441    0.208
ring        u_tile_e0 to u_tile_e1  -    3.703     0.523    0.252
ring        u_tile_e1 to u_tile_w1  -    3.848     0.442    0.206
ring        u_tile_w1 to u_tile_w2  -    3.705     0.543    0.258
ring        u_tile_w2 to u_tile_e2  -    3.848     0.443    0.206
ring        u_tile_e2 to u_tile_e3  -    3.718     0.527    0.248
ring        u_tile_e3 to u_tile_w3  -    3.850     0.433    0.204
ring        u_tile_w3 to master     -    4.156     0.493    0.232
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the row-to-tile operand hops of rows 3 and 2 (0.193 and 0.255 ns), where the station's row stage drives both tiles of the row. The least hold slack at FF is 0.021 to 0.023 ns, on short hops between two spine registers of row 0 (the head-to-trunk operand and codebook hops and the row-to-trunk result hop). The station-to-tile segments keep at least 0.073 ns at FF, the tile-to-station segments 0.061 ns and the ring hops 0.159 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.082     0.065    0.021
codebook    9.195     0.060    0.023
pull        9.330     0.079    0.034
result      9.458     0.058    0.021
res_push    9.544     0.076    0.028
drain_done  9.489     0.075    0.030
core_reset  9.196     0.112    0.049
ring_reset  8.817     0.138    0.064
ring        8.703     0.331    0.159
==========  ========  =======  =======

Outside the bus segments, ``shift`` meets hold at both corners too (+0.044 ns at SS and +0.013 ns at FF, the latter on a scan input inside ``u_tile_w0``, from ``g_mac[0].u_mac.m4_sign[0]`` to ``m4_inf[1]``). In this mode one scan clock drives both clock ports, and the crossings between ``clk`` and ``ring_clk`` have no hold exception. The tile's own timing has both clocks reach its pins together, but the engine's two trees do not. In earlier layouts ``ring_clk`` reached a tile pin up to 53 ps after ``clk`` (SS) or 33 ps before it (FF), and in the layouts of commit ``8124cce`` from 8.5 ps before it to 12.1 ps after it. Before run 015 this left 271 endpoints in the tiles' crossings short by up to 0.048 ns. The tile's hold ECO now allows ``ring_clk`` from 60 ps before to 90 ps after ``clk`` at its pins (``flow/mve_tile/shift_skew.sdc``), and the integration notes give that window as a budget of the engine.

Open
----

Nothing in the bus plan is open. The figures rest on the layout flow's extraction and the SRAMs' typical views, so they are estimates where a path meets a macro, and no bus segment does.
