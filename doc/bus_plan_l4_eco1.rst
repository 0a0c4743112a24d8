Bus plan of ECO 1
=================

ECO 1 changes the derivative's tiles and leaves the engine's own layout as it is. The netlist, placement and every wire of ``mve_engine_l4_eco1`` are those of ``mve_engine_l4`` after its ECO. Its netlist, DEF and SPEF have the same SHA-256 checksums as the derivative engine's (the DEF's begins with ``714ef819096e``). The buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* therefore hold unchanged, and this note gives only the tables of the ECO engine's own flat run, which ``make LANES=4 ECO=1 bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The ECO engine is timed flat with its own netlist and SPEF and with the ECO tile's, in both modes at SS and FF, and the run stops or fails on the conditions of *Bus plan*, which include an endpoint that misses in any path group (setup at SS, hold at SS and FF, in both modes). With every wire resistance of the tile's SPEF made 40 times larger (``make LANES=4 ECO=1 flat-timing-fault``), the ``func`` session at SS failed with 50534 endpoints missing, the worst at -2.732 ns of setup.

The tables of this note come from the run of 2026-12-24 at 15:53 UTC, which has the input digest ``fe53071f171f``. It used the scripts of commit ``566c084`` on the repaired (ECO) databases of both routed levels, which were built with the flow of the same commit. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against the derivative's run, only the worst setup paths of ``clk``, ``ring_clk`` and ``path delay`` and the segments of the ring and of the ring reset moved by more than 4 ps:

