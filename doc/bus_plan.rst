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
u_station_r0  trunk  208        153.7     43.6    68.8      130.2
u_station_r0  row    208        154.8     42.9    64.1      78.6
u_station_r1  trunk  208        153.1     88.0    148.0     168.0
u_station_r1  row    208        154.4     89.6    144.6     168.0
u_station_r2  trunk  208        153.6     89.3    233.6     261.1
u_station_r2  row    208        154.9     92.9    233.7     262.2
u_station_r3  trunk  208        153.7     88.8    244.1     262.5
u_station_r3  row    208        154.4     109.7   246.2     267.8
============  =====  =========  ========  ======  ========  ======

Stations 0 to 2 hold most of their registers beside their own row, and the two stages of a station sit together rather than spread along the trunk. Two groups stray:

- The operand index registers of every station sit between 11 and 153 um, nearer the buffer head that drives them than their rows. The index bits of row 3 therefore reach ``u_tile_w3`` and ``u_tile_e3`` through hops of up to 285 um from ``row_op_index`` to the tiles' ``beat_index`` registers.
- Only one register of station 3, ``row_ring_reset_n``, lies beside row 3. The row stage's median is at 246 um, and the ``res_push`` and ``drain_done`` registers of both stages sit between 153 and 171 um, beside row 1.

The specification's data flow expects the trunk stage of rows 2 and 3 halfway along the trunk and the row stage beside the row, so that no hop is longer than about 200 um. The routed engine meets timing without that, but five segments have a longer hop (the "Longest" column of the layer table): the row-to-tile operand hop (285 um), the head-to-trunk operand hop (231 um), the two reset synchronizer-to-trunk hops (230 and 267 um), and the ring hop from ``u_tile_w3`` back to the master (293 um), which the integration notes expect, since it crosses four rows.

Layers
------

The engine routes signals on M2 to M7. Over the tiles it may use only every third M6 track, and M7 only in the spine and the channels. The table gives the routed wire of every net between the two registers of each segment, over all rows, by layer. A segment's nets are found in the DEF by tracing forward from the source registers' outputs through buffers and logic to the sink registers' data pins or the tile pins, and a net counts if it leads to a sink. A source register's net also carries its scan connection, which is counted with it. "Over tiles" is the part of that wire inside a tile's outline, and "Longest" the longest Manhattan distance from a source pin to a sink pin that it reaches. HPWL is the half-perimeter of the same nets, which is all that a placed DEF gives.

