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
u_station_r0  trunk  208        153.1     39.7    71.1      119.7
u_station_r0  row    208        153.7     41.9    64.1      79.7
u_station_r1  trunk  208        152.1     89.6    148.8     168.0
u_station_r1  row    208        152.9     93.2    147.6     167.7
u_station_r2  trunk  208        152.5     92.6    233.6     260.6
u_station_r2  row    208        152.9     118.5   234.0     261.4
u_station_r3  trunk  208        152.3     92.3    243.4     261.7
u_station_r3  row    208        152.7     96.1    247.1     265.1
============  =====  =========  ========  ======  ========  ======

Stations 0 to 2 hold most of their registers beside their own row, and the two stages of a station sit together rather than spread along the trunk. Two groups stray:

- The operand index registers of every station sit between 18 and 140 um, nearer the buffer head that drives them than their rows. The index bits of row 3 therefore reach ``u_tile_w3`` and ``u_tile_e3`` through hops of up to 279 um from ``row_op_index`` to the tiles' ``beat_index`` registers.
- Only one register of station 3, ``row_ring_reset_n``, lies beside row 3. The row stage's median is at 247 um, and the ``res_push`` and ``drain_done`` registers of both stages sit between 152 and 172 um, beside row 1.

The specification's data flow expects the trunk stage of rows 2 and 3 halfway along the trunk and the row stage beside the row, so that no hop is longer than about 200 um. The routed engine meets timing without that, but six segments have a longer hop (the "Longest" column of the layer table): the row-to-tile hops of the operand (279 um) and codebook (204 um) buses, the head-to-trunk operand hop (229 um), the two reset synchronizer-to-trunk hops (207 and 253 um), and the ring hop from ``u_tile_w3`` back to the master (297 um), which the integration notes expect, since it crosses four rows.

Layers
------

The engine routes signals on M2 to M7. Over the tiles it may use only every third M6 track, and M7 only in the spine and the channels. The table gives the routed wire of every net between the two registers of each segment, over all rows, by layer. A segment's nets are found in the DEF by tracing forward from the source registers' outputs through buffers and logic to the sink registers' data pins or the tile pins, and a net counts if it leads to a sink. A source register's net also carries its scan connection, which is counted with it. "Over tiles" is the part of that wire inside a tile's outline, and "Longest" the longest Manhattan distance from a source pin to a sink pin that it reaches. HPWL is the half-perimeter of the same nets, which is all that a placed DEF gives.

