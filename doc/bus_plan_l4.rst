Bus plan of the 4-lane derivative
=================================

The derivative builds the same ``mve_engine`` and ``mve_tile`` with 4 lanes per tile, as the levels ``mve_engine_l4`` and ``mve_tile_l4``. Its spine carries the same eight buses and the same ring as release 1.0, through the same two station stages of ``mve_station`` per row, with the same registers at either end. Only the widths that follow from the lane count change, together with the outlines. The tile is 146.88 by 95.04 um and the engine 328.32 by 406.08 um, with the 34.56 um spine. Each tile row is therefore 8.64 um taller than in release 1.0, and the station bands move up with the rows.

This note gives what differs from the note *Bus plan* of release 1.0, and the derivative's own tables. Where a section says nothing of a point, such as how a segment's nets are traced or what the checks cover, *Bus plan* holds for the derivative too. The same targets make every figure here with ``LANES=4``:

.. code-block:: sh

   make LANES=4 flat-timing     # flat timing of the derivative's engine, both modes, SS and FF
   make LANES=4 bus-layers      # wire per layer of each bus segment, from its DEF
   make LANES=4 bus-plan        # both, and the tables of this note
   make LANES=4 bus-plan-check  # the tables of this note against the last flat run

With ``LANES=4`` the check compares the tables rebuilt from the last flat run of the derivative with this note, by the rules given in *Bus plan*.

Buses
-----

Starts, stations and ends are those of *Bus plan*, section Buses. The widths per row are these:

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits per row
   * - operand
     - 70 north
   * - codebook
     - 73 north
   * - pull
     - 2 north
   * - result
     - 65 south
   * - res_push
     - 2 south
   * - drain_done
     - 2 south
   * - core reset
     - 1 north
   * - ring reset
     - 1 north, on ``ring_clk``
   * - ring
     - 9, on ``ring_clk``

The package ``rtl/lanes4/mve_pkg.sv`` sets ``TILE_INDEX_WIDTH`` to 16, so a tile takes 16 index bits and a row 32. The operand bus of a row holds the valid, the 32 index bits, the 32-bit activation, the channel (2 bits), mode, bank and last, 70 bits against 62 at 3 lanes. The buffer head drives 166 bits into the four trunk stages, since each row takes its own 32 index bits and shares the other 38. The codebook bus keeps its 73 bits, because the codebook address stays 7 bits wide at 4 lanes (64 beats per tile and the set bit), and the fan-out head still drives 79 bits. Each station therefore holds 147 northbound and 69 southbound registers in each stage, 216 per stage. The DEF shows exactly 216 in every stage of every station, with 32 ``trunk_op_index`` and 32 ``row_op_index`` registers in each.

The ring runs through the tiles in the order of release 1.0.

Stations
--------

The derivative's bands replace release 1.0's in ``flow/floorplan.toml`` for the level ``mve_engine_l4``. Both stages of rows 0 and 1 sit beside their row, and each trunk band of rows 2 and 3 lies about halfway between the buffer head and its row's band, as in release 1.0.

============  =====  ===============
Station       Stage  Band (y, um)
============  =====  ===============
u_station_r0  trunk  30 to 55
u_station_r0  row    55 to 80
u_station_r1  trunk  114 to 149
u_station_r1  row    149 to 184
u_station_r2  trunk  149 to 179
u_station_r2  row    217 to 282
u_station_r3  trunk  203 to 228
u_station_r3  row    321 to 386
============  =====  ===============

The table below gives the heights of each stage from the routed DEF, against the tile rows, which span 0 to 95.04 um (row 0), 103.68 to 198.72 um (row 1), 207.36 to 302.4 um (row 2) and 311.04 to 406.08 um (row 3). The spine runs from x = 146.88 to 181.44 um.

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        161.3     32.1    42.7      52.4
u_station_r0  row    216        161.8     57.2    67.2      77.6
u_station_r1  trunk  216        160.8     116.9   131.6     145.4
u_station_r1  row    216        161.1     152.2   166.6     180.4
u_station_r2  trunk  216        160.9     151.7   164.2     176.3
u_station_r2  row    216        161.6     222.9   249.5     275.8
u_station_r3  trunk  216        160.8     205.4   215.5     225.4
u_station_r3  row    216        161.9     327.0   353.6     379.2
============  =====  =========  ========  ======  ========  ======

