Bus plan of the speed grade of 1.0 GHz
======================================

The grade lays out ``mve_engine_l4_1ghz`` and ``mve_tile_l4_1ghz`` anew, at a ``clk`` period of 1.000 ns, on the derivative's floorplans and with the derivative's engine pins. Its spine carries the same eight buses and the same ring through the same two station stages per row, with the same station bands and layer rules, so the buses, stations, layers and feedthroughs of the note *Bus plan of the 4-lane derivative* hold for the grade. What differs inside the engine does not touch a bus: the collector's port stage takes ``res_ready`` as a select (a register-for-register equal rewrite), and the repairs may use LVT flops and SLVT cells. This note gives the grade's own tables, which ``make LANES=4 GRADE=1ghz bus-plan-check`` compares with the routed databases by the rules of *Bus plan*.

Flat timing
-----------

The grade engine is timed flat with its own netlist and SPEF and with the grade tile's, in both modes at SS and FF, against the 1.000 ns clock. The tables come from the run of 2026-12-23 at 01:04 UTC, which has the input digest ``8b5d18dc1754``, on the layouts of commit ``154a72b``. Paths through the SRAM macros rest on their typical-only views, so figures that include them are estimates. The brackets give the number of endpoints that fail.

Against ECO 1's run at 1.111 ns, the segments lost 87 ps of setup at the median, against the 111 ps taken off the period, and none fails. The least setup is again on the row-to-tile hops of row 3, 0.190 ns for the operand bus and 0.251 ns for the codebook bus (0.186 and 0.228 ns in ECO 1). Hold at FF moved by 76 ps at most, and no segment has less than 0.020 ns.

Worst slack per path group (ns), with the failing endpoints in brackets

=====  ==========  =========  =========  =========
Mode   Path group  Setup SS   Hold SS    Hold FF
=====  ==========  =========  =========  =========
func   clk         0.036 (0)  0.040 (0)  0.013 (0)
func   ring_clk    2.215 (0)  0.052 (0)  0.016 (0)
func   path delay  0.594 (0)
shift  scan_clk    4.159 (0)  0.040 (0)  0.013 (0)
=====  ==========  =========  =========  =========

Segments in func mode (ns)

