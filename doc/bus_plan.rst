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
u_station_r0  trunk  208        153.2     32.4    42.5      52.7
u_station_r0  row    208        153.2     57.5    67.4      77.2
u_station_r1  trunk  208        151.7     107.7   122.4     136.9
u_station_r1  row    208        152.3     143.3   157.1     171.5
u_station_r2  trunk  208        152.5     142.8   155.1     167.1
u_station_r2  row    208        152.7     206.0   232.5     258.7
u_station_r3  trunk  208        152.6     192.2   202.5     212.5
u_station_r3  row    208        153.3     301.3   327.4     353.4
============  =====  =========  ========  ======  ========  ======

Every register lies in its band or, where legalization moved it, at most 0.7 um outside (the row stage of row 1). The longest hops along the spine all end in the trunk stage of row 3. They are the ring reset from its synchronizer (194.5 um), the operand bus from the buffer head (182.8 um) and the core reset from its synchronizer (173.4 um). The ring hop from ``u_tile_w3`` back to the master (291.6 um) crosses four rows, as the integration notes expect, and has over 4 ns of setup slack.

Layers
------

The engine routes signals on M2 to M7. Over the tiles it may use only every third M6 track, and M7 only in the spine and the channels. The table gives the routed wire of every net between the two registers of each segment, over all rows, by layer. A segment's nets are found in the DEF by tracing forward from the source registers' outputs through buffers and logic to the sink registers' data pins or the tile pins, and a net counts if it leads to a sink. A source register's net also carries its scan connection, which is counted with it. "Over tiles" is the part of that wire inside a tile's outline, and "Longest" the longest Manhattan distance from a source pin to a sink pin that it reaches. HPWL is the half-perimeter of the same nets, which is all that a placed DEF gives.

==========  ======================  ====  =======  ======  ======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3      M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  ======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      639   3257.2   293.9   1032.9  205.4   1243.0   23.0    458.9   0.0         66.5     3247.6
operand     E1 head to E2 trunk     600   11948.3  270.4   3451.1  261.2   4878.7   81.1    3005.8  0.0         182.8    11819.2
operand     E2 trunk to E3 row      1230  26131.3  401.4   9842.5  302.5   10217.6  103.8   5263.5  0.0         147.8    26078.4
operand     E3 row to E4 tile       1031  24865.5  1226.3  8164.0  3325.3  6613.5   1868.8  3667.7  7.8         77.4     24747.3
codebook    port to head            436   3728.2   229.3   953.3   205.7   1554.6   44.8    740.4   0.0         120.2    3696.2
codebook    head to trunk           529   12713.4  229.7   3770.9  233.4   4911.7   82.6    3485.1  0.0         155.2    12554.0
codebook    trunk to row            1234  20945.4  387.0   7795.6  323.1   8452.2   86.6    3900.9  0.0         150.4    20873.1
codebook    row to tile             840   14829.5  1413.4  2265.1  5427.2  1580.6   3635.6  507.6   11.2        62.3     14768.6
pull        collector to trunk      28    419.2    25.6    122.5   14.5    150.2    2.8     103.5   0.0         89.0     411.5
pull        trunk to row            37    743.1    17.9    387.1   12.5    277.4    2.2     46.0    0.0         141.7    739.9
pull        row to tile             36    727.7    51.6    253.0   48.7    304.4    2.4     67.5    0.2         46.0     726.4
result      tile to row             2158  15478.8  1122.2  2335.7  7683.5  2069.2   1072.1  1196.2  10.1        70.6     15592.7
result      row to trunk            1083  17425.0  371.7   6714.8  302.5   7384.6   54.4    2596.9  0.0         146.9    17388.1
result      trunk to capture        848   13324.6  372.9   3709.7  342.8   5348.3   98.6    3452.2  0.0         98.6     13178.1
res_push    tile to row             56    559.0    22.2    223.8   71.1    227.1    14.8    0.0     0.2         71.2     563.3
res_push    row to trunk            41    811.4    29.9    227.3   7.9     393.5    3.2     149.7   0.0         109.8    809.7
res_push    trunk to collector      27    339.6    11.5    111.5   14.3    118.7    1.8     81.8    0.0         87.5     341.3
drain_done  tile to row             57    569.2    25.7    216.4   57.7    87.4     12.2    169.8   0.2         65.9     566.1
drain_done  row to trunk            36    718.9    23.2    363.4   4.8     220.7    8.5     98.2    0.0         109.2    716.1
drain_done  trunk to issue          26    328.4    13.0    133.9   18.1    70.4     11.1    82.0    0.0         78.6     321.9
core_reset  synchronizer to trunk   13    259.2    25.8    64.1    49.4    64.6     4.6     50.6    0.0         173.4    233.5
core_reset  trunk to row            18    288.7    6.1     110.4   3.4     156.7    1.1     11.1    0.0         140.8    286.9
core_reset  row to tile             15    331.2    32.7    89.9    57.7    96.4     54.3    0.2     0.2         38.1     330.3
ring_reset  synchronizer to trunk   10    200.7    6.1     77.3    5.9     87.1     0.6     23.6    0.0         194.5    199.0
ring_reset  trunk to row            18    317.0    5.4     116.0   2.8     103.9    0.6     88.3    0.0         141.2    315.4
ring_reset  row to tile             15    251.7    31.6    54.9    36.9    40.7     74.9    12.7    0.2         39.7     249.7
ring        master to u_tile_w0     18    63.8     21.7    15.0    27.1    0.0      0.0     0.0     0.2         6.7      65.1
ring        u_tile_w0 to u_tile_e0  18    351.5    29.6    34.5    252.3   7.6      27.6    0.0     0.4         38.8     348.1
ring        u_tile_e0 to u_tile_e1  32    943.3    4.4     237.6   32.5    507.1    17.2    144.4   0.2         99.1     939.8
ring        u_tile_e1 to u_tile_w1  18    352.7    17.0    28.4    154.1   10.7     142.4   0.1     0.4         38.8     351.2
ring        u_tile_w1 to u_tile_w2  40    959.2    25.3    369.6   42.0    467.0    3.8     51.6    0.5         99.1     940.2
ring        u_tile_w2 to u_tile_e2  15    347.5    23.2    25.8    203.6   7.4      83.3    4.2     0.4         38.8     349.0
ring        u_tile_e2 to u_tile_e3  34    944.4    11.7    427.1   35.6    338.6    8.5     122.9   0.2         99.1     938.9
ring        u_tile_e3 to u_tile_w3  15    348.6    62.3    20.4    179.6   15.5     70.8    0.0     0.4         38.8     350.3
ring        u_tile_w3 to master     88    2641.5   33.4    1086.6  32.7    938.5    7.3     543.0   0.2         291.6    2612.3
==========  ======================  ====  =======  ======  ======  ======  =======  ======  ======  ==========  =======  =======