==========  ======================  ====  =======  =====  ======  ======  ======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2     M3      M4      M5      M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  =====  ======  ======  ======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      605   2116.8   261.0  750.0   156.3   712.5   22.9    214.2   0.0         43.3     2130.4
operand     E1 head to E2 trunk     552   8159.2   239.1  2135.2  141.8   4098.2  23.7    1521.2  0.0         228.6    8150.2
operand     E2 trunk to E3 row      538   1844.1   266.9  767.1   116.6   514.5   5.3     173.8   0.0         48.5     1876.2
operand     E3 row to E4 tile       991   21273.2  710.2  7588.0  3595.1  6039.4  1826.2  1514.3  7.8         278.6    21234.8
codebook    port to head            428   2797.3   234.0  653.8   164.5   1156.1  26.6    562.2   0.0         144.4    2803.4
codebook    head to trunk           594   13696.8  205.5  4336.3  174.7   5759.8  41.2    3179.3  0.0         195.0    13640.8
codebook    trunk to row            596   927.6    295.6  411.2   109.8   110.9   0.0     0.0     0.0         30.1     978.4
codebook    row to tile             905   18038.5  816.0  4201.6  5538.4  3067.9  3898.9  515.6   11.2        204.1    18049.9
pull        collector to trunk      17    61.3     22.9   14.6    9.0     14.8    0.0     0.0     0.0         18.8     63.4
pull        trunk to row            17    109.7    16.5   27.3    20.9    32.0    0.0     13.1    0.0         32.1     111.4
pull        row to tile             28    548.4    20.0   293.4   31.1    188.5   0.0     15.4    0.2         141.1    547.2
result      tile to row             1075  18926.8  818.9  5030.8  7058.8  4317.6  1238.7  462.0   10.1        105.7    19000.1
result      row to trunk            654   5978.4   266.2  2512.3  111.8   2349.4  6.7     732.0   0.0         97.7     6003.4
result      trunk to capture        693   9966.6   264.8  3265.5  167.1   4844.3  17.4    1407.4  0.0         121.7    9966.5
res_push    tile to row             30    716.9    6.7    195.7   54.2    401.0   5.1     54.1    0.2         147.3    711.3
res_push    row to trunk            18    69.9     12.9   26.8    3.8     26.4    0.0     0.0     0.0         15.7     71.4
res_push    trunk to collector      17    76.0     15.9   27.5    22.8    9.9     0.0     0.0     0.0         12.4     77.0
drain_done  tile to row             19    507.0    13.2   158.4   56.7    201.0   0.5     77.2    0.2         156.2    505.1
drain_done  row to trunk            19    83.6     21.5   53.3    3.0     4.7     1.2     0.0     0.0         20.9     84.7
drain_done  trunk to issue          17    70.0     10.7   37.7    10.4    11.1    0.0     0.0     0.0         15.2     71.3
core_reset  synchronizer to trunk   15    269.2    35.0   111.8   12.5    30.7    4.4     74.8    0.0         207.3    243.6
core_reset  trunk to row            9     7.8      4.5    3.4     0.0     0.0     0.0     0.0     0.0         1.9      8.7
core_reset  row to tile             13    230.1    9.7    32.2    81.5    25.9    51.4    29.4    0.2         100.3    230.4
ring_reset  synchronizer to trunk   11    261.3    3.8    51.2    3.1     98.1    2.3     102.7   0.0         253.3    259.9
ring_reset  trunk to row            9     44.7     3.1    41.2    0.5     0.0     0.0     0.0     0.0         32.3     45.5
ring_reset  row to tile             12    198.1    16.2   57.0    43.8    0.3     80.6    0.1     0.2         57.2     197.9
ring        master to u_tile_w0     18    81.8     10.2   15.3    53.9    0.2     2.2     0.0     0.2         7.0      82.2
ring        u_tile_w0 to u_tile_e0  19    351.9    10.3   34.4    275.1   8.3     23.8    0.0     0.4         38.8     348.1
ring        u_tile_e0 to u_tile_e1  37    945.4    12.9   411.8   36.2    452.0   8.1     24.5    0.2         99.1     940.3
ring        u_tile_e1 to u_tile_w1  18    349.5    166.0  29.8    146.0   6.2     1.5     0.0     0.4         38.8     350.9
ring        u_tile_w1 to u_tile_w2  35    954.4    30.4   536.5   34.0    318.3   1.4     33.8    0.5         99.1     939.7
ring        u_tile_w2 to u_tile_e2  17    345.6    26.0   31.7    249.1   4.3     34.6    0.0     0.4         38.8     348.0
ring        u_tile_e2 to u_tile_e3  37    944.6    11.0   498.9   38.0    346.8   7.3     42.5    0.2         99.1     940.4
ring        u_tile_e3 to u_tile_w3  16    349.0    122.7  22.3    153.4   13.6    37.0    0.0     0.4         38.8     350.4
ring        u_tile_w3 to master     93    2697.1   26.5   975.0   44.6    1043.2  17.2    590.7   0.2         297.1    2656.1
==========  ======================  ====  =======  =====  ======  ======  ======  ======  ======  ==========  =======  =======

The long hops along the spine run mostly on M5 and M3, the vertical layers, and M7 carries about a fifth of the head-to-trunk wire of the operand and codebook buses. The hops to and from the tiles run along the spine on the same layers and turn to the tile pins on M4 and M6, the horizontal layers. The tile pins are on M4. M2 carries little.

