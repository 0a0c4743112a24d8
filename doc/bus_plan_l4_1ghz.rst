Bus plan of the speed grade of 1.0 GHz
======================================

The grade lays out ``mve_engine_l4_1ghz`` and ``mve_tile_l4_1ghz`` anew, at a ``clk`` period of 1.000 ns, on the derivative's floorplans and with the derivative's engine pins. Its spine carries the same eight buses and the same ring through the same two station stages per row, with the same station bands and layer rules, so the buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* hold for the grade. What differs inside the engine does not touch a bus: the collector's port stage takes ``res_ready`` as a select (a register-for-register equal rewrite), and the repairs may use LVT flops and SLVT cells. This note gives the grade's own tables, which ``make LANES=4 GRADE=1ghz bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The grade engine is timed flat with its own netlist and SPEF and with the grade tile's, in both modes at SS and FF, against the 1.000 ns clock, and the run stops or fails on the conditions of *Bus plan*, which include an endpoint that misses in any path group (setup at SS, hold at SS and FF, in both modes). With every wire resistance of the tile's SPEF made 40 times larger (``make LANES=4 GRADE=1ghz flat-timing-fault``), the ``func`` session at SS failed with 48495 endpoints missing, the worst at -3.326 ns of setup.

The tables of this note come from the run of 2026-12-24 at 05:51 UTC, which has the input digest ``85c8283ab58a``. It used the scripts of commit ``14b8239`` on the hold-repaired (ECO) databases of both routed levels. The engine's database was built with the flow of the same commit, and the tile's with that of commit ``8261979``, which differs from it only in the engine's ECO. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against ECO 1's run at 1.111 ns, the segments in ``func`` mode lost 99 ps of setup at the median, against the 111 ps taken off the period, and none fails. The least setup is again on the row-to-tile hops of row 3, 0.168 ns for the operand bus and 0.232 ns for the codebook bus (0.214 and 0.258 ns in ECO 1). Between them lie the core reset's hop from its synchronizer to the trunk stage of row 3 (0.203 ns), the codebook's head-to-trunk hop of row 3 (0.216 ns) and the row-to-tile operand hop of row 2 (0.231 ns). Hold at FF moved by 45 ps at most, and no segment has less than 0.020 ns.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.028 (0)  0.036 (0)  0.012 (0)
func   ring_clk    2.171 (0)  0.054 (0)  0.017 (0)
func   path delay  0.609 (0)
shift  scan_clk    4.555 (0)  0.036 (0)  0.012 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.533     0.098    0.041
operand     E1 head to E2 trunk     0    0.645     0.066    0.021
operand     E1 head to E2 trunk     1    0.466     0.065    0.022
operand     E1 head to E2 trunk     2    0.254     0.106    0.042
operand     E1 head to E2 trunk     3    0.335     0.161    0.076
operand     E2 trunk to E3 row      0    0.660     0.072    0.034
operand     E2 trunk to E3 row      1    0.505     0.086    0.039
operand     E2 trunk to E3 row      2    0.505     0.140    0.066
operand     E2 trunk to E3 row      3    0.280     0.184    0.087
operand     E3 row to E4 tile       0    0.462     0.209    0.084
operand     E3 row to E4 tile       1    0.336     0.217    0.097
operand     E3 row to E4 tile       2    0.231     0.227    0.097
operand     E3 row to E4 tile       3    0.168     0.205    0.083
codebook    port to head            -    0.291     0.122    0.056
codebook    head to trunk           0    0.402     0.063    0.026
codebook    head to trunk           1    0.494     0.087    0.039
codebook    head to trunk           2    0.370     0.084    0.039
codebook    head to trunk           3    0.216     0.130    0.062
codebook    trunk to row            0    0.455     0.099    0.042
codebook    trunk to row            1    0.667     0.093    0.040
codebook    trunk to row            2    0.576     0.162    0.075
codebook    trunk to row            3    0.505     0.150    0.070
codebook    row to tile             0    0.240     0.221    0.091
codebook    row to tile             1    0.453     0.233    0.102
codebook    row to tile             2    0.360     0.231    0.099
codebook    row to tile             3    0.232     0.211    0.086
pull        collector to trunk      0    0.624     0.167    0.081
pull        collector to trunk      1    0.696     0.092    0.036
pull        collector to trunk      2    0.750     0.078    0.032
pull        collector to trunk      3    0.744     0.078    0.029
pull        trunk to row            0    0.517     0.228    0.109
pull        trunk to row            1    0.699     0.108    0.048
pull        trunk to row            2    0.661     0.160    0.074
pull        trunk to row            3    0.557     0.208    0.098
pull        row to tile             0    0.341     0.368    0.164
pull        row to tile             1    0.520     0.258    0.116
pull        row to tile             2    0.499     0.229    0.100
pull        row to tile             3    0.274     0.435    0.202
result      tile to row             0    0.522     0.121    0.051
result      tile to row             1    0.453     0.241    0.098
result      tile to row             2    0.475     0.233    0.097
result      tile to row             3    0.502     0.217    0.095
result      row to trunk            0    0.538     0.062    0.021
result      row to trunk            1    0.664     0.083    0.031
result      row to trunk            2    0.600     0.115    0.051
result      row to trunk            3    0.507     0.166    0.075
result      trunk to capture        0    0.498     0.174    0.077
result      trunk to capture        1    0.661     0.121    0.052
result      trunk to capture        2    0.665     0.097    0.033
result      trunk to capture        3    0.605     0.125    0.046
res_push    tile to row             0    0.556     0.198    0.086
res_push    tile to row             1    0.531     0.246    0.098
res_push    tile to row             2    0.508     0.247    0.100
res_push    tile to row             3    0.527     0.231    0.099
res_push    row to trunk            0    0.490     0.226    0.109
res_push    row to trunk            1    0.707     0.101    0.039
res_push    row to trunk            2    0.655     0.155    0.070
res_push    row to trunk            3    0.469     0.258    0.120
res_push    trunk to collector      0    0.545     0.232    0.103
res_push    trunk to collector      1    0.680     0.108    0.046
res_push    trunk to collector      2    0.732     0.111    0.046
res_push    trunk to collector      3    0.726     0.117    0.046
drain_done  tile to row             0    0.560     0.132    0.060
drain_done  tile to row             1    0.528     0.245    0.098
drain_done  tile to row             2    0.500     0.240    0.098
drain_done  tile to row             3    0.517     0.233    0.100
drain_done  row to trunk            0    0.696     0.087    0.032
drain_done  row to trunk            1    0.717     0.091    0.030
drain_done  row to trunk            2    0.686     0.119    0.054
drain_done  row to trunk            3    0.507     0.267    0.125
drain_done  trunk to issue          0    0.621     0.148    0.068
drain_done  trunk to issue          1    0.708     0.098    0.040
drain_done  trunk to issue          2    0.729     0.086    0.033
drain_done  trunk to issue          3    0.700     0.132    0.054
core_reset  synchronizer to trunk   0    0.766     0.080    0.045
core_reset  synchronizer to trunk   1    0.494     0.281    0.146
core_reset  synchronizer to trunk   2    0.295     0.444    0.232
core_reset  synchronizer to trunk   3    0.203     0.525    0.274
core_reset  trunk to row            0    0.724     0.101    0.045
core_reset  trunk to row            1    0.696     0.114    0.052
core_reset  trunk to row            2    0.654     0.193    0.087
core_reset  trunk to row            3    0.545     0.260    0.125
core_reset  row to tile             0    0.526     0.254    0.107
core_reset  row to tile             1    0.500     0.280    0.126
core_reset  row to tile             2    0.526     0.246    0.107
core_reset  row to tile             3    0.495     0.274    0.113
ring_reset  synchronizer to trunk   0    4.688     0.142    0.065
ring_reset  synchronizer to trunk   1    4.559     0.242    0.119
ring_reset  synchronizer to trunk   2    4.452     0.333    0.164
ring_reset  synchronizer to trunk   3    4.390     0.380    0.182
ring_reset  trunk to row            0    4.781     0.114    0.049
ring_reset  trunk to row            1    4.746     0.118    0.055
ring_reset  trunk to row            2    4.635     0.183    0.081
ring_reset  trunk to row            3    4.596     0.216    0.105
ring_reset  row to tile             0    3.844     0.359    0.171
ring_reset  row to tile             1    3.796     0.350    0.163
ring_reset  row to tile             2    3.835     0.312    0.149
ring_reset  row to tile             3    3.767     0.411    0.194
ring        master to u_tile_w0     -    3.983     0.287    0.139
ring        u_tile_w0 to u_tile_e0  -    3.777     0.431    0.205
ring        u_tile_e0 to u_tile_e1  -    3.673     0.531    0.249
ring        u_tile_e1 to u_tile_w1  -    3.780     0.447    0.205
ring        u_tile_w1 to u_tile_w2  -    3.658     0.546    0.264
ring        u_tile_w2 to u_tile_e2  -    3.809     0.431    0.204
ring        u_tile_e2 to u_tile_e3  -    3.674     0.501    0.234
ring        u_tile_e3 to u_tile_w3  -    3.813     0.427    0.203
ring        u_tile_w3 to master     -    4.124     0.502    0.241
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.168     0.065    0.021
codebook    9.216     0.063    0.026
pull        9.274     0.078    0.029
result      9.453     0.062    0.021
res_push    9.469     0.101    0.039
drain_done  9.500     0.086    0.030
core_reset  9.203     0.080    0.045
ring_reset  8.767     0.114    0.049
ring        8.658     0.287    0.139
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the grade engine's DEF

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      752   3037.5   364.8   961.8    256.5   1060.1   61.2    333.1   0.0         63.2     3014.5
operand     E1 head to E2 trunk     772   17593.4  337.6   5507.8   312.9   7219.6   90.3    4125.1  0.0         187.2    17434.3
operand     E2 trunk to E3 row      1338  31841.5  497.6   12301.6  540.7   13020.4  162.0   5319.3  0.0         162.6    31598.6
operand     E3 row to E4 tile       1179  28777.0  1360.5  8737.3   3754.8  7655.6   1835.0  5433.7  8.4         81.7     28506.0
codebook    port to head            380   3450.4   219.0   1043.1   195.3   1237.6   59.6    695.9   0.0         154.7    3367.8
codebook    head to trunk           599   15978.1  278.9   4570.8   375.0   6109.8   229.1   4414.4  0.0         175.3    15578.8
codebook    trunk to row            1195  24367.3  446.6   7996.6   536.6   9322.6   241.1   5823.7  0.0         167.7    24054.7
codebook    row to tile             898   15799.1  1261.1  2644.7   5009.1  1995.4   4138.8  749.8   11.2        64.5     15703.5
pull        collector to trunk      26    459.5    13.2    103.1    23.5    168.3    13.3    138.1   0.0         117.8    451.8
pull        trunk to row            40    892.0    16.7    422.1    27.5    259.3    1.3     165.0   0.0         125.9    884.3
pull        row to tile             38    871.3    27.0    440.2    20.7    298.9    4.3     80.1    0.2         38.2     869.4
result      tile to row             2147  15619.0  1157.0  2766.2   7190.5  2081.6   1579.4  844.3   10.1        70.0     15659.8
result      row to trunk            1064  20576.6  489.6   7279.1   569.9   9073.8   106.6   3057.6  0.0         172.7    20389.2
result      trunk to capture        799   14625.0  451.5   4261.6   508.1   5366.2   171.6   3866.1  0.0         128.1    14383.4
res_push    tile to row             54    285.9    17.4    67.7     58.2    103.5    0.6     38.5    0.2         60.9     289.6
res_push    row to trunk            44    966.5    18.0    387.8    30.4    296.1    7.4     226.6   0.0         124.7    949.5
res_push    trunk to collector      30    447.3    22.1    135.9    12.4    169.6    9.4     97.9    0.0         119.7    446.6
drain_done  tile to row             47    423.4    22.0    158.7    42.8    122.5    7.7     69.7    0.2         59.1     425.0
drain_done  row to trunk            35    720.1    20.4    323.1    5.6     234.1    4.6     132.2   0.0         124.0    718.2
drain_done  trunk to issue          25    325.7    9.6     91.9     49.4    124.0    4.1     46.7    0.0         63.9     319.8
core_reset  synchronizer to trunk   13    352.5    30.6    117.9    58.7    114.4    8.5     22.4    0.0         225.8    294.4
core_reset  trunk to row            17    320.0    5.5     172.0    10.8    114.4    0.1     17.2    0.0         152.4    320.3
core_reset  row to tile             11    213.1    27.6    33.5     75.9    25.9     49.6    0.6     0.2         40.6     208.2
ring_reset  synchronizer to trunk   9     225.4    3.6     25.7     9.4     117.0    3.9     65.9    0.0         209.5    220.4
ring_reset  trunk to row            16    329.3    3.8     92.2     2.5     175.2    0.4     55.2    0.0         156.8    329.1
ring_reset  row to tile             16    291.3    20.3    110.3    60.3    30.4     65.7    4.3     0.2         52.9     289.1
ring        master to u_tile_w0     18    71.7     11.9    19.4     38.5    1.9      0.0     0.0     0.2         6.0      71.2
ring        u_tile_w0 to u_tile_e0  14    348.5    7.5     9.5      138.1   27.8     164.7   0.8     0.4         38.8     348.7
ring        u_tile_e0 to u_tile_e1  34    1030.6   14.8    408.6    44.1    436.6    5.5     121.0   0.2         107.7    1016.4
ring        u_tile_e1 to u_tile_w1  12    348.6    17.8    20.4     207.8   9.6      86.6    6.5     0.4         38.8     349.7
ring        u_tile_w1 to u_tile_w2  37    1028.7   15.2    385.8    35.8    464.4    11.5    116.0   0.5         107.7    1017.7
ring        u_tile_w2 to u_tile_e2  11    347.7    4.2     5.3      145.8   30.9     160.9   0.6     0.4         38.8     349.0
ring        u_tile_e2 to u_tile_e3  33    1020.0   14.1    474.0    35.2    405.3    4.4     87.0    0.2         107.7    1016.3
ring        u_tile_e3 to u_tile_w3  11    348.3    17.5    13.5     198.7   15.4     95.7    7.5     0.4         38.8     349.3
ring        u_tile_w3 to master     85    3000.0   26.0    1064.1   50.6    1209.3   15.2    634.8   0.2         330.9    2953.5
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

Stations
--------

Station registers (um), from the same DEF

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        158.8     32.4    42.3      52.7
u_station_r0  row    216        159.5     57.0    67.8      77.6
u_station_r1  trunk  216        158.7     117.2   131.9     145.3
u_station_r1  row    216        158.5     152.5   166.5     180.4
u_station_r2  trunk  216        157.9     151.8   163.9     176.1
u_station_r2  row    216        158.8     222.9   249.5     275.8
u_station_r3  trunk  216        158.3     205.1   215.5     225.4
u_station_r3  row    216        158.8     327.2   353.2     379.4
============  =====  =========  ========  ======  ========  ======