The long hops along the spine run mostly on M3 and M5, the vertical layers. M7 carries 25% of the head-to-trunk wire of the operand bus and 27% of that of the codebook bus, less than M3 in both. The hops to and from the tiles run along the spine on the same layers and turn to the tile pins on M4 and M6, the horizontal layers. The tile pins are on M4. M2 carries little.

Feedthroughs
------------

There are none, which three checks show:

- Every tile pin is a port of ``mve_tile``. The tile has 148 input and 84 output pins (232 in all), and its LEF puts each of them on the pin edge. The flat run finds no timing path, constrained or not, that passes an input pin and then an output pin of the same tile, for any of the eight tiles. The run fails if it finds one, and it did on a copy of the routed tile in which ``ring_in_valid`` drives the buffer of ``ring_out_valid``.
- Every hop of the ring enters a tile's ring node register and leaves from it, so the ring passes the tiles through registers, not through wire.
- Of the engine's routed signal wire, only 36.2 um lies inside the tile outlines, all on M4, and no net has more than 0.039 um there. That is where the wires meet the tile pins, which lie 0.2 um deep at the pin edge. No top-level wire crosses a tile on any layer.

Flat timing
-----------

The engine is timed flat in one session for each mode and corner: the slow corner (SS, setup and hold) and the fast corner (FF, hold), in ``func`` and ``shift``. A session reads the libraries of the corner with the SRAMs' typical views, the engine's final netlist and the tile's final netlist, which all eight tile instances link to. It then reads the engine's SPEF, and the tile's SPEF once for each instance with ``read_spef -path``, before the engine's SDC of the mode with the clocks propagated. Both SPEFs come from the layout flow's extraction, which has one RC set, so the fast corner uses the same parasitics. The run stops if a file is missing, if a cell has no library, if more than 0.1% of a scope's loaded drivers have no parasitics, if a segment has no path, or if a tile passes a signal from an input to an output. It also fails when any path group has an endpoint that misses, in setup at SS or in hold at SS and FF, in either mode, and its report lists every such endpoint. A missing tile SPEF, a library list without the LVT libraries, a tile SPEF cut to 2,000 nets (placement estimates written for the test), an SDC without clocks and the feedthrough above each stopped it. So did the tile SPEF with every wire resistance made 40 times larger (``make flat-timing-fault``), on which the ``func`` session at SS ended with 40831 endpoints missing, the worst at -2.075 ns of setup.

The tables of this note come from the run of 2026-12-24 at 15:33 UTC, which has the input digest ``dd8a6aecefc1``. It used the scripts of commit ``566c084`` on the hold-repaired (ECO) databases of both routed levels, which were built with the flow of the same commit. Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.050 (0)  0.043 (0)  0.012 (0)
func   ring_clk    2.198 (0)  0.056 (0)  0.019 (0)
func   path delay  0.750 (0)
shift  scan_clk    4.386 (0)  0.043 (0)  0.012 (0)
=====  ==========  =========  =========  =========

