Bus plan of ECO 2
=================

ECO 2 changes the spare tile in its metal and via layers only, and its engine ``mve_engine_l4_eco2`` is the spare engine byte for byte with ECO 2's tile views. The buses, stations, layers and feedthroughs of the note *Bus plan of the spare base* therefore hold. This note gives ECO 2's own tables from its flat run, which ``make LANES=4 ECO=2 bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The ECO 2 engine is timed flat with its own netlist and SPEF and with the ECO 2 tile's, in both modes at SS and FF, against the 1.111 ns clock. The tables come from the run of 2026-12-23 at 15:18 UTC, which has the input digest ``f7aba41f5ad7``, on the layouts of runs 041 and 042. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Every segment reads as in the spare base's run, to the printed precision: the changes lie inside the lane adders, away from every port register of the tile.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.059 (0)  0.042 (0)  0.012 (0)
func   ring_clk    2.147 (0)  0.055 (0)  0.018 (0)
func   path delay  0.696 (0)
shift  scan_clk    4.808 (0)  0.042 (0)  0.012 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.705     0.088    0.040
operand     E1 head to E2 trunk     0    0.788     0.072    0.025
operand     E1 head to E2 trunk     1    0.583     0.080    0.029
operand     E1 head to E2 trunk     2    0.530     0.076    0.032
operand     E1 head to E2 trunk     3    0.387     0.124    0.047
operand     E2 trunk to E3 row      0    0.764     0.079    0.034
operand     E2 trunk to E3 row      1    0.624     0.109    0.036
operand     E2 trunk to E3 row      2    0.526     0.106    0.032
operand     E2 trunk to E3 row      3    0.346     0.180    0.089
operand     E3 row to E4 tile       0    0.586     0.228    0.083
operand     E3 row to E4 tile       1    0.426     0.231    0.101
operand     E3 row to E4 tile       2    0.257     0.246    0.104
operand     E3 row to E4 tile       3    0.214     0.217    0.085
codebook    port to head            -    0.392     0.138    0.060
codebook    head to trunk           0    0.589     0.060    0.024
codebook    head to trunk           1    0.652     0.081    0.032
codebook    head to trunk           2    0.489     0.106    0.046
codebook    head to trunk           3    0.312     0.138    0.056
codebook    trunk to row            0    0.732     0.104    0.044
codebook    trunk to row            1    0.802     0.105    0.043
codebook    trunk to row            2    0.626     0.135    0.050
codebook    trunk to row            3    0.600     0.175    0.083
codebook    row to tile             0    0.549     0.234    0.082
codebook    row to tile             1    0.543     0.255    0.100
codebook    row to tile             2    0.444     0.249    0.106
codebook    row to tile             3    0.280     0.231    0.091
pull        collector to trunk      0    0.689     0.177    0.078
pull        collector to trunk      1    0.831     0.095    0.039
pull        collector to trunk      2    0.718     0.110    0.052
pull        collector to trunk      3    0.834     0.077    0.033
pull        trunk to row            0    0.593     0.261    0.126
pull        trunk to row            1    0.819     0.107    0.045
pull        trunk to row            2    0.710     0.116    0.042
pull        trunk to row            3    0.667     0.189    0.092
pull        row to tile             0    0.466     0.357    0.140
pull        row to tile             1    0.608     0.273    0.111
pull        row to tile             2    0.625     0.252    0.108
pull        row to tile             3    0.365     0.351    0.154
result      tile to row             0    0.686     0.094    0.053
result      tile to row             1    0.633     0.200    0.088
result      tile to row             2    0.615     0.221    0.092
result      tile to row             3    0.634     0.209    0.091
result      row to trunk            0    0.674     0.084    0.031
result      row to trunk            1    0.787     0.088    0.037
result      row to trunk            2    0.730     0.073    0.044
result      row to trunk            3    0.527     0.165    0.074
result      trunk to capture        0    0.627     0.167    0.077
result      trunk to capture        1    0.787     0.119    0.050
result      trunk to capture        2    0.775     0.101    0.041
result      trunk to capture        3    0.701     0.120    0.060
res_push    tile to row             0    0.732     0.099    0.058
res_push    tile to row             1    0.676     0.208    0.094
res_push    tile to row             2    0.638     0.232    0.095
res_push    tile to row             3    0.631     0.216    0.095
res_push    row to trunk            0    0.607     0.226    0.107
res_push    row to trunk            1    0.792     0.125    0.053
res_push    row to trunk            2    0.771     0.094    0.050
res_push    row to trunk            3    0.634     0.244    0.117
res_push    trunk to collector      0    0.653     0.191    0.086
res_push    trunk to collector      1    0.816     0.097    0.040
res_push    trunk to collector      2    0.856     0.092    0.037
res_push    trunk to collector      3    0.803     0.089    0.044
drain_done  tile to row             0    0.710     0.168    0.085
drain_done  tile to row             1    0.532     0.214    0.095
drain_done  tile to row             2    0.634     0.232    0.094
drain_done  tile to row             3    0.667     0.190    0.091
drain_done  row to trunk            0    0.766     0.114    0.047
drain_done  row to trunk            1    0.828     0.083    0.032
drain_done  row to trunk            2    0.759     0.108    0.058
drain_done  row to trunk            3    0.582     0.318    0.146
drain_done  trunk to issue          0    0.741     0.131    0.059
drain_done  trunk to issue          1    0.856     0.088    0.035
drain_done  trunk to issue          2    0.824     0.084    0.031
drain_done  trunk to issue          3    0.799     0.087    0.043
core_reset  synchronizer to trunk   0    0.811     0.140    0.063
core_reset  synchronizer to trunk   1    0.539     0.307    0.150
core_reset  synchronizer to trunk   2    0.176     0.613    0.307
core_reset  synchronizer to trunk   3    0.215     0.571    0.276
core_reset  trunk to row            0    0.838     0.123    0.057
core_reset  trunk to row            1    0.818     0.105    0.045
core_reset  trunk to row            2    0.709     0.185    0.072
core_reset  trunk to row            3    0.704     0.238    0.115
core_reset  row to tile             0    0.568     0.316    0.120
core_reset  row to tile             1    0.517     0.316    0.130
core_reset  row to tile             2    0.599     0.284    0.124
core_reset  row to tile             3    0.575     0.302    0.124
ring_reset  synchronizer to trunk   0    4.761     0.094    0.040
ring_reset  synchronizer to trunk   1    4.584     0.250    0.116
ring_reset  synchronizer to trunk   2    4.531     0.299    0.142
ring_reset  synchronizer to trunk   3    4.454     0.350    0.163
ring_reset  trunk to row            0    4.751     0.138    0.061
ring_reset  trunk to row            1    4.723     0.165    0.073
ring_reset  trunk to row            2    4.630     0.207    0.090
ring_reset  trunk to row            3    4.598     0.266    0.125
ring_reset  row to tile             0    3.699     0.375    0.167
ring_reset  row to tile             1    3.698     0.378    0.178
ring_reset  row to tile             2    3.736     0.330    0.154
ring_reset  row to tile             3    3.619     0.433    0.203
ring        master to u_tile_w0     -    3.978     0.319    0.139
ring        u_tile_w0 to u_tile_e0  -    3.829     0.438    0.208
ring        u_tile_e0 to u_tile_e1  -    3.666     0.529    0.260
ring        u_tile_e1 to u_tile_w1  -    3.832     0.442    0.210
ring        u_tile_w1 to u_tile_w2  -    3.638     0.527    0.246
ring        u_tile_w2 to u_tile_e2  -    3.834     0.439    0.207
ring        u_tile_e2 to u_tile_e3  -    3.690     0.529    0.245
ring        u_tile_e3 to u_tile_w3  -    3.838     0.437    0.207
ring        u_tile_w3 to master     -    4.094     0.476    0.242
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.103     0.072    0.025
codebook    9.169     0.060    0.024
pull        9.254     0.077    0.033
result      9.416     0.073    0.031
res_push    9.496     0.089    0.037
drain_done  9.421     0.083    0.031
core_reset  9.065     0.105    0.045
ring_reset  8.619     0.094    0.040
ring        8.638     0.319    0.139
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the ECO 2 engine's DEF

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      739   2761.7   366.7   1008.0   250.3   858.1    26.6    252.0   0.0         64.3     2750.4
operand     E1 head to E2 trunk     734   15082.0  376.4   4359.4   306.8   6342.2   104.8   3592.4  0.0         183.4    14897.7
operand     E2 trunk to E3 row      1497  34671.1  502.4   13241.3  437.9   13476.7  168.6   6844.1  0.0         165.3    34499.7
operand     E3 row to E4 tile       1226  30813.7  1559.2  9604.9   3499.4  8830.2   1742.7  5577.3  8.4         82.9     30522.5
codebook    port to head            431   3695.4   229.5   928.6    214.4   1384.8   49.6    888.5   0.0         101.2    3664.8
codebook    head to trunk           663   18229.9  254.7   5605.8   317.5   6546.6   171.0   5334.3  0.0         162.9    17900.5
codebook    trunk to row            1225  23551.0  407.2   8646.5   437.3   9097.5   170.0   4792.6  0.0         167.5    23313.5
codebook    row to tile             824   15139.6  1445.6  2682.4   5510.5  1443.2   3438.8  619.1   11.2        67.4     15045.5
pull        collector to trunk      31    514.8    14.8    129.4    24.3    238.6    7.0     100.6   0.0         106.3    499.6
pull        trunk to row            38    861.6    12.3    391.7    23.6    290.7    4.8     138.4   0.0         134.5    854.8
pull        row to tile             35    702.5    52.8    337.2    52.4    153.0    1.2     105.9   0.2         43.3     699.3
result      tile to row             1941  15344.1  997.2   2412.5   7515.4  2504.6   1238.8  675.6   10.1        63.7     15379.6
result      row to trunk            1039  20023.2  335.1   7104.3   336.1   8526.1   66.4    3655.2  0.0         167.8    19913.5
result      trunk to capture        831   14203.6  400.3   4334.9   372.7   5500.8   124.4   3470.5  0.0         116.9    13985.5
res_push    tile to row             48    455.9    19.7    135.2    72.7    172.9    10.7    44.7    0.2         64.4     447.1
res_push    row to trunk            44    939.0    16.6    304.4    28.1    433.2    10.3    146.3   0.0         124.5    919.1
res_push    trunk to collector      30    406.5    15.5    82.9     18.5    193.6    3.2     92.7    0.0         107.7    404.1
drain_done  tile to row             56    596.2    28.0    206.3    57.5    212.8    3.8     87.8    0.2         63.5     598.3
drain_done  row to trunk            38    814.0    16.1    255.4    23.5    380.5    4.1     134.4   0.0         125.9    812.7
drain_done  trunk to issue          26    345.1    12.1    107.0    28.6    130.7    6.4     60.4    0.0         76.0     339.5
core_reset  synchronizer to trunk   14    358.6    19.7    97.5     25.0    136.6    3.9     75.7    0.0         204.8    336.4
core_reset  trunk to row            17    318.3    3.8     126.0    8.6     143.2    0.4     36.2    0.0         151.5    312.9
core_reset  row to tile             12    199.5    34.9    22.4     50.0    33.2     58.8    0.3     0.2         38.7     198.0
ring_reset  synchronizer to trunk   7     218.3    1.4     37.0     7.0     156.4    1.1     15.4    0.0         211.4    215.9
ring_reset  trunk to row            17    322.1    4.0     177.2    3.0     83.4     0.4     54.1    0.0         146.3    321.1
ring_reset  row to tile             13    265.0    39.4    91.8     46.3    31.6     55.8    0.1     0.2         39.8     265.1
ring        master to u_tile_w0     18    102.8    19.7    13.5     55.8    11.7     2.2     0.0     0.2         9.3      101.5
ring        u_tile_w0 to u_tile_e0  10    347.4    43.2    8.9      130.9   16.4     137.0   10.9    0.4         38.8     349.1
ring        u_tile_e0 to u_tile_e1  33    1026.6   12.5    457.5    35.1    369.9    12.3    139.3   0.2         107.7    1016.8
ring        u_tile_e1 to u_tile_w1  12    358.7    2.7     13.1     49.3    30.4     262.4   0.9     0.4         38.8     355.0
ring        u_tile_w1 to u_tile_w2  35    1034.3   17.1    349.3    44.0    522.2    6.7     95.0    0.5         107.7    1017.4
ring        u_tile_w2 to u_tile_e2  10    348.0    10.8    4.3      114.5   32.4     185.9   0.2     0.4         38.8     348.9
ring        u_tile_e2 to u_tile_e3  32    1030.9   15.0    535.5    40.8    331.4    8.0     100.2   0.2         107.7    1017.2
ring        u_tile_e3 to u_tile_w3  9     347.7    17.6    0.7      171.0   35.7     122.8   0.0     0.4         38.8     349.1
ring        u_tile_w3 to master     81    2988.1   23.3    1102.2   50.7    1084.3   17.9    709.8   0.2         327.6    2944.3
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

Stations
--------

Station registers (um), from the same DEF

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        161.3     32.1    42.7      52.7
u_station_r0  row    216        161.2     57.5    67.4      77.6
u_station_r1  trunk  216        159.5     116.9   131.5     145.1
u_station_r1  row    216        160.5     152.5   166.3     180.4
u_station_r2  trunk  216        160.7     152.2   163.8     176.3
u_station_r2  row    216        160.7     223.0   249.5     275.5
u_station_r3  trunk  216        160.7     205.2   215.6     225.4
u_station_r3  row    216        161.0     327.1   353.3     379.4
============  =====  =========  ========  ======  ========  ======