==========  ======================  ===  ========  =======  =======
Bus         Segment                 Row  Setup SS  Hold SS  Hold FF
==========  ======================  ===  ========  =======  =======
operand     E0 port to E1 head      -    0.476     0.071    0.035
operand     E1 head to E2 trunk     0    0.581     0.059    0.020
operand     E1 head to E2 trunk     1    0.466     0.089    0.036
operand     E1 head to E2 trunk     2    0.208     0.084    0.033
operand     E1 head to E2 trunk     3    0.263     0.137    0.059
operand     E2 trunk to E3 row      0    0.669     0.075    0.033
operand     E2 trunk to E3 row      1    0.522     0.108    0.044
operand     E2 trunk to E3 row      2    0.459     0.167    0.073
operand     E2 trunk to E3 row      3    0.242     0.181    0.088
operand     E3 row to E4 tile       0    0.350     0.243    0.094
operand     E3 row to E4 tile       1    0.288     0.242    0.103
operand     E3 row to E4 tile       2    0.201     0.230    0.097
operand     E3 row to E4 tile       3    0.190     0.213    0.083
codebook    port to head            -    0.388     0.098    0.042
codebook    head to trunk           0    0.501     0.073    0.030
codebook    head to trunk           1    0.529     0.072    0.030
codebook    head to trunk           2    0.424     0.064    0.027
codebook    head to trunk           3    0.235     0.101    0.039
codebook    trunk to row            0    0.591     0.100    0.043
codebook    trunk to row            1    0.683     0.086    0.033
codebook    trunk to row            2    0.550     0.143    0.059
codebook    trunk to row            3    0.380     0.140    0.068
codebook    row to tile             0    0.393     0.229    0.088
codebook    row to tile             1    0.422     0.258    0.110
codebook    row to tile             2    0.306     0.248    0.105
codebook    row to tile             3    0.251     0.207    0.083
pull        collector to trunk      0    0.580     0.196    0.090
pull        collector to trunk      1    0.731     0.081    0.034
pull        collector to trunk      2    0.624     0.138    0.061
pull        collector to trunk      3    0.685     0.108    0.040
pull        trunk to row            0    0.506     0.209    0.097
pull        trunk to row            1    0.706     0.109    0.043
pull        trunk to row            2    0.639     0.140    0.054
pull        trunk to row            3    0.587     0.177    0.082
pull        row to tile             0    0.362     0.368    0.157
pull        row to tile             1    0.489     0.284    0.123
pull        row to tile             2    0.463     0.255    0.110
pull        row to tile             3    0.256     0.365    0.158
result      tile to row             0    0.554     0.098    0.052
result      tile to row             1    0.561     0.126    0.057
result      tile to row             2    0.545     0.183    0.078
result      tile to row             3    0.575     0.131    0.058
result      row to trunk            0    0.607     0.069    0.028
result      row to trunk            1    0.670     0.092    0.037
result      row to trunk            2    0.596     0.091    0.046
result      row to trunk            3    0.499     0.137    0.061
result      trunk to capture        0    0.519     0.135    0.063
result      trunk to capture        1    0.673     0.102    0.043
result      trunk to capture        2    0.665     0.105    0.044
result      trunk to capture        3    0.581     0.105    0.050
res_push    tile to row             0    0.594     0.164    0.083
res_push    tile to row             1    0.597     0.179    0.078
res_push    tile to row             2    0.576     0.192    0.082
res_push    tile to row             3    0.641     0.111    0.056
res_push    row to trunk            0    0.557     0.167    0.081
res_push    row to trunk            1    0.717     0.098    0.041
res_push    row to trunk            2    0.648     0.128    0.063
res_push    row to trunk            3    0.527     0.268    0.121
res_push    trunk to collector      0    0.584     0.205    0.088
res_push    trunk to collector      1    0.701     0.100    0.040
res_push    trunk to collector      2    0.745     0.106    0.042
res_push    trunk to collector      3    0.701     0.090    0.041
drain_done  tile to row             0    0.608     0.170    0.082
drain_done  tile to row             1    0.610     0.173    0.077
drain_done  tile to row             2    0.578     0.187    0.079
drain_done  tile to row             3    0.582     0.146    0.073
drain_done  row to trunk            0    0.656     0.111    0.050
drain_done  row to trunk            1    0.667     0.103    0.040
drain_done  row to trunk            2    0.615     0.103    0.051
drain_done  row to trunk            3    0.484     0.313    0.145
drain_done  trunk to issue          0    0.648     0.138    0.061
drain_done  trunk to issue          1    0.730     0.066    0.027
drain_done  trunk to issue          2    0.775     0.089    0.037
drain_done  trunk to issue          3    0.704     0.083    0.042
core_reset  synchronizer to trunk   0    0.660     0.162    0.080
core_reset  synchronizer to trunk   1    0.675     0.124    0.069
core_reset  synchronizer to trunk   2    0.407     0.343    0.178
core_reset  synchronizer to trunk   3    0.329     0.400    0.198
core_reset  trunk to row            0    0.742     0.110    0.047
core_reset  trunk to row            1    0.707     0.110    0.045
core_reset  trunk to row            2    0.518     0.262    0.110
core_reset  trunk to row            3    0.619     0.183    0.090
core_reset  row to tile             0    0.501     0.270    0.109
core_reset  row to tile             1    0.447     0.322    0.142
core_reset  row to tile             2    0.480     0.286    0.125
core_reset  row to tile             3    0.514     0.254    0.104
ring_reset  synchronizer to trunk   0    4.722     0.129    0.059
ring_reset  synchronizer to trunk   1    4.548     0.284    0.135
ring_reset  synchronizer to trunk   2    4.490     0.338    0.164
ring_reset  synchronizer to trunk   3    4.483     0.330    0.155
ring_reset  trunk to row            0    4.743     0.146    0.065
ring_reset  trunk to row            1    4.705     0.147    0.066
ring_reset  trunk to row            2    4.709     0.139    0.063
ring_reset  trunk to row            3    4.637     0.205    0.097
ring_reset  row to tile             0    3.930     0.394    0.183
ring_reset  row to tile             1    3.943     0.385    0.179
ring_reset  row to tile             2    3.942     0.376    0.174
ring_reset  row to tile             3    3.919     0.360    0.164
ring        master to u_tile_w0     -    4.038     0.302    0.143
ring        u_tile_w0 to u_tile_e0  -    3.883     0.431    0.204
ring        u_tile_e0 to u_tile_e1  -    3.742     0.528    0.249
ring        u_tile_e1 to u_tile_w1  -    3.852     0.436    0.206
ring        u_tile_w1 to u_tile_w2  -    3.699     0.497    0.239
ring        u_tile_w2 to u_tile_e2  -    3.883     0.430    0.203
ring        u_tile_e2 to u_tile_e3  -    3.752     0.519    0.241
ring        u_tile_e3 to u_tile_w3  -    3.887     0.428    0.202
ring        u_tile_w3 to master     -    4.140     0.474    0.237
==========  ======================  ===  ========  =======  =======

