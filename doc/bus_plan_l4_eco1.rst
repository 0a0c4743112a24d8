Bus plan of ECO 1
=================

ECO 1 changes the derivative's tiles and leaves the engine's own layout as it is. The netlist, placement and every wire of ``mve_engine_l4_eco1`` are those of ``mve_engine_l4`` after its ECO. Its netlist, DEF and SPEF have the same SHA-256 checksums as the derivative engine's (the DEF's begins with ``8334e9d4c6ae``). The buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* therefore hold unchanged, and this note gives only the tables of the ECO engine's own flat run, which ``make LANES=4 ECO=1 bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The ECO engine is timed flat with its own netlist and SPEF and with the ECO tile's, in both modes at SS and FF, and the run stops or fails on the conditions of *Bus plan*, which include an endpoint that misses in any path group (setup at SS, hold at SS and FF, in both modes). With every wire resistance of the tile's SPEF made 40 times larger (``make LANES=4 ECO=1 flat-timing-fault``), the ``func`` session at SS failed with 46618 endpoints missing, the worst at -2.281 ns of setup.

The tables of this note come from the run of 2026-12-24 at 05:47 UTC, which has the input digest ``85b3fba58eff``. It used the scripts of commit ``14b8239`` on the repaired (ECO) databases of both routed levels. The engine's database was built with the flow of the same commit, and the tile's with that of commit ``8261979``, which differs from it only in the engine's ECO. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against the derivative's run, only the worst paths of the path groups and the segments of the ring and of the ring reset moved by more than 4 ps:

- The worst ``clk`` setup fell from 0.051 to 0.037 ns. It now lies inside ``u_tile_e1``, from ``saturation_pulse[2]`` to ``saturation_count[8]`` of SAT_COUNT, where the counter's clear is added after the saturating sum.
- The worst setup of the other path groups fell by 6 to 25 ps, to 2.183 ns for ``ring_clk``, 0.714 ns for ``path delay`` and 4.272 ns for ``scan_clk``, and the worst ``ring_clk`` hold at SS fell by 6 ps, to 0.051 ns.
- The ring reset's row-to-tile hops lost 323 to 324 ps of setup, at the same endpoint as in the derivative's run (``destination_data[15]`` in the ring node's status crossing), and the ring hops lost 20 to 52 ps. The hold of these segments moved by -6 to +23 ps at SS. Every such segment keeps more than 3.4 ns of setup against its 5 ns clock.
- Every other segment moved by 4 ps or less.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.037 (0)  0.041 (0)  0.011 (0)
func   ring_clk    2.183 (0)  0.051 (0)  0.016 (0)
func   path delay  0.714 (0)
shift  scan_clk    4.272 (0)  0.041 (0)  0.011 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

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
operand     E3 row to E4 tile       2    0.314     0.231    0.099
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
pull        row to tile             0    0.475     0.382    0.178
pull        row to tile             1    0.624     0.243    0.101
pull        row to tile             2    0.612     0.230    0.101
pull        row to tile             3    0.384     0.465    0.213
result      tile to row             0    0.621     0.148    0.054
result      tile to row             1    0.638     0.197    0.084
result      tile to row             2    0.614     0.211    0.087
result      tile to row             3    0.647     0.138    0.056
result      row to trunk            0    0.649     0.066    0.026
result      row to trunk            1    0.783     0.071    0.030
result      row to trunk            2    0.743     0.090    0.043
result      row to trunk            3    0.595     0.144    0.070
result      trunk to capture        0    0.620     0.202    0.096
result      trunk to capture        1    0.791     0.121    0.051
result      trunk to capture        2    0.795     0.110    0.043
result      trunk to capture        3    0.724     0.111    0.051
res_push    tile to row             0    0.646     0.226    0.091
res_push    tile to row             1    0.677     0.205    0.087
res_push    tile to row             2    0.646     0.221    0.091
res_push    tile to row             3    0.671     0.187    0.085
res_push    row to trunk            0    0.604     0.276    0.140
res_push    row to trunk            1    0.814     0.082    0.035
res_push    row to trunk            2    0.788     0.112    0.056
res_push    row to trunk            3    0.606     0.244    0.117
res_push    trunk to collector      0    0.713     0.177    0.085
res_push    trunk to collector      1    0.841     0.095    0.040
res_push    trunk to collector      2    0.830     0.120    0.049
res_push    trunk to collector      3    0.833     0.091    0.039
drain_done  tile to row             0    0.659     0.207    0.083
drain_done  tile to row             1    0.674     0.202    0.085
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
core_reset  row to tile             0    0.618     0.268    0.116
core_reset  row to tile             1    0.615     0.268    0.111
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
ring_reset  row to tile             0    3.550     0.395    0.180
ring_reset  row to tile             1    3.541     0.409    0.190
ring_reset  row to tile             2    3.574     0.367    0.173
ring_reset  row to tile             3    3.459     0.425    0.206
ring        master to u_tile_w0     -    3.983     0.312    0.143
ring        u_tile_w0 to u_tile_e0  -    3.823     0.457    0.213
ring        u_tile_e0 to u_tile_e1  -    3.678     0.542    0.262
ring        u_tile_e1 to u_tile_w1  -    3.822     0.456    0.213
ring        u_tile_w1 to u_tile_w2  -    3.687     0.553    0.261
ring        u_tile_w2 to u_tile_e2  -    3.824     0.455    0.213
ring        u_tile_e2 to u_tile_e3  -    3.677     0.551    0.252
ring        u_tile_e3 to u_tile_w3  -    3.827     0.452    0.211
ring        u_tile_w3 to master     -    4.067     0.511    0.247
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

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
ring_reset  8.459     0.130    0.060
ring        8.677     0.312    0.143
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the ECO engine's DEF, equal to the derivative's note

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

Stations
--------

Station registers (um), from the same DEF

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
