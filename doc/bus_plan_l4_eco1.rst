Bus plan of ECO 1
=================

ECO 1 changes the derivative's tiles and leaves the engine's own layout as it is. The netlist, placement and every wire of ``mve_engine_l4_eco1`` are those of ``mve_engine_l4`` after its hold ECO, and its DEF has the same checksum (``408fe6f4cdec``). The buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* therefore hold unchanged, and this note gives only the tables of the ECO engine's own flat run, which ``make LANES=4 ECO=1 bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The ECO engine is timed flat with its own netlist and SPEF and with the ECO tile's, in both modes at SS and FF. The tables come from the run of 2026-12-22 at 16:54 UTC, which has the input digest ``1ef8f3fabdea``, on the layouts of commit ``1ec8b93``. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against the derivative's run, only paths that touch the ECO's logic moved by more than a few picoseconds:

- The worst ``clk`` setup fell from 0.043 to 0.012 ns. It now lies inside ``u_tile_w1``, from a saturation register to SAT_COUNT, where the counter's clear is added after the saturating sum. The tile alone keeps 0.019 ns on that path.
- The segments of the ring and of the ring reset lost up to 48 ps of setup and gained up to 15 ps of hold. The ECO's hold repair put a buffer in front of one ring node register and one on the ring reset, and the write decode loads the node's registers. Every such segment keeps more than 3.6 ns of setup against its 5 ns clock.
- Every other segment moved by 5 ps or less.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.012 (0)  0.036 (0)  0.013 (0)
func   ring_clk    2.201 (0)  0.049 (0)  0.015 (0)
func   path delay  0.686 (0)
shift  scan_clk    3.664 (0)  0.036 (0)  0.013 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.704     0.101    0.042
operand     E1 head to E2 trunk     0    0.779     0.056    0.021
operand     E1 head to E2 trunk     1    0.555     0.068    0.026
operand     E1 head to E2 trunk     2    0.484     0.087    0.038
operand     E1 head to E2 trunk     3    0.345     0.145    0.064
operand     E2 trunk to E3 row      0    0.743     0.077    0.028
operand     E2 trunk to E3 row      1    0.618     0.077    0.028
operand     E2 trunk to E3 row      2    0.494     0.175    0.078
operand     E2 trunk to E3 row      3    0.367     0.197    0.091
operand     E3 row to E4 tile       0    0.526     0.258    0.106
operand     E3 row to E4 tile       1    0.370     0.261    0.109
operand     E3 row to E4 tile       2    0.230     0.263    0.112
operand     E3 row to E4 tile       3    0.186     0.241    0.092
codebook    port to head            -    0.430     0.112    0.051
codebook    head to trunk           0    0.545     0.077    0.029
codebook    head to trunk           1    0.631     0.075    0.032
codebook    head to trunk           2    0.509     0.063    0.029
codebook    head to trunk           3    0.331     0.119    0.056
codebook    trunk to row            0    0.659     0.093    0.038
codebook    trunk to row            1    0.784     0.077    0.030
codebook    trunk to row            2    0.658     0.137    0.060
codebook    trunk to row            3    0.614     0.172    0.082
codebook    row to tile             0    0.517     0.259    0.105
codebook    row to tile             1    0.560     0.258    0.109
codebook    row to tile             2    0.476     0.256    0.107
codebook    row to tile             3    0.228     0.241    0.092
pull        collector to trunk      0    0.694     0.199    0.091
pull        collector to trunk      1    0.804     0.110    0.042
pull        collector to trunk      2    0.801     0.106    0.043
pull        collector to trunk      3    0.807     0.108    0.046
pull        trunk to row            0    0.660     0.240    0.112
pull        trunk to row            1    0.805     0.099    0.043
pull        trunk to row            2    0.739     0.146    0.065
pull        trunk to row            3    0.679     0.237    0.111
pull        row to tile             0    0.437     0.352    0.151
pull        row to tile             1    0.600     0.286    0.122
pull        row to tile             2    0.585     0.272    0.115
pull        row to tile             3    0.400     0.403    0.174
result      tile to row             0    0.650     0.132    0.059
result      tile to row             1    0.646     0.143    0.061
result      tile to row             2    0.641     0.190    0.083
result      tile to row             3    0.684     0.098    0.044
result      row to trunk            0    0.608     0.069    0.028
result      row to trunk            1    0.779     0.090    0.036
result      row to trunk            2    0.738     0.101    0.045
result      row to trunk            3    0.586     0.162    0.077
result      trunk to capture        0    0.639     0.167    0.079
result      trunk to capture        1    0.777     0.103    0.041
result      trunk to capture        2    0.759     0.099    0.041
result      trunk to capture        3    0.694     0.123    0.055
res_push    tile to row             0    0.673     0.203    0.091
res_push    tile to row             1    0.674     0.206    0.088
res_push    tile to row             2    0.647     0.203    0.087
res_push    tile to row             3    0.678     0.125    0.062
res_push    row to trunk            0    0.667     0.225    0.108
res_push    row to trunk            1    0.815     0.092    0.040
res_push    row to trunk            2    0.783     0.106    0.048
res_push    row to trunk            3    0.661     0.259    0.121
res_push    trunk to collector      0    0.720     0.179    0.081
res_push    trunk to collector      1    0.821     0.092    0.038
res_push    trunk to collector      2    0.874     0.093    0.036
res_push    trunk to collector      3    0.799     0.102    0.042
drain_done  tile to row             0    0.668     0.202    0.089
drain_done  tile to row             1    0.679     0.204    0.088
drain_done  tile to row             2    0.651     0.205    0.088
drain_done  tile to row             3    0.615     0.157    0.081
drain_done  row to trunk            0    0.786     0.103    0.042
drain_done  row to trunk            1    0.808     0.103    0.043
drain_done  row to trunk            2    0.785     0.115    0.052
drain_done  row to trunk            3    0.562     0.290    0.137
drain_done  trunk to issue          0    0.798     0.134    0.057
drain_done  trunk to issue          1    0.841     0.064    0.023
drain_done  trunk to issue          2    0.809     0.083    0.033
drain_done  trunk to issue          3    0.732     0.098    0.042
core_reset  synchronizer to trunk   0    0.836     0.109    0.050
core_reset  synchronizer to trunk   1    0.590     0.287    0.145
core_reset  synchronizer to trunk   2    0.449     0.402    0.211
core_reset  synchronizer to trunk   3    0.364     0.467    0.244
core_reset  trunk to row            0    0.837     0.093    0.041
core_reset  trunk to row            1    0.790     0.122    0.051
core_reset  trunk to row            2    0.707     0.193    0.080
core_reset  trunk to row            3    0.695     0.227    0.107
core_reset  row to tile             0    0.585     0.305    0.129
core_reset  row to tile             1    0.588     0.302    0.129
core_reset  row to tile             2    0.610     0.275    0.119
core_reset  row to tile             3    0.606     0.276    0.108
ring_reset  synchronizer to trunk   0    4.776     0.087    0.037
ring_reset  synchronizer to trunk   1    4.588     0.250    0.117
ring_reset  synchronizer to trunk   2    4.529     0.301    0.142
ring_reset  synchronizer to trunk   3    4.390     0.397    0.189
ring_reset  trunk to row            0    4.746     0.143    0.063
ring_reset  trunk to row            1    4.716     0.173    0.076
ring_reset  trunk to row            2    4.631     0.192    0.095
ring_reset  trunk to row            3    4.566     0.250    0.123
ring_reset  row to tile             0    3.903     0.366    0.172
ring_reset  row to tile             1    3.887     0.385    0.188
ring_reset  row to tile             2    3.936     0.355    0.167
ring_reset  row to tile             3    3.863     0.422    0.196
ring        master to u_tile_w0     -    3.988     0.299    0.139
ring        u_tile_w0 to u_tile_e0  -    3.824     0.446    0.213
ring        u_tile_e0 to u_tile_e1  -    3.658     0.557    0.274
ring        u_tile_e1 to u_tile_w1  -    3.815     0.448    0.214
ring        u_tile_w1 to u_tile_w2  -    3.681     0.529    0.251
ring        u_tile_w2 to u_tile_e2  -    3.823     0.447    0.213
ring        u_tile_e2 to u_tile_e3  -    3.702     0.519    0.244
ring        u_tile_e3 to u_tile_w3  -    3.825     0.443    0.211
ring        u_tile_w3 to master     -    4.132     0.494    0.237
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.075     0.056    0.021
codebook    9.117     0.063    0.029
pull        9.289     0.099    0.042
result      9.475     0.069    0.028
res_push    9.536     0.092    0.036
drain_done  9.451     0.064    0.023
core_reset  9.253     0.093    0.041
ring_reset  8.863     0.087    0.037
ring        8.658     0.299    0.139
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the ECO engine's DEF, equal to the derivative's note

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      738   2902.4   400.4   963.5    233.1   948.5    43.6    313.3   0.0         50.7     2900.2
operand     E1 head to E2 trunk     676   15052.5  318.3   4365.2   307.3   6051.3   97.4    3913.0  0.0         181.2    14896.3
operand     E2 trunk to E3 row      1467  34908.2  485.4   12524.6  481.4   13667.1  148.4   7601.3  0.0         159.1    34714.1
operand     E3 row to E4 tile       1244  30847.1  1663.2  9868.3   3467.4  8871.3   1779.0  5198.0  8.4         84.2     30604.1
codebook    port to head            391   3069.2   197.2   862.3    184.1   1090.8   43.6    691.1   0.0         119.9    3051.3
codebook    head to trunk           628   16907.5  240.3   5156.9   290.5   6232.2   125.8   4861.8  0.0         162.6    16686.2
codebook    trunk to row            1237  23358.2  418.4   8789.1   330.0   8983.5   113.0   4724.2  0.0         163.7    23233.4
codebook    row to tile             797   14755.2  1602.4  2396.8   4995.5  1574.0   3789.3  397.2   11.2        67.0     14694.6
pull        collector to trunk      32    460.3    24.4    125.8    23.4    223.9    1.9     60.9    0.0         104.9    455.1
pull        trunk to row            40    852.4    14.1    183.8    23.5    402.0    2.3     226.7   0.0         168.0    852.4
pull        row to tile             34    691.2    50.5    267.7    46.2    293.2    7.3     26.3    0.2         42.2     691.5
result      tile to row             1945  15041.1  1030.7  2337.1   7704.6  1998.1   1077.0  893.7   10.1        68.0     15131.5
result      row to trunk            1058  19588.5  362.0   7390.8   366.3   7849.7   87.2    3532.4  0.0         159.8    19536.6
result      trunk to capture        836   14339.4  403.3   3936.7   403.7   5729.6   159.7   3706.4  0.0         113.2    14136.3
res_push    tile to row             60    577.5    30.0    207.9    69.0    139.1    19.1    112.5   0.2         65.7     573.9
res_push    row to trunk            41    923.2    9.5     174.4    20.9    516.6    1.7     200.1   0.0         124.0    918.8
res_push    trunk to collector      29    388.5    14.4    111.4    14.3    189.1    0.4     58.9    0.0         105.4    387.6
drain_done  tile to row             60    664.2    39.3    179.1    52.8    387.9    5.1     0.0     0.2         66.4     667.3
drain_done  row to trunk            36    813.5    9.9     180.4    42.6    451.8    9.8     119.0   0.0         124.5    807.1
drain_done  trunk to issue          28    328.8    16.2    108.6    23.7    113.4    4.6     62.3    0.0         77.5     322.0
core_reset  synchronizer to trunk   14    286.8    35.0    88.7     37.5    96.9     3.0     25.7    0.0         196.0    251.9
core_reset  trunk to row            18    319.9    6.0     91.1     16.9    153.6    0.6     51.6    0.0         142.7    319.4
core_reset  row to tile             11    191.1    32.9    34.5     37.5    10.4     75.8    0.0     0.2         36.5     191.5
ring_reset  synchronizer to trunk   8     211.0    3.1     11.3     3.3     72.0     3.8     117.6   0.0         203.1    207.1
ring_reset  trunk to row            17    332.4    3.7     132.6    2.4     132.4    0.9     60.5    0.0         147.8    331.8
ring_reset  row to tile             12    255.8    50.6    38.3     34.7    41.8     57.2    33.3    0.2         35.4     254.4
ring        master to u_tile_w0     18    95.7     15.5    28.4     45.2    4.4      2.2     0.0     0.2         9.6      95.7
ring        u_tile_w0 to u_tile_e0  11    347.7    1.6     17.2     220.5   15.9     88.8    3.5     0.4         38.8     349.0
ring        u_tile_e0 to u_tile_e1  34    1022.3   9.0     296.0    38.7    440.4    8.2     230.0   0.2         107.7    1017.8
ring        u_tile_e1 to u_tile_w1  10    350.8    2.9     2.3      57.7    34.8     251.0   2.1     0.4         38.8     349.2
ring        u_tile_w1 to u_tile_w2  35    1029.3   21.2    329.8    33.5    323.6    8.1     313.0   0.5         107.7    1017.0
ring        u_tile_w2 to u_tile_e2  11    347.8    5.3     10.3     175.1   26.5     130.6   0.0     0.4         38.8     349.0
ring        u_tile_e2 to u_tile_e3  33    1019.8   14.8    455.7    32.4    342.4    6.2     168.4   0.2         107.7    1016.4
ring        u_tile_e3 to u_tile_w3  12    348.4    26.1    9.6      256.1   26.7     29.9    0.0     0.4         38.8     349.9
ring        u_tile_w3 to master     80    2926.3   16.2    1017.5   45.9    1132.8   18.7    695.2   0.2         324.1    2891.1
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

Stations
--------

Station registers (um), from the same DEF

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        161.8     32.4    42.4      52.5
u_station_r0  row    216        161.6     57.4    67.1      77.3
u_station_r1  trunk  216        160.9     116.8   131.6     145.3
u_station_r1  row    216        160.8     152.6   166.3     180.4
u_station_r2  trunk  216        161.4     151.9   163.8     176.1
u_station_r2  row    216        161.4     222.9   249.5     275.8
u_station_r3  trunk  216        161.2     205.2   215.5     225.5
u_station_r3  row    216        161.6     327.2   353.3     379.6
============  =====  =========  ========  ======  ========  ======
