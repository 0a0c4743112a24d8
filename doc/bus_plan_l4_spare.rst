Bus plan of the spare base
==========================

The spare base lays out ``mve_engine_l4_spare`` and ``mve_tile_l4_spare`` anew at 0.9 GHz on the derivative's floorplans and with the derivative's engine pins, with spare clusters in both levels. Its spine carries the same eight buses and the same ring through the same two station stages per row, with the same station bands and layer rules, so the buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* hold for the spare base. The spare clusters of the spine sit beside the units and in the middle of each station band, and none of them drives a bus. This note gives the spare base's own tables, which ``make LANES=4 SPARE=1 bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The spare engine is timed flat with its own netlist and SPEF and with the spare tile's, in both modes at SS and FF, against the 1.111 ns clock, and the run stops or fails on the conditions of *Bus plan*, which include an endpoint that misses in any path group (setup at SS, hold at SS and FF, in both modes). With every wire resistance of the tile's SPEF made 40 times larger (``make LANES=4 SPARE=1 flat-timing-fault``), the ``func`` session at SS failed with 45172 endpoints missing, the worst at -2.284 ns of setup.

The tables of this note come from the run of 2026-12-24 at 16:07 UTC, which has the input digest ``b3fb3103fa57``. It used the scripts of commit ``566c084`` on the hold-repaired (ECO) databases of both routed levels, which were built with the flow of the same commit. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against ECO 1's run, the segments in ``func`` mode kept their setup at the median (9 ps more), and none fails. The least setup is on row 3's row-to-tile operand hop, 0.178 ns (0.210 ns in ECO 1), and the next on row 3's row-to-tile codebook hop, 0.213 ns (0.217 ns in ECO 1). Hold at FF moved by 65 ps at most, and no segment has less than 0.021 ns.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.048 (0)  0.041 (0)  0.012 (0)
func   ring_clk    2.153 (0)  0.057 (0)  0.019 (0)
func   path delay  0.738 (0)
shift  scan_clk    3.172 (0)  0.041 (0)  0.012 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.723     0.083    0.034
operand     E1 head to E2 trunk     0    0.747     0.058    0.021
operand     E1 head to E2 trunk     1    0.487     0.084    0.032
operand     E1 head to E2 trunk     2    0.383     0.091    0.034
operand     E1 head to E2 trunk     3    0.368     0.135    0.058
operand     E2 trunk to E3 row      0    0.770     0.078    0.035
operand     E2 trunk to E3 row      1    0.660     0.092    0.038
operand     E2 trunk to E3 row      2    0.578     0.132    0.060
operand     E2 trunk to E3 row      3    0.323     0.159    0.072
operand     E3 row to E4 tile       0    0.597     0.208    0.079
operand     E3 row to E4 tile       1    0.446     0.222    0.094
operand     E3 row to E4 tile       2    0.295     0.198    0.086
operand     E3 row to E4 tile       3    0.178     0.197    0.075
codebook    port to head            -    0.365     0.135    0.057
codebook    head to trunk           0    0.360     0.055    0.024
codebook    head to trunk           1    0.453     0.083    0.032
codebook    head to trunk           2    0.451     0.091    0.037
codebook    head to trunk           3    0.292     0.147    0.069
codebook    trunk to row            0    0.702     0.097    0.036
codebook    trunk to row            1    0.813     0.092    0.037
codebook    trunk to row            2    0.629     0.145    0.067
codebook    trunk to row            3    0.539     0.134    0.059
codebook    row to tile             0    0.605     0.199    0.077
codebook    row to tile             1    0.607     0.212    0.092
codebook    row to tile             2    0.545     0.194    0.083
codebook    row to tile             3    0.213     0.197    0.075
pull        collector to trunk      0    0.786     0.111    0.050
pull        collector to trunk      1    0.847     0.072    0.031
pull        collector to trunk      2    0.806     0.089    0.039
pull        collector to trunk      3    0.877     0.076    0.031
pull        trunk to row            0    0.773     0.122    0.056
pull        trunk to row            1    0.836     0.102    0.043
pull        trunk to row            2    0.741     0.113    0.041
pull        trunk to row            3    0.666     0.194    0.083
pull        row to tile             0    0.615     0.266    0.111
pull        row to tile             1    0.647     0.240    0.105
pull        row to tile             2    0.654     0.211    0.094
pull        row to tile             3    0.390     0.460    0.209
result      tile to row             0    0.714     0.106    0.052
result      tile to row             1    0.664     0.190    0.079
result      tile to row             2    0.679     0.184    0.073
result      tile to row             3    0.725     0.116    0.053
result      row to trunk            0    0.648     0.056    0.022
result      row to trunk            1    0.794     0.105    0.044
result      row to trunk            2    0.722     0.089    0.044
result      row to trunk            3    0.608     0.122    0.058
result      trunk to capture        0    0.619     0.171    0.071
result      trunk to capture        1    0.797     0.121    0.048
result      trunk to capture        2    0.785     0.111    0.046
result      trunk to capture        3    0.661     0.158    0.071
res_push    tile to row             0    0.711     0.166    0.075
res_push    tile to row             1    0.683     0.188    0.076
res_push    tile to row             2    0.697     0.190    0.078
res_push    tile to row             3    0.657     0.209    0.100
res_push    row to trunk            0    0.747     0.126    0.058
res_push    row to trunk            1    0.831     0.111    0.046
res_push    row to trunk            2    0.801     0.144    0.068
res_push    row to trunk            3    0.572     0.287    0.135
res_push    trunk to collector      0    0.707     0.113    0.047
res_push    trunk to collector      1    0.838     0.094    0.036
res_push    trunk to collector      2    0.889     0.079    0.030
res_push    trunk to collector      3    0.813     0.114    0.049
drain_done  tile to row             0    0.721     0.172    0.079
drain_done  tile to row             1    0.684     0.197    0.079
drain_done  tile to row             2    0.696     0.188    0.077
drain_done  tile to row             3    0.648     0.211    0.100
drain_done  row to trunk            0    0.765     0.134    0.063
drain_done  row to trunk            1    0.822     0.112    0.047
drain_done  row to trunk            2    0.796     0.156    0.073
drain_done  row to trunk            3    0.546     0.257    0.124
drain_done  trunk to issue          0    0.712     0.139    0.059
drain_done  trunk to issue          1    0.870     0.089    0.035
drain_done  trunk to issue          2    0.855     0.090    0.036
drain_done  trunk to issue          3    0.749     0.141    0.063
core_reset  synchronizer to trunk   0    0.820     0.119    0.056
core_reset  synchronizer to trunk   1    0.484     0.348    0.170
core_reset  synchronizer to trunk   2    0.304     0.504    0.251
core_reset  synchronizer to trunk   3    0.253     0.551    0.274
core_reset  trunk to row            0    0.849     0.116    0.051
core_reset  trunk to row            1    0.806     0.134    0.057
core_reset  trunk to row            2    0.704     0.173    0.067
core_reset  trunk to row            3    0.716     0.163    0.074
core_reset  row to tile             0    0.620     0.274    0.112
core_reset  row to tile             1    0.606     0.289    0.129
core_reset  row to tile             2    0.678     0.226    0.099
core_reset  row to tile             3    0.626     0.268    0.109
ring_reset  synchronizer to trunk   0    4.656     0.186    0.089
ring_reset  synchronizer to trunk   1    4.539     0.284    0.137
ring_reset  synchronizer to trunk   2    4.534     0.288    0.140
ring_reset  synchronizer to trunk   3    4.468     0.349    0.170
ring_reset  trunk to row            0    4.734     0.158    0.069
ring_reset  trunk to row            1    4.727     0.161    0.073
ring_reset  trunk to row            2    4.618     0.213    0.103
ring_reset  trunk to row            3    4.485     0.324    0.156
ring_reset  row to tile             0    4.028     0.339    0.153
ring_reset  row to tile             1    4.008     0.361    0.170
ring_reset  row to tile             2    4.052     0.311    0.140
ring_reset  row to tile             3    3.990     0.360    0.159
ring        master to u_tile_w0     -    4.098     0.274    0.124
ring        u_tile_w0 to u_tile_e0  -    3.928     0.433    0.205
ring        u_tile_e0 to u_tile_e1  -    3.777     0.528    0.262
ring        u_tile_e1 to u_tile_w1  -    3.922     0.441    0.208
ring        u_tile_w1 to u_tile_w2  -    3.775     0.545    0.254
ring        u_tile_w2 to u_tile_e2  -    3.928     0.432    0.205
ring        u_tile_e2 to u_tile_e3  -    3.791     0.531    0.251
ring        u_tile_e3 to u_tile_w3  -    3.933     0.429    0.204
ring        u_tile_w3 to master     -    4.052     0.534    0.259
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.067     0.058    0.021
codebook    9.102     0.055    0.024
pull        9.279     0.072    0.031
result      9.497     0.056    0.022
res_push    9.461     0.079    0.030
drain_done  9.435     0.089    0.035
core_reset  9.142     0.116    0.051
ring_reset  8.990     0.158    0.069
ring        8.775     0.274    0.124
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the spare engine's DEF

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      734   3006.8   343.7   963.3    197.4   1028.6   42.9    430.8   0.0         60.6     2992.3
operand     E1 head to E2 trunk     728   15546.2  332.5   4576.7   374.9   6412.3   96.4    3753.5  0.0         188.6    15369.8
operand     E2 trunk to E3 row      1432  34414.5  498.4   12376.8  479.5   13469.9  191.8   7398.1  0.0         156.1    34195.5
operand     E3 row to E4 tile       1245  31431.3  1652.6  10454.0  3644.4  9083.8   1718.0  4878.6  8.4         84.3     31134.1
codebook    port to head            481   3371.6   282.5   925.8    198.0   1293.7   34.6    636.9   0.0         119.8    3366.3
codebook    head to trunk           694   18770.5  265.8   5671.4   308.0   7000.0   156.6   5368.6  0.0         165.2    18502.9
codebook    trunk to row            1241  23395.3  412.3   8535.8   385.2   8786.0   142.7   5133.2  0.0         166.6    23219.6
codebook    row to tile             797   14804.7  1578.4  2483.3   5283.0  1467.3   3536.1  456.4   11.2        65.4     14717.9
pull        collector to trunk      22    354.8    17.1    90.1     19.1    189.3    3.9     35.2    0.0         63.2     350.8
pull        trunk to row            33    667.7    20.3    315.5    17.1    286.5    1.6     26.7    0.0         130.3    666.4
pull        row to tile             37    760.2    40.2    367.2    87.8    227.9    0.5     36.5    0.2         38.6     758.7
result      tile to row             1362  14647.7  663.2   2187.8   7784.7  2115.6   958.6   937.7   10.1        67.0     14669.7
result      row to trunk            1028  20056.0  436.5   7036.3   332.2   8362.6   65.0    3823.2  0.0         162.2    19961.6
result      trunk to capture        832   14299.0  397.1   3846.5   388.3   5684.9   142.7   3839.5  0.0         111.0    14092.1
res_push    tile to row             41    529.1    22.4    156.1    56.1    220.8    8.6     65.2    0.2         61.4     526.6
res_push    row to trunk            39    852.3    21.5    375.2    22.0    248.2    1.8     183.7   0.0         124.2    848.6
res_push    trunk to collector      26    354.7    12.0    105.3    12.8    127.4    3.0     94.2    0.0         98.0     352.5
drain_done  tile to row             41    575.4    18.1    194.9    54.3    224.9    15.4    67.8    0.2         60.6     572.2
drain_done  row to trunk            38    874.2    23.5    325.6    31.7    281.6    16.7    194.9   0.0         126.4    867.4
drain_done  trunk to issue          28    326.0    14.1    115.6    16.4    136.4    1.9     41.5    0.0         82.4     317.1
core_reset  synchronizer to trunk   12    303.7    22.9    101.8    49.0    101.6    13.4    15.0    0.0         202.9    264.5
core_reset  trunk to row            17    316.7    8.0     116.7    13.9    144.5    0.2     33.4    0.0         139.2    312.5
core_reset  row to tile             15    210.1    54.8    47.5     32.3    9.6      65.7    0.3     0.2         36.4     208.4
ring_reset  synchronizer to trunk   7     221.9    3.8     49.9     7.0     93.1     1.2     66.9    0.0         203.6    220.2
ring_reset  trunk to row            21    341.8    5.6     111.3    8.2     177.3    1.4     37.9    0.0         150.2    335.5
ring_reset  row to tile             12    243.9    31.4    20.0     30.9    31.5     82.0    48.1    0.2         37.4     240.9
ring        master to u_tile_w0     18    58.2     15.1    12.7     30.0    0.5      0.0     0.0     0.2         7.4      59.5
ring        u_tile_w0 to u_tile_e0  12    347.8    12.0    12.1     116.5   24.3     182.2   0.6     0.4         38.8     349.0
ring        u_tile_e0 to u_tile_e1  35    1028.0   13.3    345.9    38.8    414.4    9.6     206.0   0.2         107.7    1017.7
ring        u_tile_e1 to u_tile_w1  12    351.9    5.8     13.5     85.0    24.0     221.3   2.3     0.4         38.8     351.6
ring        u_tile_w1 to u_tile_w2  36    1034.5   18.8    400.4    41.8    408.6    7.6     157.2   0.5         107.7    1017.0
ring        u_tile_w2 to u_tile_e2  9     348.2    0.3     5.0      133.5   31.8     177.6   0.0     0.4         38.8     349.1
ring        u_tile_e2 to u_tile_e3  36    1029.2   13.5    500.6    40.2    422.0    9.4     43.5    0.2         107.7    1018.1
ring        u_tile_e3 to u_tile_w3  11    348.0    0.7     5.8      200.6   30.4     110.5   0.0     0.4         38.8     349.7
ring        u_tile_w3 to master     91    2976.5   23.3    1032.1   47.9    1144.3   19.9    709.1   0.2         326.8    2933.2
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

Stations
--------

Station registers (um), from the same DEF

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        161.3     32.2    42.4      53.0
u_station_r0  row    216        161.9     57.4    67.5      77.5
u_station_r1  trunk  216        159.7     117.5   131.1     145.5
u_station_r1  row    216        160.0     152.5   166.2     180.4
u_station_r2  trunk  216        160.2     152.2   164.0     176.1
u_station_r2  row    216        160.7     222.9   249.6     275.8
u_station_r3  trunk  216        160.7     205.2   215.5     225.4
u_station_r3  row    216        160.8     327.1   353.3     379.4
============  =====  =========  ========  ======  ========  ======