Every register lies in its band or, where legalization moved it, at most 1.9 um outside (the trunk stage of row 1). The longest hops along the spine all end in the trunk stage of row 3. They are the ring reset from its synchronizer (211.7 um), the core reset from its synchronizer (196.2 um) and the operand bus from the buffer head (181.9 um). The ring hop from ``u_tile_w3`` back to the master (330.9 um) has over 4 ns of setup slack.

Layers
------

The layer rules and the way a segment's wire is counted are those of *Bus plan*, section Layers.

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      724   2891.8   351.8   1054.9   227.6   868.6    55.4    333.5   0.0         58.1     2854.0
operand     E1 head to E2 trunk     738   15158.0  348.6   4495.0   316.9   6183.7   91.5    3722.2  0.0         181.9    15001.3
operand     E2 trunk to E3 row      1396  32948.8  492.2   12378.7  512.1   12325.4  200.8   7039.6  0.0         158.5    32667.2
operand     E3 row to E4 tile       1217  29702.5  1614.4  9316.7   3527.2  7983.0   1711.6  5549.6  8.4         82.9     29449.2
codebook    port to head            427   3195.7   256.0   793.6    237.7   1143.7   97.5    667.2   0.0         152.4    3137.1
codebook    head to trunk           551   14573.8  250.3   3761.0   328.4   5906.4   145.9   4181.8  0.0         162.8    14303.2
codebook    trunk to row            1211  23752.8  423.1   8899.4   408.0   9568.7   141.3   4312.2  0.0         166.3    23606.2
codebook    row to tile             816   15447.4  1565.6  2587.0   4825.5  1783.6   4039.4  646.3   11.2        65.2     15359.9
pull        collector to trunk      25    449.9    19.1    113.0    21.1    197.5    1.9     97.4    0.0         118.6    447.9
pull        trunk to row            39    892.1    26.3    355.7    17.3    211.8    5.4     275.6   0.0         132.1    885.5
pull        row to tile             39    961.5    30.9    555.4    65.3    191.2    4.8     113.9   0.2         38.2     955.4
result      tile to row             1918  15662.7  928.7   2441.8   7349.4  2654.2   1463.8  824.7   10.1        70.2     15699.9
result      row to trunk            1042  20591.8  466.2   7906.4   403.3   8505.2   89.0    3221.8  0.0         176.9    20522.0
result      trunk to capture        811   14397.3  429.7   3942.9   389.5   6005.4   108.3   3521.5  0.0         129.7    14245.9
res_push    tile to row             56    436.7    27.8    167.0    64.4    171.6    3.5     2.5     0.2         61.4     433.7
res_push    row to trunk            41    1010.2   18.2    276.5    22.7    497.2    6.1     189.5   0.0         122.7    1003.2
res_push    trunk to collector      28    453.5    19.1    169.9    23.1    119.7    8.8     112.9   0.0         117.2    451.8
drain_done  tile to row             43    282.5    20.4    55.7     67.7    112.3    2.1     24.4    0.2         70.2     282.4
drain_done  row to trunk            38    809.0    21.3    220.9    24.2    388.3    16.0    138.2   0.0         125.3    801.4
drain_done  trunk to issue          26    322.2    18.4    114.9    7.9     88.8     8.6     83.6    0.0         90.2     321.6
core_reset  synchronizer to trunk   16    318.4    31.5    97.1     51.3    110.1    4.7     23.7    0.0         196.2    269.5
core_reset  trunk to row            17    339.4    18.6    170.6    2.6     83.1     0.1     64.4    0.0         164.2    339.6
core_reset  row to tile             12    210.1    35.0    43.2     41.2    19.0     71.3    0.4     0.2         40.9     208.7
ring_reset  synchronizer to trunk   7     224.0    1.7     91.1     8.4     63.6     2.2     57.0    0.0         211.7    216.4
ring_reset  trunk to row            18    345.9    5.8     146.0    6.9     132.5    0.2     54.3    0.0         158.6    340.1
ring_reset  row to tile             15    327.0    44.8    125.4    48.5    32.3     52.3    23.7    0.2         57.1     325.6
ring        master to u_tile_w0     18    73.6     6.9     16.7     46.3    3.7      0.0     0.0     0.2         7.7      74.8
ring        u_tile_w0 to u_tile_e0  10    349.7    3.0     0.6      113.8   30.6     194.4   7.4     0.4         38.8     349.1
ring        u_tile_e0 to u_tile_e1  32    1033.2   15.6    402.0    41.1    406.5    10.0    158.1   0.2         107.7    1018.1
ring        u_tile_e1 to u_tile_w1  9     348.1    0.3     8.4      219.7   28.3     91.5    0.0     0.4         38.8     349.1
ring        u_tile_w1 to u_tile_w2  38    1040.3   28.5    423.8    35.9    361.7    9.6     180.8   0.5         107.7    1017.9
ring        u_tile_w2 to u_tile_e2  9     347.8    0.0     5.3      178.9   30.4     132.5   0.7     0.4         38.8     349.1
ring        u_tile_e2 to u_tile_e3  35    1024.9   12.3    566.6    38.3    373.7    8.1     26.0    0.2         107.7    1018.4
ring        u_tile_e3 to u_tile_w3  9     347.8    2.2     11.9     229.8   24.4     79.3    0.0     0.4         38.8     349.1
ring        u_tile_w3 to master     89    3013.0   26.9    1210.9   61.1    1153.6   20.7    539.8   0.2         330.9    2954.1
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