==========  ======================  ====  =======  =====  ======  ======  ======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2     M3      M4      M5      M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  =====  ======  ======  ======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      603   2234.4   300.6  849.9   156.2   759.9   6.2     161.6   0.0         46.9     2252.1
operand     E1 head to E2 trunk     578   8793.6   268.2  2637.7  165.1   3718.8  26.1    1977.8  0.0         230.7    8777.9
operand     E2 trunk to E3 row      526   1786.7   291.0  758.4   135.9   436.1   2.4     162.9   0.0         48.8     1825.3
operand     E3 row to E4 tile       975   21543.4  731.2  7052.0  3466.0  6642.6  2021.2  1630.5  7.8         284.7    21486.4
codebook    port to head            394   3699.8   201.7  861.2   173.5   1691.3  32.3    739.8   0.0         148.9    3681.2
codebook    head to trunk           514   13418.9  161.4  3943.9  182.4   5631.9  41.6    3457.7  0.0         198.2    13376.4
codebook    trunk to row            594   1147.0   306.4  578.2   104.3   158.1   0.0     0.0     0.0         55.7     1191.7
codebook    row to tile             903   17960.1  736.3  3903.2  5434.2  3184.9  4080.0  621.4   11.2        192.7    17953.4
pull        collector to trunk      19    70.9     15.7   45.2    10.0    0.0     0.0     0.0     0.0         15.8     72.8
pull        trunk to row            22    133.9    16.5   97.8    4.5     15.1    0.0     0.0     0.0         38.7     135.1
pull        row to tile             30    581.2    45.5   383.2   34.7    102.6   0.4     14.9    0.2         156.8    581.3
result      tile to row             1267  18986.0  678.6  4503.2  7326.4  4568.6  1282.0  627.2   10.1        115.4    19073.5
result      row to trunk            664   5982.4   269.8  2698.1  82.5    2178.4  6.6     746.9   0.0         96.2     6012.8
result      trunk to capture        695   10188.4  269.2  3418.3  150.1   4767.4  22.3    1561.0  0.0         126.6    10192.0
res_push    tile to row             36    703.8    21.7   328.2   41.1    261.3   0.4     51.0    0.2         145.2    702.9
res_push    row to trunk            17    42.0     6.3    17.6    5.4     12.7    0.0     0.0     0.0         18.6     44.2
res_push    trunk to collector      23    109.6    17.2   42.2    26.2    24.0    0.0     0.0     0.0         14.5     111.1
drain_done  tile to row             25    573.7    7.0    214.6   49.1    274.2   0.5     28.3    0.2         152.9    574.5
drain_done  row to trunk            17    92.8     16.6   62.7    7.1     6.4     0.0     0.0     0.0         17.2     93.5
drain_done  trunk to issue          20    114.8    9.3    22.3    22.9    55.8    4.6     0.0     0.0         39.9     115.5
core_reset  synchronizer to trunk   18    366.7    30.0   76.7    44.0    144.4   13.2    58.4    0.0         230.4    325.7
core_reset  trunk to row            8     11.6     5.5    5.1     1.0     0.0     0.0     0.0     0.0         5.2      11.6
core_reset  row to tile             13    234.7    27.7   24.5    63.7    7.9     53.0    57.9    0.2         102.7    234.5
ring_reset  synchronizer to trunk   9     270.6    3.2    71.8    2.5     54.5    2.2     136.4   0.0         266.6    270.2
ring_reset  trunk to row            9     27.1     1.5    6.3     1.1     18.3    0.0     0.0     0.0         19.5     28.2
ring_reset  row to tile             14    197.6    45.7   53.4    37.6    0.2     60.7    0.0     0.2         58.8     198.2
ring        master to u_tile_w0     18    70.2     12.1   15.8    37.8    2.4     2.2     0.0     0.2         7.2      70.2
ring        u_tile_w0 to u_tile_e0  18    346.9    23.4   32.6    180.8   4.4     105.6   0.0     0.4         38.8     347.9
ring        u_tile_e0 to u_tile_e1  31    953.2    13.3   343.6   40.9    437.1   10.3    108.1   0.2         99.1     939.3
ring        u_tile_e1 to u_tile_w1  16    349.2    84.9   26.6    172.5   9.0     55.6    0.6     0.4         38.8     350.4
ring        u_tile_w1 to u_tile_w2  36    946.4    18.3   400.6   36.6    372.6   3.2     115.2   0.5         99.1     939.0
ring        u_tile_w2 to u_tile_e2  16    346.2    25.0   27.9    258.9   8.3     26.1    0.0     0.4         38.8     348.4
ring        u_tile_e2 to u_tile_e3  32    944.5    11.2   385.2   41.8    343.5   2.8     159.9   0.2         99.1     937.6
ring        u_tile_e3 to u_tile_w3  16    349.0    148.3  26.0    154.4   10.0    10.3    0.0     0.4         38.8     350.7
ring        u_tile_w3 to master     86    2648.2   22.1   976.4   39.2    1009.7  17.0    583.9   0.2         293.0    2617.3
==========  ======================  ====  =======  =====  ======  ======  ======  ======  ======  ==========  =======  =======

The long hops along the spine run mostly on M5 and M3, the vertical layers, and M7 carries a fifth to a quarter of the head-to-trunk wire of the operand and codebook buses. The hops to and from the tiles run along the spine on the same layers and turn to the tile pins on M4 and M6, the horizontal layers. The tile pins are on M4. M2 carries little.