Worst of each bus in shift mode (ns)

==========  ========  =======  =======
Bus         Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
operand     9.190     0.059    0.020
codebook    9.235     0.064    0.027
pull        9.256     0.081    0.034
result      9.499     0.069    0.028
res_push    9.527     0.090    0.040
drain_done  9.484     0.066    0.027
core_reset  9.329     0.110    0.045
ring_reset  8.919     0.129    0.059
ring        8.699     0.302    0.143
==========  ========  =======  =======

Layers
------

Wire per layer (um), from the grade engine's DEF

==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
Bus         Segment                 Nets  Routed   M2      M3       M4      M5       M6      M7      Over tiles  Longest  HPWL
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======
operand     E0 port to E1 head      736   2620.6   392.5   844.9    240.9   702.8    63.8    375.7   0.0         53.6     2643.3
operand     E1 head to E2 trunk     766   16436.0  340.1   4927.4   303.1   6659.2   95.1    4111.1  0.0         177.9    16256.6
operand     E2 trunk to E3 row      1393  34852.7  497.8   12670.8  539.0   13214.9  203.6   7726.7  0.0         160.3    34617.8
operand     E3 row to E4 tile       1264  31176.1  1466.8  10053.6  3898.8  8737.4   1662.6  5356.9  8.4         83.3     30888.8
codebook    port to head            365   1856.8   197.9   556.6    195.2   663.5    36.1    207.5   0.0         116.3    1835.3
codebook    head to trunk           614   16678.5  213.4   5631.7   249.5   6239.5   91.9    4252.4  0.0         164.5    16485.6
codebook    trunk to row            1191  23390.9  418.3   9158.8   344.0   9519.8   89.1    3860.7  0.0         163.3    23317.9
codebook    row to tile             883   14747.9  1573.2  2743.1   5215.6  1407.7   3615.2  193.2   11.2        65.9     14707.2
pull        collector to trunk      30    549.3    29.7    189.6    11.8    226.0    1.1     91.1    0.0         105.7    547.2
pull        trunk to row            37    821.1    21.7    436.0    14.0    292.6    1.2     55.6    0.0         139.4    817.5
pull        row to tile             36    790.3    36.0    338.9    76.1    309.9    9.3     20.1    0.2         44.1     782.1
result      tile to row             1549  14612.2  740.4   2236.7   7799.4  2082.2   1013.4  740.2   10.1        64.0     14665.7
result      row to trunk            1045  19854.0  394.7   7558.7   342.9   8110.8   59.0    3387.9  0.0         162.6    19767.4
result      trunk to capture        814   14116.9  377.8   4239.2   421.2   5530.0   120.1   3428.7  0.0         110.0    13925.2
res_push    tile to row             42    479.7    13.5    156.9    69.8    177.4    5.0     57.0    0.2         67.3     479.6
res_push    row to trunk            39    879.2    19.7    356.3    25.4    396.2    3.1     78.4    0.0         126.5    878.4
res_push    trunk to collector      29    408.6    13.0    123.2    21.9    163.3    3.1     84.3    0.0         107.3    407.0
drain_done  tile to row             46    530.4    32.1    170.6    56.1    141.6    14.5    115.6   0.2         69.2     529.0
drain_done  row to trunk            38    759.0    28.3    327.2    8.2     328.4    17.6    49.3    0.0         121.7    757.5
drain_done  trunk to issue          23    313.8    10.2    84.8     12.5    94.0     4.1     108.2   0.0         78.9     310.6
core_reset  synchronizer to trunk   13    314.4    19.9    93.3     27.2    71.1     31.3    71.5    0.0         152.7    298.4
core_reset  trunk to row            17    296.9    6.0     109.7    3.4     114.4    0.8     62.6    0.0         136.1    295.9
core_reset  row to tile             13    189.2    20.6    42.0     41.3    2.3      83.0    0.0     0.2         35.5     186.8
ring_reset  synchronizer to trunk   7     203.0    2.4     15.8     4.6     73.2     3.9     103.0   0.0         196.8    200.9
ring_reset  trunk to row            15    297.6    3.5     107.0    3.3     144.6    0.3     38.9    0.0         121.2    297.5
ring_reset  row to tile             15    217.9    16.1    56.6     87.6    18.5     38.7    0.4     0.2         46.4     218.3
ring        master to u_tile_w0     18    104.2    11.4    28.5     44.8    10.6     8.9     0.0     0.2         9.4      104.7
ring        u_tile_w0 to u_tile_e0  12    347.7    11.9    13.1     123.8   19.7     175.1   4.1     0.4         38.8     349.2
ring        u_tile_e0 to u_tile_e1  33    1033.1   17.5    422.5    39.2    374.5    9.8     169.8   0.2         107.7    1017.0
ring        u_tile_e1 to u_tile_w1  15    360.6    8.3     16.8     68.4    25.8     236.2   5.1     0.4         38.8     350.7
ring        u_tile_w1 to u_tile_w2  35    1039.4   21.2    372.3    39.0    314.7    12.9    279.2   0.5         107.7    1017.4
ring        u_tile_w2 to u_tile_e2  9     348.1    0.0     1.8      82.0    26.1     229.3   8.8     0.4         38.8     349.1
ring        u_tile_e2 to u_tile_e3  35    1023.2   8.9     407.9    33.4    400.9    14.9    157.1   0.2         107.7    1015.6
ring        u_tile_e3 to u_tile_w3  9     348.2    0.0     18.4     194.3   18.2     117.1   0.2     0.4         38.8     349.1
ring        u_tile_w3 to master     90    3009.4   31.9    1330.1   58.6    1129.4   17.0    442.5   0.2         330.6    2953.3
==========  ======================  ====  =======  ======  =======  ======  =======  ======  ======  ==========  =======  =======

Stations
--------

Station registers (um), from the same DEF

============  =====  =========  ========  ======  ========  ======
Station       Stage  Registers  Median x  y, 10%  Median y  y, 90%
============  =====  =========  ========  ======  ========  ======
u_station_r0  trunk  216        162.0     32.1    42.4      52.5
u_station_r0  row    216        162.1     57.0    67.8      77.5
u_station_r1  trunk  216        161.4     117.4   131.9     145.0
u_station_r1  row    216        161.0     152.3   166.5     180.5
u_station_r2  trunk  216        161.7     152.0   164.0     176.0
u_station_r2  row    216        161.5     222.9   249.6     275.8
u_station_r3  trunk  216        162.1     205.2   215.7     225.4
u_station_r3  row    216        161.7     327.1   353.4     379.2
============  =====  =========  ========  ======  ========  ======