The long hops along the spine again run mostly on M3 and M5. M7 carries 25% of the head-to-trunk wire of the operand bus and 29% of that of the codebook bus. The row-to-tile operand hops have 5,550 um of M7, which the engine may use only in the spine and the channels. Some of these hops run down the spine and back, as the section Flat timing shows.

Feedthroughs
------------

There are none. The three checks of *Bus plan* give the same results on the derivative:

- The tile has 152 input and 84 output pins (236 in all), all on the pin edge of its LEF. None of the four flat runs (both modes at SS and FF) finds a path that passes an input pin and then an output pin of the same tile.
- Every hop of the ring enters a tile's ring node register and leaves from it.
- Of the engine's routed signal wire, only 36.8 um lies inside the tile outlines, all on M4, and no net has more than 0.039 um there.

Flat timing
-----------

The derivative is timed flat as release 1.0 is, with its own netlists and SPEF of both levels, and the run stops or fails on the same conditions, which include an endpoint that misses in any path group (setup at SS, hold at SS and FF, in both modes). With every wire resistance of the tile's SPEF made 40 times larger (``make LANES=4 flat-timing-fault``), the ``func`` session at SS failed with 46562 endpoints missing, the worst at -2.278 ns of setup.

The tables of this note come from the run of 2026-12-24 at 05:42 UTC, which has the input digest ``bda3da0b6e1f``. It used the scripts of commit ``8261979`` on the repaired (ECO) databases of both routed levels. The engine's database was built with the flow of commit ``14b8239``, and the tile's with that of commit ``8261979``, which differs from it only in the engine's ECO. Every loaded driver of the engine and of each tile instance was annotated. Paths through the SRAM macros rest on their typical-only views with the 10% derate, so figures that include them are estimates. No bus segment passes a macro. The brackets give the number of endpoints that fail.

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.051 (0)  0.041 (0)  0.011 (0)
func   ring_clk    2.189 (0)  0.057 (0)  0.019 (0)
func   path delay  0.731 (0)
shift  scan_clk    4.297 (0)  0.041 (0)  0.011 (0)
=====  ==========  =========  =========  =========

