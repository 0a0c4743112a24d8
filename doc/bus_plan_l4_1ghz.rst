Bus plan of the speed grade of 1.0 GHz
======================================

The grade lays out ``mve_engine_l4_1ghz`` and ``mve_tile_l4_1ghz`` anew, at a ``clk`` period of 1.000 ns, on the derivative's floorplans and with the derivative's engine pins. Its spine carries the same eight buses and the same ring through the same two station stages per row, with the same station bands and layer rules, so the buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* hold for the grade. What differs inside the engine does not touch a bus: the collector's port stage takes ``res_ready`` as a select (a register-for-register equal rewrite), and the repairs may use LVT flops and SLVT cells. This note gives the grade's own tables, which ``make LANES=4 GRADE=1ghz bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The grade engine is timed flat with its own netlist and SPEF and with the grade tile's, in both modes at SS and FF, against the 1.000 ns clock, and the run stops or fails on the conditions of *Bus plan*, which include an endpoint that misses in any path group (setup at SS, hold at SS and FF, in both modes). With every wire resistance of the tile's SPEF made 40 times larger (``make LANES=4 GRADE=1ghz flat-timing-fault``), the ``func`` session at SS failed with 59262 endpoints missing, the worst at -3.422 ns of setup.

The tables of this note come from the run of 2026-12-24 at 15:59 UTC, which has the input digest ``d55a711ea43e``. It used the scripts of commit ``566c084`` on the hold-repaired (ECO) databases of both routed levels, which were built with the flow of the same commit. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against ECO 1's run at 1.111 ns, the segments in ``func`` mode lost 98 ps of setup at the median, against the 111 ps taken off the period, and none fails. The least setup is again on the row-to-tile operand hop of row 3, 0.142 ns against 0.210 ns in ECO 1. The next are the row-to-tile operand hop of row 2 (0.175 ns), the operand bus's head-to-trunk hop of row 2 (0.216 ns), the codebook's head-to-trunk hop of row 3 (0.246 ns) and the row-to-tile codebook hop of row 3 (0.261 ns, against 0.217 ns in ECO 1). Hold at FF moved by 136 ps at most, and no segment has less than 0.023 ns.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.026 (0)  0.014 (0)  0.003 (0)
func   ring_clk    2.165 (0)  0.056 (0)  0.019 (0)
func   path delay  0.652 (0)
shift  scan_clk    4.340 (0)  0.015 (0)  0.004 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.564     0.096    0.038
operand     E1 head to E2 trunk     0    0.649     0.054    0.023
operand     E1 head to E2 trunk     1    0.444     0.073    0.029
operand     E1 head to E2 trunk     2    0.216     0.072    0.030
operand     E1 head to E2 trunk     3    0.269     0.132    0.060
operand     E2 trunk to E3 row      0    0.658     0.084    0.034
operand     E2 trunk to E3 row      1    0.510     0.091    0.036
operand     E2 trunk to E3 row      2    0.475     0.185    0.081
operand     E2 trunk to E3 row      3    0.282     0.202    0.094
operand     E3 row to E4 tile       0    0.398     0.265    0.105
operand     E3 row to E4 tile       1    0.291     0.263    0.105
operand     E3 row to E4 tile       2    0.175     0.274    0.114
operand     E3 row to E4 tile       3    0.142     0.282    0.112
codebook    port to head            -    0.363     0.123    0.049
codebook    head to trunk           0    0.452     0.068    0.033
codebook    head to trunk           1    0.483     0.074    0.029
codebook    head to trunk           2    0.448     0.080    0.037
codebook    head to trunk           3    0.246     0.111    0.048
codebook    trunk to row            0    0.619     0.106    0.042
codebook    trunk to row            1    0.682     0.082    0.032
codebook    trunk to row            2    0.570     0.142    0.065
codebook    trunk to row            3    0.451     0.174    0.081
codebook    row to tile             0    0.343     0.267    0.104
codebook    row to tile             1    0.381     0.274    0.110
codebook    row to tile             2    0.344     0.277    0.113
codebook    row to tile             3    0.261     0.270    0.108
pull        collector to trunk      0    0.598     0.188    0.090
pull        collector to trunk      1    0.716     0.103    0.043
pull        collector to trunk      2    0.675     0.150    0.064
pull        collector to trunk      3    0.775     0.087    0.040
pull        trunk to row            0    0.523     0.274    0.125
pull        trunk to row            1    0.713     0.098    0.041
pull        trunk to row            2    0.634     0.159    0.072
pull        trunk to row            3    0.588     0.212    0.097
pull        row to tile             0    0.303     0.415    0.177
pull        row to tile             1    0.443     0.308    0.124
pull        row to tile             2    0.458     0.279    0.110
pull        row to tile             3    0.289     0.428    0.182
result      tile to row             0    0.538     0.141    0.068
result      tile to row             1    0.513     0.132    0.059
result      tile to row             2    0.500     0.205    0.091
result      tile to row             3    0.526     0.188    0.087
result      row to trunk            0    0.518     0.075    0.036
result      row to trunk            1    0.660     0.097    0.039
result      row to trunk            2    0.599     0.107    0.045
result      row to trunk            3    0.482     0.155    0.073
result      trunk to capture        0    0.527     0.164    0.073
result      trunk to capture        1    0.656     0.114    0.047
result      trunk to capture        2    0.640     0.102    0.041
result      trunk to capture        3    0.560     0.139    0.061
res_push    tile to row             0    0.548     0.207    0.090
res_push    tile to row             1    0.541     0.221    0.088
res_push    tile to row             2    0.520     0.230    0.093
res_push    tile to row             3    0.538     0.219    0.089
res_push    row to trunk            0    0.528     0.203    0.103
res_push    row to trunk            1    0.710     0.106    0.046
res_push    row to trunk            2    0.608     0.144    0.062
res_push    row to trunk            3    0.594     0.225    0.104
res_push    trunk to collector      0    0.527     0.214    0.097
res_push    trunk to collector      1    0.721     0.103    0.040
res_push    trunk to collector      2    0.731     0.091    0.035
res_push    trunk to collector      3    0.718     0.128    0.055
drain_done  tile to row             0    0.552     0.199    0.088
drain_done  tile to row             1    0.538     0.216    0.086
drain_done  tile to row             2    0.517     0.225    0.094
drain_done  tile to row             3    0.582     0.170    0.077
drain_done  row to trunk            0    0.669     0.151    0.073
drain_done  row to trunk            1    0.670     0.113    0.045
drain_done  row to trunk            2    0.708     0.101    0.045
drain_done  row to trunk            3    0.520     0.296    0.138
drain_done  trunk to issue          0    0.632     0.157    0.068
drain_done  trunk to issue          1    0.725     0.081    0.032
drain_done  trunk to issue          2    0.740     0.112    0.048
drain_done  trunk to issue          3    0.675     0.127    0.058
core_reset  synchronizer to trunk   0    0.715     0.126    0.062
core_reset  synchronizer to trunk   1    0.554     0.222    0.112
core_reset  synchronizer to trunk   2    0.509     0.262    0.131
core_reset  synchronizer to trunk   3    0.498     0.278    0.139
core_reset  trunk to row            0    0.714     0.121    0.055
core_reset  trunk to row            1    0.714     0.101    0.040
core_reset  trunk to row            2    0.627     0.206    0.095
core_reset  trunk to row            3    0.596     0.216    0.101
core_reset  row to tile             0    0.450     0.316    0.124
core_reset  row to tile             1    0.406     0.341    0.142
core_reset  row to tile             2    0.459     0.298    0.120
core_reset  row to tile             3    0.425     0.333    0.137
ring_reset  synchronizer to trunk   0    4.685     0.180    0.086
ring_reset  synchronizer to trunk   1    4.557     0.281    0.136
ring_reset  synchronizer to trunk   2    4.412     0.410    0.201
ring_reset  synchronizer to trunk   3    4.458     0.367    0.179
ring_reset  trunk to row            0    4.717     0.169    0.073
ring_reset  trunk to row            1    4.753     0.137    0.060
ring_reset  trunk to row            2    4.643     0.194    0.095
ring_reset  trunk to row            3    4.602     0.220    0.111
ring_reset  row to tile             0    3.943     0.391    0.181
ring_reset  row to tile             1    3.950     0.389    0.188
ring_reset  row to tile             2    3.955     0.372    0.171
ring_reset  row to tile             3    3.919     0.365    0.166
ring        master to u_tile_w0     -    4.044     0.298    0.139
ring        u_tile_w0 to u_tile_e0  -    3.893     0.422    0.202
ring        u_tile_e0 to u_tile_e1  -    3.793     0.517    0.256
ring        u_tile_e1 to u_tile_w1  -    3.892     0.426    0.204
ring        u_tile_w1 to u_tile_w2  -    3.731     0.509    0.245
ring        u_tile_w2 to u_tile_e2  -    3.895     0.422    0.202
ring        u_tile_e2 to u_tile_e3  -    3.760     0.485    0.228
ring        u_tile_e3 to u_tile_w3  -    3.898     0.419    0.200
ring        u_tile_w3 to master     -    4.168     0.486    0.236
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.142     0.054    0.023
codebook    9.246     0.068    0.029
pull        9.289     0.087    0.040
result      9.482     0.075    0.036
res_push    9.520     0.091    0.035
drain_done  9.517     0.081    0.032
core_reset  9.406     0.101    0.040
ring_reset  8.919     0.137    0.060
ring        8.731     0.298    0.139
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the grade engine's DEF

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      738   2730.8   378.4   970.6    212.8   893.5    25.2    250.2   0.0         56.6     2723.8
operand     E1 head to E2 trunk     737   16651.8  331.9   5040.4   346.6   6818.8   129.4   3984.7  0.0         182.6    16418.0
operand     E2 trunk to E3 row      1380  34485.8  482.7   12400.3  573.6   14002.3  252.6   6774.2  0.0         164.6    34230.1
operand     E3 row to E4 tile       1201  30729.6  1373.1  9805.0   3700.3  8781.7   1812.0  5257.5  8.4         80.0     30439.2
codebook    port to head            370   2841.7   216.9   850.7    155.0   1035.6   32.7    550.7   0.0         135.7    2819.3
codebook    head to trunk           607   16463.5  243.0   5101.8   316.6   6300.8   147.9   4353.5  0.0         171.2    16194.7
codebook    trunk to row            1202  23353.6  394.3   8806.2   372.1   9054.1   126.1   4600.8  0.0         160.0    23150.0
codebook    row to tile             874   14552.0  1212.8  2569.7   5193.2  1428.7   3951.4  196.1   11.2        66.3     14511.4
pull        collector to trunk      28    491.8    18.1    219.9    26.1    152.5    2.9     72.3    0.0         110.3    488.7
pull        trunk to row            39    839.0    12.4    417.1    25.9    197.5    6.9     179.1   0.0         124.0    827.2
pull        row to tile             35    784.2    34.7    285.5    49.8    347.1    7.0     60.1    0.2         43.4     786.7
result      tile to row             1652  14978.0  918.4   2442.7   7655.2  2039.4   1028.6  893.6   10.1        64.9     15036.4
result      row to trunk            1037  20147.0  377.5   7390.1   317.2   8375.3   69.6    3617.4  0.0         163.2    20013.6
result      trunk to capture        818   14187.8  387.0   3958.7   370.9   5646.7   147.9   3676.5  0.0         116.2    13987.8
res_push    tile to row             54    310.2    24.5    126.9    71.7    53.6     7.3     26.2    0.2         65.1     311.8
res_push    row to trunk            37    915.7    28.1    346.7    10.9    385.5    1.9     142.6   0.0         125.0    912.6
res_push    trunk to collector      29    404.1    11.7    180.3    14.1    166.4    1.1     30.5    0.0         109.4    398.4
drain_done  tile to row             52    592.5    31.1    179.2    77.7    221.8    3.1     79.6    0.2         70.5     581.1
drain_done  row to trunk            36    850.8    15.5    239.0    27.0    372.7    4.9     191.7   0.0         125.0    845.7
drain_done  trunk to issue          26    334.5    16.6    96.5     14.4    156.9    6.1     44.1    0.0         68.7     327.8
core_reset  synchronizer to trunk   10    323.7    21.8    75.5     29.9    68.9     24.4    103.2   0.0         202.8    286.9
core_reset  trunk to row            16    299.0    9.2     77.2     6.0     133.0    4.8     68.9    0.0         126.8    292.2
core_reset  row to tile             11    202.3    46.6    34.2     43.9    12.7     60.2    4.7     0.2         38.8     195.8
ring_reset  synchronizer to trunk   9     241.7    2.6     65.5     6.1     92.4     4.4     70.7    0.0         204.0    238.4
ring_reset  trunk to row            17    315.9    4.2     92.4     2.7     125.9    1.1     89.5    0.0         126.8    313.2
ring_reset  row to tile             13    199.8    9.2     27.0     60.6    15.6     72.7    14.6    0.2         36.3     199.2
ring        master to u_tile_w0     18    72.0     14.3    15.1     36.1    4.3      2.2     0.0     0.2         8.0      72.3
ring        u_tile_w0 to u_tile_e0  12    347.8    21.7    19.3     178.8   10.3     110.3   7.4     0.4         38.8     348.6
ring        u_tile_e0 to u_tile_e1  32    1024.9   9.6     351.1    33.9    303.8    14.8    311.6   0.2         107.7    1017.0
ring        u_tile_e1 to u_tile_w1  12    352.8    4.4     15.7     111.1   24.3     196.7   0.7     0.4         38.8     350.0
ring        u_tile_w1 to u_tile_w2  32    1030.2   18.5    391.4    30.1    390.3    15.1    184.8   0.5         107.7    1016.6
ring        u_tile_w2 to u_tile_e2  11    348.3    17.1    15.3     220.9   22.0     73.1    0.0     0.4         38.8     348.8
ring        u_tile_e2 to u_tile_e3  32    1022.3   8.0     350.6    40.0    432.3    7.9     183.4   0.2         107.7    1016.1
ring        u_tile_e3 to u_tile_w3  11    348.4    21.0    4.9      148.2   31.6     142.7   0.0     0.4         38.8     349.4
ring        u_tile_w3 to master     86    2995.4   20.6    1115.7   53.8    1081.0   16.7    707.6   0.2         331.7    2951.8
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

Stations
--------

Station registers (um), from the same DEF

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        161.6     32.4    42.5      52.9
u_station_r0  row    216        161.1     57.4    67.5      77.6
u_station_r1  trunk  216        160.6     117.0   131.4     145.5
u_station_r1  row    216        160.7     152.3   166.3     180.4
u_station_r2  trunk  216        161.1     152.0   163.9     176.0
u_station_r2  row    216        161.4     222.9   249.5     275.8
u_station_r3  trunk  216        161.2     205.2   215.3     225.4
u_station_r3  row    216        161.2     327.3   353.3     379.2
============  =====  =========  ========  ======  ========  ======