Feedthroughs
------------

There are none, which three checks show:

- Every tile pin is a port of ``mve_tile``. The tile has 148 input and 84 output pins (232 in all), and its LEF puts each of them on the pin edge. The flat run finds no timing path, constrained or not, that passes an input pin and then an output pin of the same tile, for any of the eight tiles. The run fails if it finds one, and it did on a copy of the routed tile in which ``ring_in_valid`` drives the buffer of ``ring_out_valid``.
- Every hop of the ring enters a tile's ring node register and leaves from it, so the ring passes the tiles through registers, not through wire.
- Of the engine's routed signal wire, only 36.2 um lies inside the tile outlines, all on M4, and no net has more than 0.039 um there. That is where the wires meet the tile pins, which lie 0.2 um deep at the pin edge. No top-level wire crosses a tile on any layer.

Flat timing
-----------

The engine is timed flat in one session for each mode and corner: the slow corner (SS, setup and hold) and the fast corner (FF, hold), in ``func`` and ``shift``. A session reads the libraries of the corner with the SRAMs' typical views, the engine's final netlist and the tile's final netlist, which all eight tile instances link to. It then reads the engine's SPEF, and the tile's SPEF once for each instance with ``read_spef -path``, before the engine's SDC of the mode with the clocks propagated. Both SPEFs come from the layout flow's extraction, which has one RC set, so the fast corner uses the same parasitics. The run stops if a file is missing, if a cell has no library, if more than 0.1% of a scope's loaded drivers have no parasitics, if a segment has no path, or if a tile passes a signal from an input to an output. A missing tile SPEF, a library list without the LVT libraries, a tile SPEF cut to 2,000 of its 31,987 nets (placement estimates written for the test), an SDC without clocks and the feedthrough above each stopped it.

The figures below come from the run of 2026-12-21 at 13:06 UTC, with the scripts of commit ``291eb36``, on the hold-repaired (ECO) databases of both routed levels built from commit ``ee63594``, the tile's at 13:00 and the engine's at 13:05 on the tile's hand-off views. Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  ============  ============
Mode   Path group  Setup SS   Hold SS       Hold FF
=====  ==========  =========  ============  ============
func   clk         0.059 (0)  0.017 (0)     0.009 (0)
func   ring_clk    2.328 (0)  0.052 (0)     0.016 (0)
func   path delay  0.792 (0)
shift  scan_clk    3.471 (0)  -0.048 (271)  -0.029 (271)
=====  ==========  =========  ============  ============

The port budgets count from the mean clock arrival of the registers. In the flat run that mean takes in the tiles' registers too, whereas sign-off times the engine with the tile as a macro and takes the engine's own. Only paths from and to the ports are affected, and no bus segment.