Feedthroughs
------------

There are none, which three checks show:

- Every tile pin is a port of ``mve_tile``. The tile has 148 input and 84 output pins (232 in all), and its LEF puts each of them on the pin edge. The flat run finds no timing path, constrained or not, that passes an input pin and then an output pin of the same tile, for any of the eight tiles. The run fails if it finds one, and it did on a copy of the routed tile in which ``ring_in_valid`` drives the buffer of ``ring_out_valid``.
- Every hop of the ring enters a tile's ring node register and leaves from it, so the ring passes the tiles through registers, not through wire.
- Of the engine's routed signal wire, only 36.2 um lies inside the tile outlines, all on M4, and no net has more than 0.039 um there. That is where the wires meet the tile pins, which lie 0.2 um deep at the pin edge. No top-level wire crosses a tile on any layer.

Flat timing
-----------

The engine is timed flat in one session for each mode and corner: the slow corner (SS, setup and hold) and the fast corner (FF, hold), in ``func`` and ``shift``. A session reads the libraries of the corner with the SRAMs' typical views, the engine's final netlist and the tile's final netlist, which all eight tile instances link to. It then reads the engine's SPEF, and the tile's SPEF once for each instance with ``read_spef -path``, before the engine's SDC of the mode with the clocks propagated. Both SPEFs come from the layout flow's extraction, which has one RC set, so the fast corner uses the same parasitics. The run stops if a file is missing, if a cell has no library, if more than 0.1% of a scope's loaded drivers have no parasitics, if a segment has no path, or if a tile passes a signal from an input to an output. A missing tile SPEF, a library list without the LVT libraries, a tile SPEF cut to 2,000 of its 31,987 nets (placement estimates written for the test), an SDC without clocks and the feedthrough above each stopped it.

The figures below come from the run at commit ``0828ab9`` on 2026-12-21 at 12:00 UTC, on copies of the routed databases of both levels taken at its start (the tile written at 11:42 and the engine at 11:49). Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  ===========  ===========
Mode   Path group  Setup SS   Hold SS      Hold FF
=====  ==========  =========  ===========  ===========
func   clk         0.066 (0)  0.032 (0)    0.007 (0)
func   ring_clk    2.327 (0)  0.051 (0)    0.015 (0)
func   path delay  0.845 (0)
shift  scan_clk    4.298 (0)  -0.091 (10)  -0.048 (12)
=====  ==========  =========  ===========  ===========

The port budgets count from the mean clock arrival of the registers. In the flat run that mean takes in the tiles' registers too, whereas sign-off times the engine with the tile as a macro and takes the engine's own. Only paths from and to the ports are affected, and no bus segment.