The port budgets count from the mean clock arrival of the registers. In the flat run that mean takes in the tiles' registers too, whereas sign-off times the engine with the tile as a macro and takes the engine's own. Only paths from and to the ports are affected, and no bus segment.

The table below gives each segment's worst setup and hold slack in ``func`` mode. A row-to-tile segment covers both tiles of the row, and a tile-to-row segment both tiles' outputs.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.586     0.104    0.047
operand     E1 head to E2 trunk     0    0.756     0.067    0.023
operand     E1 head to E2 trunk     1    0.561     0.063    0.024
operand     E1 head to E2 trunk     2    0.466     0.095    0.040
operand     E1 head to E2 trunk     3    0.402     0.148    0.062
operand     E2 trunk to E3 row      0    0.780     0.086    0.036
operand     E2 trunk to E3 row      1    0.654     0.091    0.035
operand     E2 trunk to E3 row      2    0.586     0.152    0.073
operand     E2 trunk to E3 row      3    0.377     0.212    0.098
operand     E3 row to E4 tile       0    0.558     0.229    0.090
operand     E3 row to E4 tile       1    0.428     0.229    0.102
operand     E3 row to E4 tile       2    0.232     0.237    0.097
operand     E3 row to E4 tile       3    0.194     0.240    0.099
codebook    port to head            -    0.473     0.127    0.059
codebook    head to trunk           0    0.605     0.069    0.028
codebook    head to trunk           1    0.665     0.090    0.039
codebook    head to trunk           2    0.587     0.094    0.039
codebook    head to trunk           3    0.423     0.168    0.073
codebook    trunk to row            0    0.720     0.091    0.039
codebook    trunk to row            1    0.809     0.106    0.042
codebook    trunk to row            2    0.693     0.130    0.059
codebook    trunk to row            3    0.593     0.113    0.059
codebook    row to tile             0    0.550     0.255    0.102
codebook    row to tile             1    0.572     0.242    0.101
codebook    row to tile             2    0.483     0.242    0.095
codebook    row to tile             3    0.247     0.238    0.095
pull        collector to trunk      0    0.766     0.129    0.058
pull        collector to trunk      1    0.851     0.107    0.048
pull        collector to trunk      2    0.752     0.084    0.036
pull        collector to trunk      3    0.752     0.112    0.045
pull        trunk to row            0    0.644     0.197    0.094
pull        trunk to row            1    0.824     0.110    0.044
pull        trunk to row            2    0.787     0.090    0.044
pull        trunk to row            3    0.697     0.166    0.081
pull        row to tile             0    0.505     0.354    0.153
pull        row to tile             1    0.591     0.273    0.114
pull        row to tile             2    0.598     0.268    0.113
pull        row to tile             3    0.324     0.401    0.174
result      tile to row             0    0.629     0.184    0.081
result      tile to row             1    0.622     0.197    0.086
result      tile to row             2    0.608     0.176    0.082
result      tile to row             3    0.674     0.166    0.077
result      row to trunk            0    0.795     0.064    0.023
result      row to trunk            1    0.805     0.098    0.039
result      row to trunk            2    0.732     0.106    0.044
result      row to trunk            3    0.582     0.138    0.057
result      trunk to capture        0    0.658     0.169    0.073
result      trunk to capture        1    0.809     0.098    0.042
result      trunk to capture        2    0.774     0.109    0.047
result      trunk to capture        3    0.658     0.158    0.074
res_push    tile to row             0    0.671     0.195    0.087
res_push    tile to row             1    0.643     0.213    0.093
res_push    tile to row             2    0.635     0.210    0.088
res_push    tile to row             3    0.755     0.107    0.052
res_push    row to trunk            0    0.650     0.200    0.091
res_push    row to trunk            1    0.832     0.102    0.043
res_push    row to trunk            2    0.761     0.150    0.062
res_push    row to trunk            3    0.644     0.236    0.102
res_push    trunk to collector      0    0.752     0.150    0.073
res_push    trunk to collector      1    0.839     0.096    0.041
res_push    trunk to collector      2    0.905     0.086    0.034
res_push    trunk to collector      3    0.831     0.115    0.053
drain_done  tile to row             0    0.675     0.188    0.085
drain_done  tile to row             1    0.647     0.207    0.091
drain_done  tile to row             2    0.637     0.201    0.084
drain_done  tile to row             3    0.732     0.122    0.062
drain_done  row to trunk            0    0.795     0.129    0.055
drain_done  row to trunk            1    0.828     0.108    0.045
drain_done  row to trunk            2    0.777     0.132    0.054
drain_done  row to trunk            3    0.624     0.236    0.105
drain_done  trunk to issue          0    0.803     0.125    0.052
drain_done  trunk to issue          1    0.842     0.086    0.034
drain_done  trunk to issue          2    0.888     0.086    0.034
drain_done  trunk to issue          3    0.763     0.142    0.068
core_reset  synchronizer to trunk   0    0.820     0.117    0.055
core_reset  synchronizer to trunk   1    0.559     0.324    0.166
core_reset  synchronizer to trunk   2    0.298     0.544    0.278
core_reset  synchronizer to trunk   3    0.292     0.550    0.281
core_reset  trunk to row            0    0.843     0.109    0.050
core_reset  trunk to row            1    0.818     0.139    0.057
core_reset  trunk to row            2    0.729     0.178    0.080
core_reset  trunk to row            3    0.689     0.210    0.104
core_reset  row to tile             0    0.597     0.278    0.117
core_reset  row to tile             1    0.600     0.275    0.117
core_reset  row to tile             2    0.636     0.251    0.100
core_reset  row to tile             3    0.412     0.452    0.198
ring_reset  synchronizer to trunk   0    4.746     0.118    0.053
ring_reset  synchronizer to trunk   1    4.538     0.299    0.141
ring_reset  synchronizer to trunk   2    4.443     0.382    0.181
ring_reset  synchronizer to trunk   3    4.376     0.421    0.199
ring_reset  trunk to row            0    4.734     0.157    0.069
ring_reset  trunk to row            1    4.730     0.161    0.072
ring_reset  trunk to row            2    4.696     0.151    0.071
ring_reset  trunk to row            3    4.602     0.243    0.118
ring_reset  row to tile             0    4.089     0.333    0.154
ring_reset  row to tile             1    4.088     0.334    0.155
ring_reset  row to tile             2    4.132     0.281    0.133
ring_reset  row to tile             3    4.044     0.363    0.170
ring        master to u_tile_w0     -    4.181     0.254    0.117
ring        u_tile_w0 to u_tile_e0  -    3.925     0.472    0.221
ring        u_tile_e0 to u_tile_e1  -    3.794     0.541    0.256
ring        u_tile_e1 to u_tile_w1  -    3.912     0.476    0.223
ring        u_tile_w1 to u_tile_w2  -    3.795     0.555    0.268
ring        u_tile_w2 to u_tile_e2  -    3.917     0.449    0.211
ring        u_tile_e2 to u_tile_e3  -    3.814     0.538    0.253
ring        u_tile_e3 to u_tile_w3  -    3.924     0.445    0.210
ring        u_tile_w3 to master     -    4.115     0.558    0.254
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the row-to-tile operand hops of rows 3 and 2 (0.194 and 0.232 ns), where the station's row stage drives both tiles of the row, and then on the row-to-tile codebook hop of row 3 (0.247 ns) and the core reset's hops from its synchronizer to the trunk stage of rows 3 and 2 (0.292 and 0.298 ns). The least hold slack at FF is 0.023 ns, on the head-to-trunk operand hop and the row-to-trunk result hop of row 0, which are short hops between two spine registers. The station-to-tile segments keep at least 0.090 ns at FF, the tile-to-station segments 0.052 ns and the ring hops 0.117 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.083     0.063    0.023
codebook    9.136     0.069    0.028
pull        9.213     0.084    0.036
result      9.471     0.064    0.023
res_push    9.524     0.086    0.034
drain_done  9.513     0.086    0.034
core_reset  9.181     0.109    0.050
ring_reset  9.044     0.118    0.053
ring        8.794     0.254    0.117
==========  ========  =======  =======

Outside the bus segments, ``shift`` meets hold at both corners too (+0.043 ns at SS and +0.012 ns at FF, both on a scan input inside a tile: at SS from ``g_mac[1].u_mac.g_accumulate[0].u_adder.l3_exponent[2]`` to ``l3_operand_b[29]`` in ``u_tile_w3``, at FF from ``g_mac[0].u_mac.g_accumulate[0].u_adder.l3_operand_a[24]`` to ``l3_operand_a[26]`` in ``u_tile_w2``). In this mode one scan clock drives both clock ports, and the crossings between ``clk`` and ``ring_clk`` have no hold exception. The tile's own timing has both clocks reach its pins together, but the engine's two trees do not. In this layout ``ring_clk`` reaches the tile pins 23.7 to 33.3 ps after ``clk`` at SS and 10.8 to 21.0 ps after it at FF. The tile's hold ECO allows ``ring_clk`` from 60 ps before to 90 ps after ``clk`` at its pins (``flow/mve_tile/shift_skew.sdc``), and the integration notes give that window as a budget of the engine.

Open
----

Nothing in the bus plan is open. The figures rest on the layout flow's extraction and the SRAMs' typical views, so they are estimates where a path meets a macro, and no bus segment does.