- The worst ``clk`` setup fell from 0.074 to 0.011 ns. It now lies inside ``u_tile_w2``, from ``saturation_pulse[0]`` to ``saturation_count[2]`` of SAT_COUNT, where the counter's clear is added after the saturating sum.
- The worst setup of ``ring_clk`` fell by 14 ps, to 2.189 ns, and that of ``path delay`` by 17 ps, to 0.714 ns. The other worst paths of the path groups moved by 1 ps or less.
- The ring reset's row-to-tile hops lost 332 to 333 ps of setup, at the same endpoint as in the derivative's run (``node_data[6]`` of the ring node), and the ring hops that leave a tile lost 32 to 34 ps. The hold of these segments moved by -8 to +12 ps at SS. Every such segment keeps more than 3.4 ns of setup against its 5 ns clock.
- Every other segment moved by 4 ps or less.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.011 (0)  0.043 (0)  0.013 (0)
func   ring_clk    2.189 (0)  0.056 (0)  0.019 (0)
func   path delay  0.714 (0)
shift  scan_clk    4.174 (0)  0.043 (0)  0.013 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.728     0.090    0.040
operand     E1 head to E2 trunk     0    0.740     0.059    0.020
operand     E1 head to E2 trunk     1    0.599     0.081    0.030
operand     E1 head to E2 trunk     2    0.418     0.081    0.031
operand     E1 head to E2 trunk     3    0.455     0.144    0.066
operand     E2 trunk to E3 row      0    0.761     0.072    0.026
operand     E2 trunk to E3 row      1    0.608     0.101    0.040
operand     E2 trunk to E3 row      2    0.595     0.101    0.043
operand     E2 trunk to E3 row      3    0.394     0.120    0.056
operand     E3 row to E4 tile       0    0.570     0.232    0.106
operand     E3 row to E4 tile       1    0.445     0.236    0.111
operand     E3 row to E4 tile       2    0.277     0.253    0.110
operand     E3 row to E4 tile       3    0.210     0.223    0.090
codebook    port to head            -    0.390     0.132    0.059
codebook    head to trunk           0    0.498     0.075    0.032
codebook    head to trunk           1    0.609     0.096    0.046
codebook    head to trunk           2    0.545     0.084    0.038
codebook    head to trunk           3    0.302     0.122    0.056
codebook    trunk to row            0    0.708     0.093    0.036
codebook    trunk to row            1    0.812     0.103    0.039
codebook    trunk to row            2    0.670     0.143    0.063
codebook    trunk to row            3    0.576     0.157    0.073
codebook    row to tile             0    0.511     0.234    0.109
codebook    row to tile             1    0.563     0.237    0.113
codebook    row to tile             2    0.487     0.257    0.111
codebook    row to tile             3    0.217     0.225    0.091
pull        collector to trunk      0    0.707     0.140    0.061
pull        collector to trunk      1    0.845     0.111    0.048
pull        collector to trunk      2    0.849     0.110    0.048
pull        collector to trunk      3    0.819     0.071    0.026
pull        trunk to row            0    0.669     0.116    0.048
pull        trunk to row            1    0.829     0.121    0.053
pull        trunk to row            2    0.719     0.136    0.059
pull        trunk to row            3    0.667     0.200    0.092
pull        row to tile             0    0.518     0.251    0.117
pull        row to tile             1    0.610     0.266    0.125
pull        row to tile             2    0.594     0.272    0.119
pull        row to tile             3    0.356     0.405    0.179
result      tile to row             0    0.588     0.217    0.083
result      tile to row             1    0.571     0.234    0.090
result      tile to row             2    0.665     0.199    0.080
result      tile to row             3    0.657     0.139    0.058
result      row to trunk            0    0.655     0.076    0.027
result      row to trunk            1    0.792     0.108    0.045
result      row to trunk            2    0.744     0.090    0.039
result      row to trunk            3    0.537     0.167    0.076
result      trunk to capture        0    0.645     0.157    0.076
result      trunk to capture        1    0.794     0.108    0.044
result      trunk to capture        2    0.781     0.107    0.044
result      trunk to capture        3    0.667     0.130    0.055
res_push    tile to row             0    0.634     0.237    0.092
res_push    tile to row             1    0.618     0.246    0.097
res_push    tile to row             2    0.681     0.212    0.087
res_push    tile to row             3    0.656     0.194    0.094
res_push    row to trunk            0    0.671     0.265    0.123
res_push    row to trunk            1    0.823     0.116    0.049
res_push    row to trunk            2    0.756     0.111    0.048
res_push    row to trunk            3    0.599     0.266    0.119
res_push    trunk to collector      0    0.692     0.188    0.084
res_push    trunk to collector      1    0.830     0.110    0.046
res_push    trunk to collector      2    0.850     0.104    0.041
res_push    trunk to collector      3    0.805     0.103    0.039
drain_done  tile to row             0    0.634     0.231    0.089
drain_done  tile to row             1    0.605     0.248    0.093
drain_done  tile to row             2    0.680     0.203    0.085
drain_done  tile to row             3    0.671     0.191    0.093
drain_done  row to trunk            0    0.750     0.165    0.076
drain_done  row to trunk            1    0.829     0.110    0.045
drain_done  row to trunk            2    0.793     0.109    0.046
drain_done  row to trunk            3    0.576     0.309    0.141
drain_done  trunk to issue          0    0.704     0.120    0.054
drain_done  trunk to issue          1    0.846     0.089    0.037
drain_done  trunk to issue          2    0.892     0.079    0.029
drain_done  trunk to issue          3    0.794     0.118    0.055
core_reset  synchronizer to trunk   0    0.763     0.177    0.081
core_reset  synchronizer to trunk   1    0.469     0.386    0.198
core_reset  synchronizer to trunk   2    0.363     0.478    0.241
core_reset  synchronizer to trunk   3    0.281     0.544    0.275
core_reset  trunk to row            0    0.856     0.123    0.052
core_reset  trunk to row            1    0.812     0.146    0.061
core_reset  trunk to row            2    0.718     0.182    0.084
core_reset  trunk to row            3    0.682     0.238    0.112
core_reset  row to tile             0    0.592     0.282    0.131
core_reset  row to tile             1    0.572     0.301    0.143
core_reset  row to tile             2    0.616     0.282    0.123
core_reset  row to tile             3    0.587     0.290    0.122
ring_reset  synchronizer to trunk   0    4.655     0.198    0.090
ring_reset  synchronizer to trunk   1    4.528     0.295    0.141
ring_reset  synchronizer to trunk   2    4.435     0.378    0.182
ring_reset  synchronizer to trunk   3    4.383     0.423    0.205
ring_reset  trunk to row            0    4.749     0.141    0.062
ring_reset  trunk to row            1    4.726     0.164    0.072
ring_reset  trunk to row            2    4.616     0.171    0.082
ring_reset  trunk to row            3    4.546     0.227    0.109
ring_reset  row to tile             0    3.615     0.403    0.196
ring_reset  row to tile             1    3.596     0.420    0.201
ring_reset  row to tile             2    3.604     0.373    0.175
ring_reset  row to tile             3    3.598     0.416    0.196
ring        master to u_tile_w0     -    3.951     0.327    0.155
ring        u_tile_w0 to u_tile_e0  -    3.817     0.441    0.208
ring        u_tile_e0 to u_tile_e1  -    3.675     0.534    0.257
ring        u_tile_e1 to u_tile_w1  -    3.815     0.442    0.208
ring        u_tile_w1 to u_tile_w2  -    3.666     0.534    0.254
ring        u_tile_w2 to u_tile_e2  -    3.819     0.440    0.207
ring        u_tile_e2 to u_tile_e3  -    3.653     0.552    0.257
ring        u_tile_e3 to u_tile_w3  -    3.824     0.437    0.206
ring        u_tile_w3 to master     -    4.116     0.476    0.224
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.099     0.059    0.020
codebook    9.106     0.075    0.032
pull        9.245     0.071    0.026
result      9.426     0.076    0.027
res_push    9.488     0.103    0.039
drain_done  9.465     0.079    0.029
core_reset  9.170     0.123    0.052
ring_reset  8.596     0.141    0.062
ring        8.653     0.327    0.155
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the ECO engine's DEF, equal to the derivative's note

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      726   2842.9   362.3   943.4    211.0   891.2    32.3    402.8   0.0         55.0     2841.4
operand     E1 head to E2 trunk     700   14755.1  323.3   4188.2   341.6   5924.7   104.7   3872.7  0.0         186.6    14576.3
operand     E2 trunk to E3 row      1406  34403.2  477.2   12563.3  480.4   13274.8  171.1   7436.4  0.0         156.7    34208.4
operand     E3 row to E4 tile       1236  30874.8  1545.7  9600.1   3731.4  9238.3   1642.4  5116.9  8.4         81.2     30607.6
codebook    port to head            397   3391.6   205.4   768.4    178.7   1230.6   43.8    964.7   0.0         141.0    3356.9
codebook    head to trunk           552   14872.8  259.9   4218.0   314.4   5586.0   155.0   4339.5  0.0         166.0    14573.4
codebook    trunk to row            1226  23478.5  388.7   8475.9   409.7   9207.4   116.8   4880.0  0.0         167.1    23299.2
codebook    row to tile             814   15155.2  1357.6  2627.2   5456.5  1643.0   3571.4  499.6   11.2        67.3     15074.2
pull        collector to trunk      27    351.9    18.5    145.1    11.3    141.7    0.5     34.8    0.0         101.7    350.4
pull        trunk to row            34    760.6    19.4    302.0    6.1     346.8    2.2     84.1    0.0         123.1    761.4
pull        row to tile             35    732.0    54.8    268.7    52.2    335.7    5.8     14.8    0.2         41.6     730.5
result      tile to row             1917  15516.1  994.5   2402.8   7934.2  2496.3   853.9   834.5   10.1        68.5     15575.5
result      row to trunk            1059  20690.4  378.1   8009.3   341.3   8757.3   67.5    3136.9  0.0         175.4    20609.4
result      trunk to capture        829   14346.2  375.6   4452.4   360.8   5411.4   122.1   3624.0  0.0         111.7    14186.7
res_push    tile to row             51    545.8    25.2    185.9    67.8    209.5    12.2    45.2    0.2         65.5     546.5
res_push    row to trunk            43    909.6    12.6    232.2    31.4    351.9    7.9     273.6   0.0         123.8    903.1
res_push    trunk to collector      29    406.9    13.8    138.5    14.2    132.9    2.9     104.6   0.0         106.1    402.5
drain_done  tile to row             54    552.3    23.4    194.7    69.9    193.9    8.2     62.3    0.2         67.7     552.5
drain_done  row to trunk            38    818.4    14.3    216.1    19.1    421.2    15.2    132.4   0.0         125.8    812.1
drain_done  trunk to issue          27    314.9    11.4    72.9     7.3     116.8    3.5     103.0   0.0         68.9     311.3
core_reset  synchronizer to trunk   17    355.5    35.0    104.4    65.4    137.7    7.1     6.0     0.0         216.0    312.2
core_reset  trunk to row            19    318.2    5.1     161.7    6.3     134.4    0.7     10.0    0.0         154.3    313.0
core_reset  row to tile             15    221.9    28.9    22.8     58.7    50.4     60.6    0.4     0.2         42.1     221.0
ring_reset  synchronizer to trunk   9     232.9    4.6     45.0     11.4    85.9     4.2     81.9    0.0         205.1    223.8
ring_reset  trunk to row            17    324.0    2.7     144.0    3.1     162.6    1.8     9.8     0.0         139.0    323.0
ring_reset  row to tile             13    268.5    37.7    40.4     31.9    73.5     74.1    10.9    0.2         38.4     268.0
ring        master to u_tile_w0     18    62.2     13.8    14.2     33.4    0.8      0.0     0.0     0.2         8.4      63.5
ring        u_tile_w0 to u_tile_e0  12    347.9    35.9    8.0      139.5   29.2     135.4   0.0     0.4         38.8     349.0
ring        u_tile_e0 to u_tile_e1  34    1026.2   11.9    409.3    42.2    412.2    5.8     144.8   0.2         107.7    1016.4
ring        u_tile_e1 to u_tile_w1  10    349.6    2.4     12.4     68.0    24.6     241.2   1.1     0.4         38.8     349.4
ring        u_tile_w1 to u_tile_w2  35    1033.4   21.0    473.4    38.0    433.9    7.9     59.1    0.5         107.7    1017.6
ring        u_tile_w2 to u_tile_e2  11    347.8    12.6    5.4      159.3   22.8     139.1   8.6     0.4         38.8     349.1
ring        u_tile_e2 to u_tile_e3  35    1029.7   10.2    383.2    38.8    343.8    14.4    239.4   0.2         107.7    1016.4
ring        u_tile_e3 to u_tile_w3  9     347.8    0.0     0.8      179.7   35.6     131.7   0.0     0.4         38.8     349.1
ring        u_tile_w3 to master     86    2975.5   17.5    963.6    51.6    1163.0   18.0    761.7   0.2         327.1    2937.4
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

Stations
--------

Station registers (um), from the same DEF

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        160.6     32.4    42.7      52.9
u_station_r0  row    216        160.8     57.4    67.8      77.8
u_station_r1  trunk  216        160.3     117.4   131.9     145.3
u_station_r1  row    216        160.5     152.3   166.5     180.4
u_station_r2  trunk  216        160.7     152.2   164.2     176.0
u_station_r2  row    216        161.1     223.2   249.5     275.8
u_station_r3  trunk  216        160.5     205.1   215.5     225.5
u_station_r3  row    216        161.1     327.2   353.3     379.4
============  =====  =========  ========  ======  ========  ======