The table below gives each segment's worst setup and hold slack in ``func`` mode. A row-to-tile segment covers both tiles of the row, and a tile-to-row segment both tiles' outputs.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.644     0.095    0.041
operand     E1 head to E2 trunk     0    0.622     0.052    0.017
operand     E1 head to E2 trunk     1    0.512     0.052    0.016
operand     E1 head to E2 trunk     2    0.410     0.056    0.018
operand     E1 head to E2 trunk     3    0.411     0.074    0.027
operand     E2 trunk to E3 row      0    0.794     0.054    0.019
operand     E2 trunk to E3 row      1    0.799     0.065    0.024
operand     E2 trunk to E3 row      2    0.813     0.064    0.023
operand     E2 trunk to E3 row      3    0.809     0.064    0.023
operand     E3 row to E4 tile       0    0.613     0.208    0.085
operand     E3 row to E4 tile       1    0.508     0.200    0.078
operand     E3 row to E4 tile       2    0.351     0.215    0.086
operand     E3 row to E4 tile       3    0.294     0.286    0.114
codebook    port to head            -    0.462     0.118    0.052
codebook    head to trunk           0    0.737     0.054    0.018
codebook    head to trunk           1    0.673     0.068    0.026
codebook    head to trunk           2    0.541     0.073    0.027
codebook    head to trunk           3    0.541     0.092    0.038
codebook    trunk to row            0    0.823     0.057    0.021
codebook    trunk to row            1    0.909     0.051    0.018
codebook    trunk to row            2    0.876     0.058    0.019
codebook    trunk to row            3    0.866     0.059    0.020
codebook    row to tile             0    0.602     0.207    0.086
codebook    row to tile             1    0.622     0.200    0.081
codebook    row to tile             2    0.537     0.206    0.081
codebook    row to tile             3    0.438     0.287    0.113
pull        collector to trunk      0    0.828     0.082    0.031
pull        collector to trunk      1    0.902     0.061    0.022
pull        collector to trunk      2    0.859     0.089    0.034
pull        collector to trunk      3    0.919     0.069    0.026
pull        trunk to row            0    0.798     0.077    0.030
pull        trunk to row            1    0.820     0.087    0.034
pull        trunk to row            2    0.867     0.069    0.028
pull        trunk to row            3    0.841     0.078    0.030
pull        row to tile             0    0.539     0.327    0.147
pull        row to tile             1    0.684     0.215    0.087
pull        row to tile             2    0.644     0.241    0.097
pull        row to tile             3    0.526     0.347    0.146
result      tile to row             0    0.680     0.140    0.060
result      tile to row             1    0.661     0.140    0.060
result      tile to row             2    0.680     0.127    0.055
result      tile to row             3    0.675     0.104    0.054
result      row to trunk            0    0.725     0.059    0.022
result      row to trunk            1    0.805     0.041    0.013
result      row to trunk            2    0.857     0.056    0.018
result      row to trunk            3    0.754     0.064    0.025
result      trunk to capture        0    0.706     0.087    0.036
result      trunk to capture        1    0.811     0.083    0.034
result      trunk to capture        2    0.756     0.094    0.038
result      trunk to capture        3    0.667     0.103    0.042
res_push    tile to row             0    0.682     0.177    0.079
res_push    tile to row             1    0.717     0.170    0.071
res_push    tile to row             2    0.699     0.185    0.080
res_push    tile to row             3    0.631     0.219    0.108
res_push    row to trunk            0    0.839     0.067    0.025
res_push    row to trunk            1    0.921     0.065    0.023
res_push    row to trunk            2    0.914     0.069    0.026
res_push    row to trunk            3    0.915     0.074    0.029
res_push    trunk to collector      0    0.827     0.088    0.033
res_push    trunk to collector      1    0.806     0.099    0.039
res_push    trunk to collector      2    0.860     0.083    0.031
res_push    trunk to collector      3    0.865     0.086    0.032
drain_done  tile to row             0    0.710     0.166    0.070
drain_done  tile to row             1    0.705     0.172    0.071
drain_done  tile to row             2    0.722     0.147    0.060
drain_done  tile to row             3    0.593     0.262    0.123
drain_done  row to trunk            0    0.906     0.073    0.027
drain_done  row to trunk            1    0.859     0.076    0.028
drain_done  row to trunk            2    0.898     0.050    0.015
drain_done  row to trunk            3    0.898     0.067    0.025
drain_done  trunk to issue          0    0.837     0.089    0.039
drain_done  trunk to issue          1    0.875     0.078    0.030
drain_done  trunk to issue          2    0.910     0.079    0.030
drain_done  trunk to issue          3    0.911     0.077    0.030
core_reset  synchronizer to trunk   0    0.729     0.201    0.098
core_reset  synchronizer to trunk   1    0.488     0.376    0.184
core_reset  synchronizer to trunk   2    0.213     0.594    0.297
core_reset  synchronizer to trunk   3    0.212     0.594    0.299
core_reset  trunk to row            0    0.904     0.083    0.032
core_reset  trunk to row            1    0.930     0.076    0.029
core_reset  trunk to row            2    0.933     0.073    0.028
core_reset  trunk to row            3    0.931     0.076    0.029
core_reset  row to tile             0    0.653     0.246    0.102
core_reset  row to tile             1    0.642     0.210    0.085
core_reset  row to tile             2    0.662     0.230    0.091
core_reset  row to tile             3    0.549     0.329    0.130
ring_reset  synchronizer to trunk   0    4.703     0.157    0.074
ring_reset  synchronizer to trunk   1    4.608     0.241    0.119
ring_reset  synchronizer to trunk   2    4.498     0.313    0.157
ring_reset  synchronizer to trunk   3    4.450     0.354    0.176
ring_reset  trunk to row            0    4.821     0.076    0.032
ring_reset  trunk to row            1    4.817     0.067    0.028
ring_reset  trunk to row            2    4.818     0.063    0.026
ring_reset  trunk to row            3    4.786     0.108    0.048
ring_reset  row to tile             0    4.377     0.148    0.066
ring_reset  row to tile             1    4.384     0.141    0.066
ring_reset  row to tile             2    4.369     0.148    0.065
ring_reset  row to tile             3    4.347     0.216    0.097
ring        master to u_tile_w0     -    4.459     0.129    0.055
ring        u_tile_w0 to u_tile_e0  -    4.361     0.215    0.095
ring        u_tile_e0 to u_tile_e1  -    4.255     0.269    0.127
ring        u_tile_e1 to u_tile_w1  -    4.357     0.189    0.084
ring        u_tile_w1 to u_tile_w2  -    4.237     0.300    0.132
ring        u_tile_w2 to u_tile_e2  -    4.386     0.188    0.083
ring        u_tile_e2 to u_tile_e3  -    4.242     0.263    0.118
ring        u_tile_e3 to u_tile_w3  -    4.364     0.189    0.083
ring        u_tile_w3 to master     -    4.265     0.396    0.191
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the core reset from its synchronizer to the trunk registers of rows 2 and 3 (0.212 ns), and then on the row-to-tile operand hop of row 3 (0.294 ns), which is the long hop above. The least hold slack at FF is 0.013 to 0.018 ns, on hops between two spine registers with no logic between them (``row_res_data`` to ``trunk_res_data`` of row 1, ``row_drain_done`` to ``trunk_drain_done`` of row 2, and the head-to-trunk operand hops). The station-to-tile segments keep at least 0.065 ns at FF, the tile-to-station segments 0.054 ns and the ring hops 0.055 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.183     0.052    0.016
codebook    9.327     0.051    0.018
pull        9.415     0.061    0.022
result      9.550     0.041    0.013
res_push    9.520     0.065    0.023
drain_done  9.482     0.050    0.015
core_reset  9.101     0.073    0.028
ring_reset  9.347     0.063    0.026
ring        9.237     0.129    0.055
==========  ========  =======  =======

Outside the bus segments, ``shift`` misses hold at 10 endpoints at SS (worst -0.091 ns) and 12 at FF (worst -0.048 ns). In this mode one scan clock drives both clock ports, and the ``ring_clk`` registers, in the spine and in the tiles, are clocked about 105 ps after the ``clk`` registers and after the mean arrival that the port delays count from (571 against 465 ps at SS for ``u_ring_reset_sync``).

- 2 are ``rst_n`` and ``ring_rst_n`` into the first stages of their synchronizers (worst -0.091 ns at SS), with a minimum input delay of 0.
- 8 are the first stages of the request synchronizers of the tiles' ``clk`` to ``ring_clk`` crossings (worst -0.022 ns at SS), and at FF also two first stages of the ring master's crossing synchronizers (worst -0.008 ns). The crossings have no hold exception in ``shift``.

``func`` meets hold at both corners. These misses stand in ``signoff/pending``.

Open
----

- Hold in ``shift`` mode, above.
- Station registers away from their rows, and five segments with a hop over 200 um, above. A region for each station's stages would bring them back to the plan.
- The routed engine netlist holds buffers named ``rebuffer*`` with no output connection, and the timer warns that nothing drives 56 nets that cells read, such as the input of ``rebuffer602``.