The table below gives each segment's worst setup and hold slack in ``func`` mode. A row-to-tile segment covers both tiles of the row, and a tile-to-row segment both tiles' outputs.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.659     0.104    0.043
operand     E1 head to E2 trunk     0    0.706     0.051    0.016
operand     E1 head to E2 trunk     1    0.525     0.054    0.017
operand     E1 head to E2 trunk     2    0.432     0.051    0.016
operand     E1 head to E2 trunk     3    0.432     0.051    0.016
operand     E2 trunk to E3 row      0    0.800     0.061    0.021
operand     E2 trunk to E3 row      1    0.781     0.052    0.019
operand     E2 trunk to E3 row      2    0.801     0.061    0.023
operand     E2 trunk to E3 row      3    0.798     0.061    0.023
operand     E3 row to E4 tile       0    0.655     0.174    0.061
operand     E3 row to E4 tile       1    0.529     0.183    0.077
operand     E3 row to E4 tile       2    0.391     0.191    0.076
operand     E3 row to E4 tile       3    0.276     0.281    0.108
codebook    port to head            -    0.403     0.132    0.059
codebook    head to trunk           0    0.668     0.053    0.017
codebook    head to trunk           1    0.642     0.093    0.038
codebook    head to trunk           2    0.528     0.090    0.037
codebook    head to trunk           3    0.528     0.088    0.036
codebook    trunk to row            0    0.852     0.059    0.019
codebook    trunk to row            1    0.858     0.053    0.021
codebook    trunk to row            2    0.862     0.036    0.013
codebook    trunk to row            3    0.870     0.038    0.013
codebook    row to tile             0    0.611     0.185    0.061
codebook    row to tile             1    0.641     0.192    0.075
codebook    row to tile             2    0.528     0.189    0.078
codebook    row to tile             3    0.432     0.280    0.109
pull        collector to trunk      0    0.913     0.071    0.026
pull        collector to trunk      1    0.904     0.068    0.025
pull        collector to trunk      2    0.918     0.078    0.030
pull        collector to trunk      3    0.882     0.084    0.033
pull        trunk to row            0    0.889     0.078    0.033
pull        trunk to row            1    0.922     0.080    0.032
pull        trunk to row            2    0.868     0.084    0.032
pull        trunk to row            3    0.894     0.078    0.029
pull        row to tile             0    0.581     0.299    0.121
pull        row to tile             1    0.693     0.203    0.082
pull        row to tile             2    0.661     0.223    0.094
pull        row to tile             3    0.557     0.246    0.097
result      tile to row             0    0.687     0.097    0.050
result      tile to row             1    0.687     0.110    0.048
result      tile to row             2    0.652     0.131    0.056
result      tile to row             3    0.660     0.109    0.058
result      row to trunk            0    0.717     0.061    0.021
result      row to trunk            1    0.839     0.056    0.019
result      row to trunk            2    0.835     0.045    0.016
result      row to trunk            3    0.725     0.067    0.025
result      trunk to capture        0    0.665     0.099    0.041
result      trunk to capture        1    0.821     0.081    0.032
result      trunk to capture        2    0.780     0.075    0.030
result      trunk to capture        3    0.653     0.071    0.028
res_push    tile to row             0    0.607     0.227    0.119
res_push    tile to row             1    0.757     0.128    0.057
res_push    tile to row             2    0.701     0.180    0.079
res_push    tile to row             3    0.628     0.208    0.105
res_push    row to trunk            0    0.873     0.085    0.036
res_push    row to trunk            1    0.898     0.081    0.032
res_push    row to trunk            2    0.926     0.077    0.030
res_push    row to trunk            3    0.916     0.067    0.025
res_push    trunk to collector      0    0.875     0.087    0.034
res_push    trunk to collector      1    0.895     0.075    0.029
res_push    trunk to collector      2    0.871     0.052    0.019
res_push    trunk to collector      3    0.868     0.056    0.021
drain_done  tile to row             0    0.706     0.137    0.069
drain_done  tile to row             1    0.773     0.126    0.054
drain_done  tile to row             2    0.719     0.159    0.067
drain_done  tile to row             3    0.597     0.268    0.132
drain_done  row to trunk            0    0.892     0.066    0.024
drain_done  row to trunk            1    0.846     0.083    0.032
drain_done  row to trunk            2    0.857     0.062    0.023
drain_done  row to trunk            3    0.851     0.068    0.025
drain_done  trunk to issue          0    0.877     0.087    0.034
drain_done  trunk to issue          1    0.864     0.077    0.029
drain_done  trunk to issue          2    0.871     0.050    0.019
drain_done  trunk to issue          3    0.903     0.086    0.034
core_reset  synchronizer to trunk   0    0.818     0.150    0.070
core_reset  synchronizer to trunk   1    0.524     0.330    0.158
core_reset  synchronizer to trunk   2    0.180     0.609    0.295
core_reset  synchronizer to trunk   3    0.185     0.603    0.298
core_reset  trunk to row            0    0.912     0.064    0.024
core_reset  trunk to row            1    0.929     0.077    0.030
core_reset  trunk to row            2    0.881     0.060    0.024
core_reset  trunk to row            3    0.932     0.075    0.029
core_reset  row to tile             0    0.680     0.217    0.077
core_reset  row to tile             1    0.684     0.219    0.087
core_reset  row to tile             2    0.684     0.210    0.084
core_reset  row to tile             3    0.580     0.300    0.117
ring_reset  synchronizer to trunk   0    4.657     0.195    0.091
ring_reset  synchronizer to trunk   1    4.483     0.345    0.161
ring_reset  synchronizer to trunk   2    4.366     0.424    0.204
ring_reset  synchronizer to trunk   3    4.312     0.460    0.222
ring_reset  trunk to row            0    4.823     0.074    0.030
ring_reset  trunk to row            1    4.813     0.072    0.030
ring_reset  trunk to row            2    4.818     0.073    0.031
ring_reset  trunk to row            3    4.776     0.119    0.053
ring_reset  row to tile             0    4.371     0.154    0.076
ring_reset  row to tile             1    4.347     0.137    0.070
ring_reset  row to tile             2    4.382     0.161    0.079
ring_reset  row to tile             3    4.305     0.235    0.115
ring        master to u_tile_w0     -    4.396     0.145    0.065
ring        u_tile_w0 to u_tile_e0  -    4.291     0.249    0.111
ring        u_tile_e0 to u_tile_e1  -    4.190     0.308    0.143
ring        u_tile_e1 to u_tile_w1  -    4.289     0.253    0.114
ring        u_tile_w1 to u_tile_w2  -    4.187     0.287    0.131
ring        u_tile_w2 to u_tile_e2  -    4.292     0.229    0.103
ring        u_tile_e2 to u_tile_e3  -    4.139     0.311    0.144
ring        u_tile_e3 to u_tile_w3  -    4.321     0.228    0.102
ring        u_tile_w3 to master     -    4.208     0.482    0.226
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the core reset from its synchronizer to the trunk registers of rows 2 and 3 (0.180 ns), and then on the row-to-tile operand hop of row 3 (0.276 ns), which is the long hop above. The least hold slack at FF is 0.013 to 0.016 ns, on hops between two spine registers with no logic between them (``trunk_cb_data`` to ``row_cb_data`` of rows 2 and 3, and the head-to-trunk operand hops). The station-to-tile segments keep at least 0.061 ns at FF, the tile-to-station segments 0.048 ns and the ring hops 0.065 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.165     0.051    0.016
codebook    9.292     0.036    0.013
pull        9.446     0.068    0.025
result      9.541     0.045    0.016
res_push    9.496     0.052    0.019
drain_done  9.486     0.050    0.019
core_reset  9.069     0.060    0.024
ring_reset  9.305     0.072    0.030
ring        9.139     0.145    0.065
==========  ========  =======  =======

Outside the bus segments, ``shift`` misses hold at 271 endpoints at SS (worst -0.048 ns) and at the same 271 at FF (worst -0.029 ns), all of them in the tiles' ``clk`` to ``ring_clk`` crossings of ``u_ring_node``:

- 255 are the destination data registers of the status crossing (worst -0.031 ns at SS).
- 8 are the first stages of its request synchronizers (worst -0.048 ns at SS).
- 8 are the first stages of the synchronizers that bring the core reset into ``ring_clk`` (worst -0.042 ns at SS).

In this mode one scan clock drives both clock ports, and the crossings have no hold exception. Inside a tile the ``ring_clk`` registers are clocked about 112 ps after the ``clk`` registers, behind the delay chain of the tile's ``ring_clk`` tree, and the engine brings ``ring_clk`` to the tile 27 ps after ``clk`` (272 against 244 ps at ``u_tile_e1`` at SS). The tile's own timing has both clocks reach its pins together, so these misses show only in flat timing. ``func`` meets hold at both corners. The misses stand in ``signoff/pending``.

Open
----

- Hold in ``shift`` mode in the tiles' crossings, above.
- Station registers away from their rows, and six segments with a hop over 200 um, above. A region for each station's stages would bring them back to the plan.
