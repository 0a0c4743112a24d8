Bus plan of the spare base
==========================

The spare base lays out ``mve_engine_l4_spare`` and ``mve_tile_l4_spare`` anew at 0.9 GHz on the derivative's floorplans and with the derivative's engine pins, with spare clusters in both levels. Its spine carries the same eight buses and the same ring through the same two station stages per row, with the same station bands and layer rules, so the buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* hold for the spare base. The spare clusters of the spine sit beside the units and in the middle of each station band, and none of them drives a bus. This note gives the spare base's own tables, which ``make LANES=4 SPARE=1 bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The spare engine is timed flat with its own netlist and SPEF and with the spare tile's, in both modes at SS and FF, against the 1.111 ns clock, and the run stops or fails on the conditions of *Bus plan*, which include an endpoint that misses in any path group (setup at SS, hold at SS and FF, in both modes). With every wire resistance of the tile's SPEF made 40 times larger (``make LANES=4 SPARE=1 flat-timing-fault``), the ``func`` session at SS failed with 51607 endpoints missing, the worst at -2.239 ns of setup.

The tables of this note come from the run of 2026-12-24 at 01:19 UTC, which has the input digest ``b0555337d814``. It used the scripts of commit ``40a539d`` on the hold-repaired (ECO) databases of both routed levels, which were built with the flow of the same commit. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against ECO 1's run, the segments in ``func`` mode kept their setup at the median (9 ps more), and none fails. The least setup is on row 3's row-to-tile operand hop, 0.177 ns (0.214 ns in ECO 1), and the next on row 2's, 0.240 ns (0.314 ns in ECO 1). Hold at FF moved by 61 ps at most, and no segment has less than 0.020 ns.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.044 (0)  0.042 (0)  0.013 (0)
func   ring_clk    2.215 (0)  0.055 (0)  0.019 (0)
func   path delay  0.734 (0)
shift  scan_clk    4.305 (0)  0.042 (0)  0.013 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.594     0.104    0.039
operand     E1 head to E2 trunk     0    0.782     0.059    0.020
operand     E1 head to E2 trunk     1    0.602     0.054    0.023
operand     E1 head to E2 trunk     2    0.431     0.089    0.040
operand     E1 head to E2 trunk     3    0.475     0.156    0.069
operand     E2 trunk to E3 row      0    0.760     0.061    0.028
operand     E2 trunk to E3 row      1    0.587     0.100    0.040
operand     E2 trunk to E3 row      2    0.472     0.168    0.072
operand     E2 trunk to E3 row      3    0.357     0.138    0.065
operand     E3 row to E4 tile       0    0.556     0.233    0.085
operand     E3 row to E4 tile       1    0.403     0.229    0.092
operand     E3 row to E4 tile       2    0.240     0.232    0.092
operand     E3 row to E4 tile       3    0.177     0.213    0.076
codebook    port to head            -    0.370     0.099    0.042
codebook    head to trunk           0    0.450     0.075    0.032
codebook    head to trunk           1    0.581     0.104    0.045
codebook    head to trunk           2    0.531     0.082    0.033
codebook    head to trunk           3    0.317     0.137    0.062
codebook    trunk to row            0    0.518     0.087    0.033
codebook    trunk to row            1    0.745     0.098    0.038
codebook    trunk to row            2    0.667     0.149    0.067
codebook    trunk to row            3    0.609     0.157    0.073
codebook    row to tile             0    0.318     0.230    0.084
codebook    row to tile             1    0.541     0.233    0.095
codebook    row to tile             2    0.507     0.232    0.095
codebook    row to tile             3    0.254     0.214    0.076
pull        collector to trunk      0    0.681     0.160    0.074
pull        collector to trunk      1    0.808     0.091    0.036
pull        collector to trunk      2    0.852     0.115    0.051
pull        collector to trunk      3    0.792     0.101    0.043
pull        trunk to row            0    0.546     0.270    0.131
pull        trunk to row            1    0.809     0.102    0.039
pull        trunk to row            2    0.770     0.122    0.047
pull        trunk to row            3    0.728     0.189    0.088
pull        row to tile             0    0.425     0.418    0.179
pull        row to tile             1    0.654     0.243    0.099
pull        row to tile             2    0.627     0.246    0.103
pull        row to tile             3    0.356     0.363    0.152
result      tile to row             0    0.694     0.106    0.056
result      tile to row             1    0.653     0.124    0.057
result      tile to row             2    0.655     0.183    0.084
result      tile to row             3    0.698     0.108    0.056
result      row to trunk            0    0.546     0.072    0.031
result      row to trunk            1    0.768     0.061    0.027
result      row to trunk            2    0.718     0.091    0.041
result      row to trunk            3    0.588     0.157    0.073
result      trunk to capture        0    0.608     0.194    0.089
result      trunk to capture        1    0.761     0.113    0.041
result      trunk to capture        2    0.783     0.069    0.024
result      trunk to capture        3    0.727     0.118    0.051
res_push    tile to row             0    0.737     0.148    0.075
res_push    tile to row             1    0.703     0.192    0.084
res_push    tile to row             2    0.698     0.192    0.086
res_push    tile to row             3    0.660     0.206    0.108
res_push    row to trunk            0    0.542     0.331    0.160
res_push    row to trunk            1    0.798     0.097    0.044
res_push    row to trunk            2    0.791     0.121    0.052
res_push    row to trunk            3    0.618     0.284    0.132
res_push    trunk to collector      0    0.703     0.206    0.091
res_push    trunk to collector      1    0.803     0.110    0.042
res_push    trunk to collector      2    0.788     0.121    0.049
res_push    trunk to collector      3    0.857     0.106    0.047
drain_done  tile to row             0    0.733     0.098    0.057
drain_done  tile to row             1    0.715     0.164    0.069
drain_done  tile to row             2    0.693     0.189    0.086
drain_done  tile to row             3    0.661     0.202    0.106
drain_done  row to trunk            0    0.749     0.162    0.076
drain_done  row to trunk            1    0.819     0.062    0.026
drain_done  row to trunk            2    0.767     0.144    0.063
drain_done  row to trunk            3    0.593     0.309    0.141
drain_done  trunk to issue          0    0.733     0.131    0.064
drain_done  trunk to issue          1    0.805     0.079    0.030
drain_done  trunk to issue          2    0.789     0.124    0.050
drain_done  trunk to issue          3    0.855     0.114    0.049
core_reset  synchronizer to trunk   0    0.790     0.148    0.076
core_reset  synchronizer to trunk   1    0.562     0.302    0.162
core_reset  synchronizer to trunk   2    0.506     0.342    0.180
core_reset  synchronizer to trunk   3    0.326     0.497    0.257
core_reset  trunk to row            0    0.849     0.114    0.049
core_reset  trunk to row            1    0.774     0.138    0.057
core_reset  trunk to row            2    0.757     0.171    0.071
core_reset  trunk to row            3    0.691     0.232    0.106
core_reset  row to tile             0    0.640     0.259    0.099
core_reset  row to tile             1    0.629     0.273    0.115
core_reset  row to tile             2    0.642     0.253    0.104
core_reset  row to tile             3    0.634     0.257    0.097
ring_reset  synchronizer to trunk   0    4.667     0.182    0.086
ring_reset  synchronizer to trunk   1    4.554     0.283    0.133
ring_reset  synchronizer to trunk   2    4.543     0.291    0.139
ring_reset  synchronizer to trunk   3    4.424     0.327    0.156
ring_reset  trunk to row            0    4.729     0.163    0.071
ring_reset  trunk to row            1    4.724     0.135    0.061
ring_reset  trunk to row            2    4.608     0.176    0.082
ring_reset  trunk to row            3    4.671     0.194    0.096
ring_reset  row to tile             0    3.622     0.364    0.166
ring_reset  row to tile             1    3.668     0.367    0.168
ring_reset  row to tile             2    3.721     0.325    0.149
ring_reset  row to tile             3    3.634     0.405    0.190
ring        master to u_tile_w0     -    4.084     0.307    0.143
ring        u_tile_w0 to u_tile_e0  -    3.953     0.427    0.202
ring        u_tile_e0 to u_tile_e1  -    3.830     0.514    0.240
ring        u_tile_e1 to u_tile_w1  -    3.950     0.430    0.203
ring        u_tile_w1 to u_tile_w2  -    3.786     0.543    0.254
ring        u_tile_w2 to u_tile_e2  -    3.952     0.428    0.203
ring        u_tile_e2 to u_tile_e3  -    3.810     0.517    0.242
ring        u_tile_e3 to u_tile_w3  -    3.957     0.423    0.201
ring        u_tile_w3 to master     -    4.152     0.495    0.240
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.066     0.054    0.020
codebook    9.143     0.075    0.032
pull        9.245     0.091    0.036
result      9.435     0.061    0.024
res_push    9.431     0.097    0.042
drain_done  9.482     0.062    0.026
core_reset  9.215     0.114    0.049
ring_reset  8.622     0.135    0.061
ring        8.786     0.307    0.143
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the spare engine's DEF

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      745   2998.8   345.7   980.1    279.2   946.5    59.6    387.8   0.0         68.6     2930.3
operand     E1 head to E2 trunk     690   15090.7  312.1   4401.6   328.3   6297.0   139.9   3611.8  0.0         174.7    14853.6
operand     E2 trunk to E3 row      1495  34742.4  567.7   13289.0  645.1   13301.4  218.0   6721.1  0.0         156.3    34396.4
operand     E3 row to E4 tile       1264  31496.2  1529.6  10243.1  3788.8  9029.1   1694.2  5211.4  8.4         82.4     31184.1
codebook    port to head            414   3121.6   259.7   965.0    200.3   1026.7   48.2    621.7   0.0         152.1    3047.5
codebook    head to trunk           569   15402.7  275.1   4284.9   393.2   5467.0   244.3   4738.1  0.0         164.5    14987.4
codebook    trunk to row            1252  25035.6  462.1   9325.0   549.0   8856.0   225.0   5618.4  0.0         168.7    24685.8
codebook    row to tile             852   16440.1  1331.4  2790.8   5040.7  2470.9   4186.2  620.2   11.2        63.9     16281.8
pull        collector to trunk      29    504.1    29.7    167.8    18.7    156.9    3.1     127.9   0.0         116.5    495.4
pull        trunk to row            38    919.8    13.3    289.3    29.3    342.7    6.7     238.5   0.0         130.5    912.6
pull        row to tile             42    863.6    18.0    352.8    61.3    339.5    1.7     90.4    0.2         36.5     862.7
result      tile to row             1404  15162.2  706.3   2213.4   7224.1  2399.9   1575.2  1043.3  10.1        71.6     15105.7
result      row to trunk            1071  20892.0  549.0   8262.0   455.2   8763.7   105.6   2756.5  0.0         174.6    20701.5
result      trunk to capture        827   14768.5  507.3   4212.3   477.3   5831.3   180.4   3560.0  0.0         128.5    14476.1
res_push    tile to row             39    554.7    31.6    262.4    44.8    164.2    9.0     42.8    0.2         59.1     544.2
res_push    row to trunk            46    1024.8   19.0    330.7    31.3    458.9    10.2    174.7   0.0         122.8    1018.0
res_push    trunk to collector      29    431.2    15.7    78.1     10.7    197.0    5.8     124.0   0.0         117.1    429.8
drain_done  tile to row             38    541.9    20.2    120.0    60.3    230.1    10.2    101.2   0.2         67.5     533.7
drain_done  row to trunk            39    787.5    16.4    222.1    32.0    389.9    10.1    117.0   0.0         123.9    772.4
drain_done  trunk to issue          27    341.4    16.9    80.1     20.6    136.0    13.0    74.9    0.0         80.8     334.2
core_reset  synchronizer to trunk   14    285.6    22.1    69.0     26.6    91.5     12.8    63.6    0.0         206.9    255.2
core_reset  trunk to row            18    327.3    15.4    198.5    4.6     108.9    0.0     0.0     0.0         150.5    323.6
core_reset  row to tile             11    220.9    27.8    17.8     50.8    37.6     86.2    0.6     0.2         36.7     219.0
ring_reset  synchronizer to trunk   7     215.7    2.1     31.5     8.7     87.2     2.3     84.0    0.0         189.5    213.0
ring_reset  trunk to row            17    323.6    5.6     95.9     6.7     120.1    1.0     94.2    0.0         134.2    318.6
ring_reset  row to tile             14    270.8    9.5     73.9     95.9    22.1     43.5    25.9    0.2         39.5     267.0
ring        master to u_tile_w0     18    113.7    14.8    24.4     50.3    2.9      21.3    0.0     0.2         12.4     114.0
ring        u_tile_w0 to u_tile_e0  10    349.5    8.1     7.0      148.1   23.2     155.0   8.1     0.4         38.8     348.9
ring        u_tile_e0 to u_tile_e1  30    1031.4   10.8    270.4    30.5    394.5    23.2    302.1   0.2         107.7    1016.8
ring        u_tile_e1 to u_tile_w1  10    348.2    6.4     8.2      158.5   26.2     146.6   2.2     0.4         38.8     349.2
ring        u_tile_w1 to u_tile_w2  34    1035.3   25.1    433.5    37.1    386.8    6.5     146.3   0.5         107.7    1016.6
ring        u_tile_w2 to u_tile_e2  10    348.6    11.5    5.5      151.3   32.0     148.4   0.0     0.4         38.8     348.9
ring        u_tile_e2 to u_tile_e3  33    1022.5   6.5     341.6    31.4    368.0    18.2    257.0   0.2         107.7    1016.9
ring        u_tile_e3 to u_tile_w3  10    347.9    0.6     5.2      186.8   27.6     124.2   3.5     0.4         38.8     349.4
ring        u_tile_w3 to master     87    2983.9   22.4    1044.9   57.6    1147.1   14.8    697.1   0.2         327.4    2935.1
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

Stations
--------

Station registers (um), from the same DEF

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        159.1     32.6    42.4      52.5
u_station_r0  row    216        159.7     57.2    67.5      77.5
u_station_r1  trunk  216        158.9     117.2   131.4     145.3
u_station_r1  row    216        159.2     152.6   166.1     180.4
u_station_r2  trunk  216        158.5     151.4   164.0     176.4
u_station_r2  row    216        159.3     223.0   249.5     275.8
u_station_r3  trunk  216        158.7     205.1   215.5     225.4
u_station_r3  row    216        159.0     327.1   353.3     379.4
============  =====  =========  ========  ======  ========  ======