The worst ``clk`` setup path lies inside ``u_tile_w3``, from ``l3_operand_a[0]`` to ``l4_leading_zeros[3]`` in the upper adder of lane 3, and belongs to no bus segment. The table below gives each segment's worst setup and hold slack in ``func`` mode.

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.697     0.101    0.042
operand     E1 head to E2 trunk     0    0.782     0.060    0.023
operand     E1 head to E2 trunk     1    0.535     0.050    0.022
operand     E1 head to E2 trunk     2    0.394     0.081    0.039
operand     E1 head to E2 trunk     3    0.440     0.137    0.063
operand     E2 trunk to E3 row      0    0.741     0.069    0.032
operand     E2 trunk to E3 row      1    0.578     0.089    0.036
operand     E2 trunk to E3 row      2    0.551     0.115    0.046
operand     E2 trunk to E3 row      3    0.396     0.131    0.060
operand     E3 row to E4 tile       0    0.580     0.216    0.093
operand     E3 row to E4 tile       1    0.474     0.212    0.088
operand     E3 row to E4 tile       2    0.314     0.231    0.100
operand     E3 row to E4 tile       3    0.214     0.211    0.085
codebook    port to head            -    0.337     0.174    0.079
codebook    head to trunk           0    0.269     0.067    0.026
codebook    head to trunk           1    0.354     0.096    0.043
codebook    head to trunk           2    0.378     0.069    0.032
codebook    head to trunk           3    0.332     0.087    0.035
codebook    trunk to row            0    0.582     0.078    0.030
codebook    trunk to row            1    0.799     0.088    0.037
codebook    trunk to row            2    0.680     0.149    0.059
codebook    trunk to row            3    0.592     0.142    0.063
codebook    row to tile             0    0.521     0.199    0.088
codebook    row to tile             1    0.606     0.202    0.084
codebook    row to tile             2    0.494     0.204    0.087
codebook    row to tile             3    0.258     0.218    0.090
pull        collector to trunk      0    0.716     0.187    0.082
pull        collector to trunk      1    0.796     0.089    0.037
pull        collector to trunk      2    0.878     0.084    0.037
pull        collector to trunk      3    0.812     0.091    0.035
pull        trunk to row            0    0.615     0.284    0.133
pull        trunk to row            1    0.840     0.096    0.040
pull        trunk to row            2    0.757     0.144    0.059
pull        trunk to row            3    0.648     0.196    0.083
pull        row to tile             0    0.475     0.383    0.178
pull        row to tile             1    0.624     0.243    0.101
pull        row to tile             2    0.612     0.230    0.101
pull        row to tile             3    0.384     0.465    0.213
result      tile to row             0    0.621     0.146    0.054
result      tile to row             1    0.642     0.195    0.084
result      tile to row             2    0.615     0.209    0.087
result      tile to row             3    0.650     0.138    0.056
result      row to trunk            0    0.649     0.066    0.026
result      row to trunk            1    0.783     0.071    0.030
result      row to trunk            2    0.743     0.090    0.043
result      row to trunk            3    0.595     0.144    0.070
result      trunk to capture        0    0.620     0.202    0.096
result      trunk to capture        1    0.791     0.121    0.051
result      trunk to capture        2    0.795     0.110    0.043
result      trunk to capture        3    0.724     0.111    0.051
res_push    tile to row             0    0.647     0.226    0.091
res_push    tile to row             1    0.678     0.204    0.086
res_push    tile to row             2    0.646     0.220    0.091
res_push    tile to row             3    0.671     0.186    0.084
res_push    row to trunk            0    0.604     0.276    0.140
res_push    row to trunk            1    0.814     0.082    0.035
res_push    row to trunk            2    0.788     0.112    0.056
res_push    row to trunk            3    0.606     0.244    0.117
res_push    trunk to collector      0    0.713     0.177    0.085
res_push    trunk to collector      1    0.841     0.095    0.040
res_push    trunk to collector      2    0.830     0.120    0.049
res_push    trunk to collector      3    0.833     0.091    0.039
drain_done  tile to row             0    0.659     0.207    0.083
drain_done  tile to row             1    0.674     0.201    0.085
drain_done  tile to row             2    0.643     0.228    0.092
drain_done  tile to row             3    0.675     0.208    0.083
drain_done  row to trunk            0    0.744     0.166    0.077
drain_done  row to trunk            1    0.791     0.114    0.045
drain_done  row to trunk            2    0.787     0.107    0.053
drain_done  row to trunk            3    0.598     0.283    0.134
drain_done  trunk to issue          0    0.795     0.148    0.062
drain_done  trunk to issue          1    0.911     0.098    0.039
drain_done  trunk to issue          2    0.855     0.116    0.048
drain_done  trunk to issue          3    0.738     0.089    0.041
core_reset  synchronizer to trunk   0    0.825     0.135    0.064
core_reset  synchronizer to trunk   1    0.567     0.304    0.160
core_reset  synchronizer to trunk   2    0.449     0.406    0.212
core_reset  synchronizer to trunk   3    0.298     0.541    0.277
core_reset  trunk to row            0    0.814     0.106    0.047
core_reset  trunk to row            1    0.807     0.123    0.053
core_reset  trunk to row            2    0.719     0.185    0.077
core_reset  trunk to row            3    0.682     0.215    0.099
core_reset  row to tile             0    0.618     0.267    0.116
core_reset  row to tile             1    0.615     0.267    0.111
core_reset  row to tile             2    0.621     0.256    0.111
core_reset  row to tile             3    0.623     0.256    0.108
ring_reset  synchronizer to trunk   0    4.704     0.144    0.065
ring_reset  synchronizer to trunk   1    4.553     0.225    0.108
ring_reset  synchronizer to trunk   2    4.510     0.320    0.155
ring_reset  synchronizer to trunk   3    4.421     0.350    0.173
ring_reset  trunk to row            0    4.747     0.144    0.064
ring_reset  trunk to row            1    4.760     0.130    0.060
ring_reset  trunk to row            2    4.623     0.180    0.083
ring_reset  trunk to row            3    4.616     0.243    0.108
ring_reset  row to tile             0    3.874     0.372    0.168
ring_reset  row to tile             1    3.865     0.386    0.179
ring_reset  row to tile             2    3.897     0.345    0.161
ring_reset  row to tile             3    3.782     0.405    0.195
ring        master to u_tile_w0     -    4.003     0.318    0.146
ring        u_tile_w0 to u_tile_e0  -    3.874     0.435    0.204
ring        u_tile_e0 to u_tile_e1  -    3.729     0.527    0.257
ring        u_tile_e1 to u_tile_w1  -    3.874     0.433    0.203
ring        u_tile_w1 to u_tile_w2  -    3.738     0.536    0.254
ring        u_tile_w2 to u_tile_e2  -    3.876     0.432    0.203
ring        u_tile_e2 to u_tile_e3  -    3.728     0.529    0.246
ring        u_tile_e3 to u_tile_w3  -    3.878     0.429    0.202
ring        u_tile_w3 to master     -    4.090     0.506    0.244
==========  ======================  ===  ========  =======  =======

