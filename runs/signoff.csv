name,figure,value
mve_engine,bench_beat_rate_pct,100
mve_engine,bench_cycles,4266
mve_engine,cell_area_um2,3344.77
mve_engine,core_area_um2,115558
mve_engine,die_area_um2,115558
mve_engine,excepted_endpoints,64
mve_engine,exceptions,7
mve_engine,hold_slack_ns,0.012012
mve_engine,max_delays_ns,1.111
mve_engine,period_ns,1.111
mve_engine,power_mw,446.223
mve_engine,setup_slack_ns,0.045203
mve_engine,synth_cells,9899
mve_engine,timed_endpoints,27409
mve_engine,wire_length_um,253474
mve_engine_l4,bench_beat_rate_pct,100
mve_engine_l4,bench_cycles,4328
mve_engine_l4,cell_area_um2,3543.32
mve_engine_l4,core_area_um2,133324
mve_engine_l4,die_area_um2,133324
mve_engine_l4,excepted_endpoints,64
mve_engine_l4,exceptions,7
mve_engine_l4,hold_slack_ns,0.018031
mve_engine_l4,max_delays_ns,1.111
mve_engine_l4,period_ns,1.111
mve_engine_l4,power_mw,581.148
mve_engine_l4,setup_slack_ns,0.02747
mve_engine_l4,synth_cells,10537
mve_engine_l4,timed_endpoints,29233
mve_engine_l4,wire_length_um,290714
mve_engine_l4_1ghz,bench_beat_rate_pct,100
mve_engine_l4_1ghz,bench_cycles,4393
mve_engine_l4_1ghz,cell_area_um2,3543.25
mve_engine_l4_1ghz,core_area_um2,133324
mve_engine_l4_1ghz,die_area_um2,133324
mve_engine_l4_1ghz,excepted_endpoints,64
mve_engine_l4_1ghz,exceptions,7
mve_engine_l4_1ghz,hold_slack_ns,0.014902
mve_engine_l4_1ghz,max_delays_ns,1
mve_engine_l4_1ghz,period_ns,1
mve_engine_l4_1ghz,power_mw,642.139
mve_engine_l4_1ghz,setup_slack_ns,0.02033
mve_engine_l4_1ghz,synth_cells,10528
mve_engine_l4_1ghz,timed_endpoints,29233
mve_engine_l4_1ghz,wire_length_um,296502
mve_engine_l4_eco1,bench_beat_rate_pct,100
mve_engine_l4_eco1,bench_cycles,4328
mve_engine_l4_eco1,cell_area_um2,3543.32
mve_engine_l4_eco1,core_area_um2,133324
mve_engine_l4_eco1,die_area_um2,133324
mve_engine_l4_eco1,excepted_endpoints,64
mve_engine_l4_eco1,exceptions,7
mve_engine_l4_eco1,hold_slack_ns,0.018031
mve_engine_l4_eco1,max_delays_ns,1.111
mve_engine_l4_eco1,period_ns,1.111
mve_engine_l4_eco1,power_mw,581.245
mve_engine_l4_eco1,setup_slack_ns,0.02747
mve_engine_l4_eco1,synth_cells,10537
mve_engine_l4_eco1,timed_endpoints,29233
mve_engine_l4_eco1,wire_length_um,290714
mve_engine_l4_eco2,bench_beat_rate_pct,100
mve_engine_l4_eco2,bench_cycles,4328
mve_engine_l4_eco2,cell_area_um2,3574.65
mve_engine_l4_eco2,core_area_um2,133324
mve_engine_l4_eco2,die_area_um2,133324
mve_engine_l4_eco2,excepted_endpoints,64
mve_engine_l4_eco2,exceptions,7
mve_engine_l4_eco2,hold_slack_ns,0.014817
mve_engine_l4_eco2,max_delays_ns,1.111
mve_engine_l4_eco2,period_ns,1.111
mve_engine_l4_eco2,power_mw,579.743
mve_engine_l4_eco2,setup_slack_ns,0.063514
mve_engine_l4_eco2,synth_cells,10534
mve_engine_l4_eco2,timed_endpoints,29347
mve_engine_l4_eco2,wire_length_um,298558
mve_engine_l4_spare,bench_beat_rate_pct,100
mve_engine_l4_spare,bench_cycles,4328
mve_engine_l4_spare,cell_area_um2,3574.65
mve_engine_l4_spare,core_area_um2,133324
mve_engine_l4_spare,die_area_um2,133324
mve_engine_l4_spare,excepted_endpoints,64
mve_engine_l4_spare,exceptions,7
mve_engine_l4_spare,hold_slack_ns,0.014817
mve_engine_l4_spare,max_delays_ns,1.111
mve_engine_l4_spare,period_ns,1.111
mve_engine_l4_spare,power_mw,579.701
mve_engine_l4_spare,setup_slack_ns,0.063514
mve_engine_l4_spare,synth_cells,10534
mve_engine_l4_spare,timed_endpoints,29347
mve_engine_l4_spare,wire_length_um,298558
mve_tile,bench_beat_rate_pct,100
mve_tile,bench_cycles,4266
mve_tile,cell_area_um2,4961.28
mve_tile,core_area_um2,11943.9
mve_tile,die_area_um2,11943.9
mve_tile,excepted_endpoints,70
mve_tile,exceptions,5
mve_tile,hold_slack_ns,0.008955
mve_tile,max_delays_ns,1.111
mve_tile,period_ns,1.111
mve_tile,power_mw,54.8942
mve_tile,setup_slack_ns,0.063625
mve_tile,synth_cells,28042
mve_tile,timed_endpoints,32609
mve_tile,wire_length_um,191898
mve_tile_l4,bench_beat_rate_pct,100
mve_tile_l4,bench_cycles,4328
mve_tile_l4,cell_area_um2,5628.55
mve_tile_l4,core_area_um2,13959.5
mve_tile_l4,die_area_um2,13959.5
mve_tile_l4,excepted_endpoints,70
mve_tile_l4,exceptions,5
mve_tile_l4,hold_slack_ns,0.006191
mve_tile_l4,max_delays_ns,1.111
mve_tile_l4,period_ns,1.111
mve_tile_l4,power_mw,71.624
mve_tile_l4,setup_slack_ns,0.08843
mve_tile_l4,synth_cells,32211
mve_tile_l4,timed_endpoints,36034
mve_tile_l4,wire_length_um,210611
mve_tile_l4_1ghz,bench_beat_rate_pct,100
mve_tile_l4_1ghz,bench_cycles,4393
mve_tile_l4_1ghz,cell_area_um2,5567.97
mve_tile_l4_1ghz,core_area_um2,13959.5
mve_tile_l4_1ghz,die_area_um2,13959.5
mve_tile_l4_1ghz,excepted_endpoints,78
mve_tile_l4_1ghz,exceptions,5
mve_tile_l4_1ghz,hold_slack_ns,0.004594
mve_tile_l4_1ghz,max_delays_ns,1
mve_tile_l4_1ghz,period_ns,1
mve_tile_l4_1ghz,power_mw,79.1459
mve_tile_l4_1ghz,setup_slack_ns,0.034097
mve_tile_l4_1ghz,synth_cells,31931
mve_tile_l4_1ghz,timed_endpoints,36114
mve_tile_l4_1ghz,wire_length_um,216624
mve_tile_l4_eco1,bench_beat_rate_pct,100
mve_tile_l4_eco1,bench_cycles,4328
mve_tile_l4_eco1,cell_area_um2,5643.07
mve_tile_l4_eco1,core_area_um2,13959.5
mve_tile_l4_eco1,die_area_um2,13959.5
mve_tile_l4_eco1,excepted_endpoints,78
mve_tile_l4_eco1,exceptions,5
mve_tile_l4_eco1,hold_slack_ns,0.006845
mve_tile_l4_eco1,max_delays_ns,1.111
mve_tile_l4_eco1,period_ns,1.111
mve_tile_l4_eco1,power_mw,71.6361
mve_tile_l4_eco1,setup_slack_ns,0.026103
mve_tile_l4_eco1,synth_cells,31831
mve_tile_l4_eco1,timed_endpoints,36114
mve_tile_l4_eco1,wire_length_um,211661
mve_tile_l4_eco2,bench_beat_rate_pct,100
mve_tile_l4_eco2,bench_cycles,4328
mve_tile_l4_eco2,cell_area_um2,5554.79
mve_tile_l4_eco2,core_area_um2,13959.5
mve_tile_l4_eco2,die_area_um2,13959.5
mve_tile_l4_eco2,excepted_endpoints,78
mve_tile_l4_eco2,exceptions,5
mve_tile_l4_eco2,hold_slack_ns,0.01226
mve_tile_l4_eco2,max_delays_ns,1.111
mve_tile_l4_eco2,period_ns,1.111
mve_tile_l4_eco2,power_mw,71.4379
mve_tile_l4_eco2,setup_slack_ns,0.055834
mve_tile_l4_eco2,synth_cells,31608
mve_tile_l4_eco2,timed_endpoints,36330
mve_tile_l4_eco2,wire_length_um,217062
mve_tile_l4_spare,bench_beat_rate_pct,100
mve_tile_l4_spare,bench_cycles,4328
mve_tile_l4_spare,cell_area_um2,5554.79
mve_tile_l4_spare,core_area_um2,13959.5
mve_tile_l4_spare,die_area_um2,13959.5
mve_tile_l4_spare,excepted_endpoints,78
mve_tile_l4_spare,exceptions,5
mve_tile_l4_spare,hold_slack_ns,0.01226
mve_tile_l4_spare,max_delays_ns,1.111
mve_tile_l4_spare,period_ns,1.111
mve_tile_l4_spare,power_mw,71.4328
mve_tile_l4_spare,setup_slack_ns,0.055834
mve_tile_l4_spare,synth_cells,31959
mve_tile_l4_spare,timed_endpoints,36330
mve_tile_l4_spare,wire_length_um,216787
