Bus plan of the spare base
==========================

The spare base lays out ``mve_engine_l4_spare`` and ``mve_tile_l4_spare`` anew at 0.9 GHz on the derivative's floorplans and with the derivative's engine pins, with spare clusters in both levels. Its spine carries the same eight buses and the same ring through the same two station stages per row, with the same station bands and layer rules, so the buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* hold for the spare base. The spare clusters of the spine sit beside the units and in the middle of each station band, and none of them drives a bus. This note gives the spare base's own tables, which ``make LANES=4 SPARE=1 bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The spare engine is timed flat with its own netlist and SPEF and with the spare tile's, in both modes at SS and FF, against the 1.111 ns clock, and the run stops or fails on the conditions of *Bus plan*, which include an endpoint that misses in any path group (setup at SS, hold at SS and FF, in both modes). With every wire resistance of the tile's SPEF made 40 times larger (``make LANES=4 SPARE=1 flat-timing-fault``), the ``func`` session at SS failed with 51607 endpoints missing, the worst at -2.239 ns of setup.

The tables of this note come from the run of 2026-12-24 at 05:56 UTC, which has the input digest ``5ed4a7acea48``. It used the scripts of commit ``14b8239`` on the hold-repaired (ECO) databases of both routed levels. The engine's database was built with the flow of the same commit, and the tile's with that of commit ``8261979``, which differs from it only in the engine's ECO. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against ECO 1's run, the segments in ``func`` mode kept their setup at the median (9 ps more), and none fails. The least setup is on row 3's row-to-tile operand hop, 0.175 ns (0.214 ns in ECO 1), and the next on row 2's, 0.240 ns (0.314 ns in ECO 1). Hold at FF moved by 61 ps at most, and no segment has less than 0.020 ns.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.044 (0)  0.042 (0)  0.013 (0)
func   ring_clk    2.215 (0)  0.055 (0)  0.019 (0)
func   path delay  0.734 (0)
shift  scan_clk    4.307 (0)  0.042 (0)  0.013 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.594     0.104    0.039
operand     E1 head to E2 trunk     0    0.782     0.059    0.020
operand     E1 head to E2 trunk     1    0.601     0.054    0.023
operand     E1 head to E2 trunk     2    0.431     0.089    0.040
operand     E1 head to E2 trunk     3    0.473     0.156    0.069
operand     E2 trunk to E3 row      0    0.760     0.061    0.028
operand     E2 trunk to E3 row      1    0.587     0.100    0.040
operand     E2 trunk to E3 row      2    0.474     0.168    0.072
operand     E2 trunk to E3 row      3    0.357     0.138    0.065
operand     E3 row to E4 tile       0    0.555     0.233    0.085
operand     E3 row to E4 tile       1    0.403     0.229    0.092
operand     E3 row to E4 tile       2    0.240     0.232    0.092
operand     E3 row to E4 tile       3    0.175     0.213    0.076
codebook    port to head            -    0.370     0.098    0.042
codebook    head to trunk           0    0.450     0.075    0.032
codebook    head to trunk           1    0.581     0.104    0.045
codebook    head to trunk           2    0.531     0.082    0.032
codebook    head to trunk           3    0.317     0.137    0.062
codebook    trunk to row            0    0.519     0.087    0.033
codebook    trunk to row            1    0.745     0.099    0.038
codebook    trunk to row            2    0.667     0.150    0.067
codebook    trunk to row            3    0.609     0.157    0.073
codebook    row to tile             0    0.319     0.230    0.084
codebook    row to tile             1    0.542     0.233    0.095
codebook    row to tile             2    0.507     0.232    0.095
codebook    row to tile             3    0.254     0.214    0.076
pull        collector to trunk      0    0.681     0.160    0.074
pull        collector to trunk      1    0.810     0.090    0.036
pull        collector to trunk      2    0.852     0.115    0.051
pull        collector to trunk      3    0.792     0.101    0.043
pull        trunk to row            0    0.546     0.270    0.131
pull        trunk to row            1    0.809     0.102    0.039
pull        trunk to row            2    0.770     0.122    0.047
pull        trunk to row            3    0.728     0.189    0.088
pull        row to tile             0    0.426     0.418    0.179
pull        row to tile             1    0.654     0.243    0.099
pull        row to tile             2    0.627     0.246    0.103
pull        row to tile             3    0.356     0.363    0.152
result      tile to row             0    0.693     0.106    0.056
result      tile to row             1    0.654     0.125    0.058
result      tile to row             2    0.655     0.183    0.084
result      tile to row             3    0.698     0.108    0.056
result      row to trunk            0    0.546     0.072    0.031
result      row to trunk            1    0.768     0.060    0.027
result      row to trunk            2    0.718     0.091    0.041
result      row to trunk            3    0.588     0.157    0.073
result      trunk to capture        0    0.608     0.192    0.088
result      trunk to capture        1    0.761     0.113    0.041
result      trunk to capture        2    0.785     0.069    0.024
result      trunk to capture        3    0.727     0.118    0.051
res_push    tile to row             0    0.738     0.148    0.075
res_push    tile to row             1    0.704     0.191    0.084
res_push    tile to row             2    0.698     0.192    0.086
res_push    tile to row             3    0.660     0.206    0.108
res_push    row to trunk            0    0.544     0.331    0.160
res_push    row to trunk            1    0.797     0.098    0.044
res_push    row to trunk            2    0.791     0.122    0.052
res_push    row to trunk            3    0.618     0.284    0.132
res_push    trunk to collector      0    0.703     0.206    0.090
res_push    trunk to collector      1    0.803     0.110    0.042
res_push    trunk to collector      2    0.788     0.121    0.049
res_push    trunk to collector      3    0.857     0.106    0.047
drain_done  tile to row             0    0.733     0.098    0.057
drain_done  tile to row             1    0.716     0.163    0.069
drain_done  tile to row             2    0.693     0.189    0.086
drain_done  tile to row             3    0.661     0.202    0.106
drain_done  row to trunk            0    0.749     0.162    0.076
drain_done  row to trunk            1    0.818     0.062    0.027
drain_done  row to trunk            2    0.767     0.144    0.063
drain_done  row to trunk            3    0.593     0.309    0.141
drain_done  trunk to issue          0    0.734     0.131    0.064
drain_done  trunk to issue          1    0.804     0.079    0.030
drain_done  trunk to issue          2    0.790     0.123    0.050
drain_done  trunk to issue          3    0.855     0.114    0.049
core_reset  synchronizer to trunk   0    0.789     0.148    0.076
core_reset  synchronizer to trunk   1    0.562     0.302    0.162
core_reset  synchronizer to trunk   2    0.506     0.342    0.180
core_reset  synchronizer to trunk   3    0.326     0.497    0.257
core_reset  trunk to row            0    0.849     0.114    0.049
core_reset  trunk to row            1    0.773     0.139    0.057
core_reset  trunk to row            2    0.757     0.171    0.071
core_reset  trunk to row            3    0.691     0.232    0.106
core_reset  row to tile             0    0.640     0.259    0.099
core_reset  row to tile             1    0.628     0.274    0.115
core_reset  row to tile             2    0.642     0.253    0.104
core_reset  row to tile             3    0.634     0.257    0.097
ring_reset  synchronizer to trunk   0    4.666     0.182    0.086
ring_reset  synchronizer to trunk   1    4.554     0.283    0.133
ring_reset  synchronizer to trunk   2    4.542     0.291    0.139
ring_reset  synchronizer to trunk   3    4.423     0.328    0.156
ring_reset  trunk to row            0    4.729     0.163    0.071
ring_reset  trunk to row            1    4.724     0.135    0.061
ring_reset  trunk to row            2    4.607     0.176    0.082
ring_reset  trunk to row            3    4.671     0.194    0.096
ring_reset  row to tile             0    3.623     0.363    0.166
ring_reset  row to tile             1    3.668     0.368    0.168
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
operand     9.064     0.054    0.020
codebook    9.143     0.075    0.032
pull        9.245     0.090    0.036
result      9.435     0.060    0.024
res_push    9.433     0.098    0.042
drain_done  9.482     0.062    0.027
core_reset  9.215     0.114    0.049
ring_reset  8.623     0.135    0.061
ring        8.786     0.307    0.143
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the spare engine's DEF

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      745   2998.6   344.3   980.0    279.9   947.0    59.6    387.8   0.0         68.6     2930.3
operand     E1 head to E2 trunk     690   15090.8  311.0   4403.5   329.2   6293.3   140.7   3613.1  0.0         174.7    14853.6
operand     E2 trunk to E3 row      1495  34743.3  569.1   13281.2  647.7   13305.9  217.2   6722.2  0.0         156.3    34396.4
operand     E3 row to E4 tile       1264  31503.4  1531.1  10246.9  3788.0  9026.0   1700.7  5210.7  8.4         82.4     31184.1
codebook    port to head            414   3121.8   258.7   962.6    201.0   1025.1   49.1    625.4   0.0         152.1    3047.5
codebook    head to trunk           569   15403.2  276.4   4284.7   393.4   5468.4   243.0   4737.3  0.0         164.5    14987.4
codebook    trunk to row            1252  25031.3  462.1   9317.5   548.9   8862.2   221.1   5619.4  0.0         168.7    24685.8
codebook    row to tile             852   16440.0  1334.4  2793.2   5039.4  2469.0   4184.4  619.7   11.2        63.9     16281.8
pull        collector to trunk      29    504.0    29.4    168.1    18.8    156.6    3.1     127.9   0.0         116.5    495.4
pull        trunk to row            38    919.8    13.3    289.3    29.3    342.7    6.7     238.5   0.0         130.5    912.6
pull        row to tile             42    863.6    18.0    352.8    61.3    339.5    1.7     90.4    0.2         36.5     862.7
result      tile to row             1404  15163.5  707.5   2215.8   7226.8  2399.8   1572.4  1041.3  10.1        71.6     15105.7
result      row to trunk            1071  20891.8  547.6   8267.1   449.5   8765.6   112.4   2749.6  0.0         174.6    20701.5
result      trunk to capture        827   14765.8  506.1   4211.0   475.0   5827.1   181.0   3565.5  0.0         128.5    14476.1
res_push    tile to row             39    554.6    31.6    262.4    44.8    164.2    9.0     42.8    0.2         59.1     544.2
res_push    row to trunk            46    1023.4   19.1    330.7    31.4    460.5    8.6     173.1   0.0         122.8    1018.0
res_push    trunk to collector      29    431.2    15.7    78.1     10.7    197.0    5.8     124.0   0.0         117.1    429.8
drain_done  tile to row             38    541.8    20.2    119.5    60.2    230.5    10.2    101.2   0.2         67.5     533.7
drain_done  row to trunk            39    787.5    16.4    222.4    32.0    389.6    10.1    117.0   0.0         123.9    772.4
drain_done  trunk to issue          27    341.4    16.9    80.1     20.6    136.0    13.0    74.9    0.0         80.8     334.2
core_reset  synchronizer to trunk   14    285.6    22.1    69.0     26.6    91.5     12.8    63.6    0.0         206.9    255.2
core_reset  trunk to row            18    327.3    15.3    198.5    4.6     108.9    0.0     0.0     0.0         150.5    323.6
core_reset  row to tile             11    220.9    27.8    17.8     50.8    37.6     86.2    0.6     0.2         36.7     219.0
ring_reset  synchronizer to trunk   7     215.7    2.1     31.5     8.7     86.8     2.3     84.3    0.0         189.5    213.0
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