Every segment meets setup and hold at both corners. The least setup slack is on the row-to-tile hops of row 3, from the station's row stage to the tiles, with 0.214 ns for the operand bus and 0.258 ns for the codebook bus. The next are the codebook's head-to-trunk hop of row 0 (0.269 ns), the core reset's hop from its synchronizer to the trunk stage of row 3 (0.298 ns) and the row-to-tile operand hop of row 2 (0.314 ns).

These hops take a much longer route than their ends need. The worst one, from ``u_station_r3.row_op_index[17]`` to ``op_index[1]`` of ``u_tile_e3``, joins a register at y = 322.9 um to a pin 75 um further north, at y = 397.7 um. Its wire, however, runs down the spine to the inverter that follows the register's inverted output, at y = 177.9 um, and back, through eleven buffers. The row-3 codebook hop and the row-2 operand hop run the same way, to inverters at y = 191.2 and 139.1 um. The placement hook moves only the station registers into their bands, not the cells that they drive. In row 3, 36 of the 145 operand, codebook and pull registers of the row stage reach their tile through a cell more than 100 um south of them. We read these routes from the flat run's DEF.

The least hold slack at FF is 0.022 ns, on the head-to-trunk operand hop of row 1, which is a short hop between two spine registers. The station-to-tile segments keep at least 0.084 ns at FF, the tile-to-station segments 0.054 ns and the ring hops 0.146 ns.

In ``shift`` mode all bus segments meet setup and hold:

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.103     0.050    0.022
codebook    9.147     0.067    0.026
pull        9.273     0.084    0.035
result      9.484     0.066    0.026
res_push    9.493     0.082    0.035
drain_done  9.487     0.089    0.039
core_reset  9.187     0.106    0.047
ring_reset  8.782     0.130    0.060
ring        8.728     0.318    0.146
==========  ========  =======  =======

Outside the bus segments, ``shift`` meets hold at both corners too, +0.041 ns at SS inside ``u_tile_w1`` and +0.011 ns at FF inside ``u_tile_w0``, both on the scan input of ``g_mac[1].u_mac.m6_exponent[0][2][0]``. The derivative's tiles carry the same hold ECO window as release 1.0's, which allows ``ring_clk`` from 60 ps before to 90 ps after ``clk`` at the tile's pins. In this layout ``ring_clk`` reaches the tile pins 2.8 to 16.5 ps after ``clk`` at SS and 2.1 to 14.7 ps after it at FF.

Open
----

``make LANES=4 bus-plan-check`` passes against this note. It fails, as it should, with one setup figure of the segment table raised by 1 ps, either in the row of row 3's row-to-tile operand hop or in the first row, where the sign-off configuration of the derivative's engine plants it. That configuration also plants a feedthrough in a copy of the tile. The figures rest on the layout flow's extraction and the SRAMs' typical views, so they are estimates where a path meets a macro, and no bus segment does.
