Bus plan of the speed grade of 1.0 GHz
======================================

The grade lays out ``mve_engine_l4_1ghz`` and ``mve_tile_l4_1ghz`` anew, at a ``clk`` period of 1.000 ns, on the derivative's floorplans. Its spine carries the same eight buses and the same ring through the same two station stages per row, with the same station bands, pins and layer rules, so the buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* hold for the grade. What differs inside the engine does not touch a bus: the collector's port stage takes ``res_ready`` as a select (a register-for-register equal rewrite), the repairs may use LVT flops and SLVT cells, and the M8 power mesh has two pairs of straps in each pitch. This note gives the grade's own tables, which ``make LANES=4 GRADE=1ghz bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The grade engine is timed flat with its own netlist and SPEF and with the grade tile's, in both modes at SS and FF, against the 1.000 ns clock. The tables come from the run of 2026-12-23 at 00:26 UTC, which has the input digest ``d23e14a395d5``, on the layouts of commit ``d7298c9``. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against ECO 1's run at 1.111 ns, the segments lost 104 ps of setup at the median, about the 111 ps taken off the period, and none fails. The least setup is again on the row-to-tile hops of row 3, 0.142 ns for the operand bus and 0.163 ns for the codebook bus (0.186 and 0.228 ns in ECO 1). Hold at FF moved by 48 ps at most, and no segment has less than 0.021 ns.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.036 (0)  0.040 (0)  0.013 (0)
func   ring_clk    2.173 (0)  0.052 (0)  0.016 (0)
func   path delay  0.594 (0)
shift  scan_clk    4.264 (0)  0.040 (0)  0.013 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.511     0.081    0.038
operand     E1 head to E2 trunk     0    0.648     0.056    0.021
operand     E1 head to E2 trunk     1    0.509     0.061    0.024
operand     E1 head to E2 trunk     2    0.278     0.082    0.033
operand     E1 head to E2 trunk     3    0.348     0.140    0.062
operand     E2 trunk to E3 row      0    0.640     0.088    0.036
operand     E2 trunk to E3 row      1    0.488     0.089    0.037
operand     E2 trunk to E3 row      2    0.408     0.159    0.067
operand     E2 trunk to E3 row      3    0.215     0.155    0.069
operand     E3 row to E4 tile       0    0.386     0.244    0.100
operand     E3 row to E4 tile       1    0.262     0.242    0.105
operand     E3 row to E4 tile       2    0.155     0.262    0.114
operand     E3 row to E4 tile       3    0.142     0.250    0.103
codebook    port to head            -    0.324     0.114    0.050
codebook    head to trunk           0    0.424     0.065    0.025
codebook    head to trunk           1    0.478     0.069    0.026
codebook    head to trunk           2    0.306     0.082    0.031
codebook    head to trunk           3    0.204     0.122    0.053
codebook    trunk to row            0    0.511     0.111    0.051
codebook    trunk to row            1    0.634     0.089    0.035
codebook    trunk to row            2    0.524     0.129    0.055
codebook    trunk to row            3    0.479     0.151    0.064
codebook    row to tile             0    0.364     0.261    0.109
codebook    row to tile             1    0.401     0.266    0.118
codebook    row to tile             2    0.339     0.258    0.113
codebook    row to tile             3    0.163     0.241    0.101
pull        collector to trunk      0    0.577     0.186    0.083
pull        collector to trunk      1    0.681     0.086    0.033
pull        collector to trunk      2    0.640     0.114    0.047
pull        collector to trunk      3    0.702     0.096    0.040
pull        trunk to row            0    0.487     0.236    0.109
pull        trunk to row            1    0.677     0.094    0.038
pull        trunk to row            2    0.633     0.123    0.051
pull        trunk to row            3    0.571     0.190    0.086
pull        row to tile             0    0.335     0.416    0.186
pull        row to tile             1    0.483     0.291    0.128
pull        row to tile             2    0.494     0.269    0.115
pull        row to tile             3    0.242     0.344    0.152
result      tile to row             0    0.588     0.097    0.045
result      tile to row             1    0.519     0.127    0.049
result      tile to row             2    0.597     0.105    0.042
result      tile to row             3    0.589     0.109    0.050
result      row to trunk            0    0.626     0.079    0.030
result      row to trunk            1    0.648     0.082    0.033
result      row to trunk            2    0.595     0.087    0.037
result      row to trunk            3    0.474     0.100    0.051
result      trunk to capture        0    0.470     0.176    0.076
result      trunk to capture        1    0.650     0.104    0.043
result      trunk to capture        2    0.659     0.087    0.031
result      trunk to capture        3    0.601     0.083    0.033
res_push    tile to row             0    0.642     0.135    0.062
res_push    tile to row             1    0.602     0.172    0.071
res_push    tile to row             2    0.622     0.166    0.067
res_push    tile to row             3    0.644     0.116    0.057
res_push    row to trunk            0    0.520     0.249    0.118
res_push    row to trunk            1    0.682     0.102    0.041
res_push    row to trunk            2    0.635     0.114    0.047
res_push    row to trunk            3    0.557     0.231    0.105
res_push    trunk to collector      0    0.565     0.173    0.076
res_push    trunk to collector      1    0.692     0.095    0.039
res_push    trunk to collector      2    0.702     0.122    0.050
res_push    trunk to collector      3    0.637     0.124    0.047
drain_done  tile to row             0    0.612     0.152    0.070
drain_done  tile to row             1    0.595     0.174    0.071
drain_done  tile to row             2    0.621     0.154    0.068
drain_done  tile to row             3    0.593     0.122    0.061
drain_done  row to trunk            0    0.646     0.140    0.062
drain_done  row to trunk            1    0.694     0.088    0.033
drain_done  row to trunk            2    0.663     0.084    0.033
drain_done  row to trunk            3    0.467     0.306    0.139
drain_done  trunk to issue          0    0.643     0.128    0.055
drain_done  trunk to issue          1    0.744     0.087    0.036
drain_done  trunk to issue          2    0.707     0.113    0.049
drain_done  trunk to issue          3    0.635     0.101    0.042
core_reset  synchronizer to trunk   0    0.728     0.124    0.066
core_reset  synchronizer to trunk   1    0.585     0.191    0.097
core_reset  synchronizer to trunk   2    0.378     0.359    0.186
core_reset  synchronizer to trunk   3    0.191     0.493    0.252
core_reset  trunk to row            0    0.736     0.114    0.053
core_reset  trunk to row            1    0.654     0.131    0.054
core_reset  trunk to row            2    0.603     0.156    0.065
core_reset  trunk to row            3    0.593     0.187    0.081
core_reset  row to tile             0    0.449     0.322    0.138
core_reset  row to tile             1    0.432     0.333    0.151
core_reset  row to tile             2    0.473     0.307    0.134
core_reset  row to tile             3    0.480     0.295    0.128
ring_reset  synchronizer to trunk   0    4.725     0.128    0.059
ring_reset  synchronizer to trunk   1    4.541     0.277    0.136
ring_reset  synchronizer to trunk   2    4.483     0.328    0.163
ring_reset  synchronizer to trunk   3    4.365     0.371    0.180
ring_reset  trunk to row            0    4.720     0.164    0.070
ring_reset  trunk to row            1    4.744     0.147    0.067
ring_reset  trunk to row            2    4.594     0.182    0.080
ring_reset  trunk to row            3    4.595     0.255    0.123
ring_reset  row to tile             0    3.928     0.401    0.189
ring_reset  row to tile             1    3.902     0.423    0.196
ring_reset  row to tile             2    3.972     0.363    0.168
ring_reset  row to tile             3    3.856     0.423    0.195
ring        master to u_tile_w0     -    4.024     0.315    0.151
ring        u_tile_w0 to u_tile_e0  -    3.882     0.434    0.205
ring        u_tile_e0 to u_tile_e1  -    3.719     0.497    0.242
ring        u_tile_e1 to u_tile_w1  -    3.882     0.430    0.203
ring        u_tile_w1 to u_tile_w2  -    3.725     0.529    0.253
ring        u_tile_w2 to u_tile_e2  -    3.884     0.430    0.203
ring        u_tile_e2 to u_tile_e3  -    3.746     0.515    0.246
ring        u_tile_e3 to u_tile_w3  -    3.886     0.427    0.202
ring        u_tile_w3 to master     -    4.104     0.468    0.227
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.142     0.056    0.021
codebook    9.163     0.065    0.025
pull        9.242     0.086    0.033
result      9.470     0.079    0.030
res_push    9.520     0.095    0.039
drain_done  9.467     0.084    0.033
core_reset  9.191     0.114    0.053
ring_reset  8.856     0.128    0.059
ring        8.719     0.315    0.151
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the grade engine's DEF

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      809   2872.5   422.6   1057.5   303.8   892.8    31.7    164.2   0.0         48.0     2854.8
operand     E1 head to E2 trunk     730   15827.1  373.9   4977.2   387.2   6521.6   137.5   3429.8  0.0         193.4    15566.4
operand     E2 trunk to E3 row      1413  34770.5  561.7   13477.1  583.5   13482.4  223.8   6442.0  0.0         161.3    34406.7
operand     E3 row to E4 tile       1265  31139.2  1306.0  9484.5   3980.0  8780.8   1627.4  5960.4  8.4         81.6     30825.7
codebook    port to head            414   2526.3   263.2   689.1    277.7   899.0    95.6    301.6   0.0         146.7    2481.1
codebook    head to trunk           571   14685.1  325.6   4555.9   463.5   5215.5   233.2   3891.4  0.0         163.9    14305.3
codebook    trunk to row            1202  24105.6  443.0   8726.7   549.2   9498.4   222.3   4666.0  0.0         165.8    23803.4
codebook    row to tile             909   14946.0  1272.6  2411.5   5139.5  1305.6   4043.9  772.9   11.2        67.2     14857.8
pull        collector to trunk      30    542.4    28.4    109.5    28.0    219.4    4.1     153.0   0.0         113.5    540.6
pull        trunk to row            38    846.6    20.1    334.1    23.4    350.0    4.3     114.8   0.0         132.0    835.0
pull        row to tile             35    824.7    41.2    375.2    57.9    248.3    2.6     99.5    0.2         40.0     818.6
result      tile to row             1464  14742.6  870.0   2219.1   6626.5  2014.0   2075.1  937.9   10.1        71.6     14728.5
result      row to trunk            1033  19961.4  519.7   7426.2   427.6   9570.3   93.1    1924.6  0.0         164.2    19818.2
result      trunk to capture        793   14593.8  449.9   4216.5   523.7   5726.3   172.2   3505.2  0.0         128.6    14359.6
res_push    tile to row             40    443.9    19.8    127.5    55.7    194.2    7.1     39.6    0.2         60.6     444.8
res_push    row to trunk            41    948.7    28.4    307.5    34.4    300.5    15.2    262.9   0.0         123.6    926.5
res_push    trunk to collector      31    442.1    15.5    95.6     19.1    159.7    11.0    141.3   0.0         114.5    438.0
drain_done  tile to row             42    507.8    20.2    156.7    43.6    193.5    6.8     87.0    0.2         59.6     505.4
drain_done  row to trunk            37    803.9    33.7    361.5    7.3     209.8    11.2    180.4   0.0         123.7    803.6
drain_done  trunk to issue          27    351.3    13.2    86.9     18.9    160.8    15.3    56.1    0.0         90.1     350.3
core_reset  synchronizer to trunk   15    381.5    35.7    87.9     55.2    125.0    31.5    46.1    0.0         206.7    334.3
core_reset  trunk to row            17    302.3    5.0     157.7    3.5     110.8    0.3     25.0    0.0         139.5    303.1
core_reset  row to tile             14    212.6    41.3    31.9     47.2    20.6     70.8    0.6     0.2         38.5     211.1
ring_reset  synchronizer to trunk   8     225.1    5.0     39.6     6.7     113.5    1.4     58.9    0.0         216.4    221.7
ring_reset  trunk to row            18    349.8    4.9     170.4    4.5     70.8     3.2     96.0    0.0         159.4    345.4
ring_reset  row to tile             16    261.4    9.7     57.5     104.1   58.4     31.1    0.6     0.2         52.3     260.3
ring        master to u_tile_w0     18    84.2     19.1    16.4     39.2    0.8      8.8     0.0     0.2         6.7      84.2
ring        u_tile_w0 to u_tile_e0  13    347.8    23.3    16.5     169.5   20.8     117.7   0.0     0.4         38.8     348.9
ring        u_tile_e0 to u_tile_e1  34    1042.8   22.8    337.8    46.5    465.4    7.1     163.2   0.2         107.7    1016.8
ring        u_tile_e1 to u_tile_w1  11    355.4    8.4     14.1     139.0   29.3     164.5   0.0     0.4         38.8     349.8
ring        u_tile_w1 to u_tile_w2  36    1034.4   19.5    366.4    41.3    412.3    7.5     187.5   0.5         107.7    1017.3
ring        u_tile_w2 to u_tile_e2  11    347.3    11.2    7.0      117.2   29.3     182.6   0.0     0.4         38.8     348.8
ring        u_tile_e2 to u_tile_e3  35    1019.4   5.7     384.6    37.9    400.4    9.7     181.2   0.2         107.7    1016.7
ring        u_tile_e3 to u_tile_w3  11    348.6    19.5    14.3     151.4   13.5     141.3   8.5     0.4         38.8     349.6
ring        u_tile_w3 to master     87    3009.4   29.5    1373.4   62.3    1023.3   14.5    506.5   0.2         330.2    2951.1
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

Stations
--------

Station registers (um), from the same DEF

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        160.8     31.6    42.7      53.2
u_station_r0  row    216        161.2     57.4    67.5      77.2
u_station_r1  trunk  216        159.2     117.2   131.4     145.5
u_station_r1  row    216        159.5     152.3   166.3     180.6
u_station_r2  trunk  216        159.5     151.9   163.9     176.1
u_station_r2  row    216        160.0     222.9   249.5     275.5
u_station_r3  trunk  216        159.2     205.2   215.5     225.4
u_station_r3  row    216        159.9     327.1   353.3     379.4
============  =====  =========  ========  ======  ========  ======
