name,figure,value
mve_engine,bench_beat_rate_pct,100
mve_engine,bench_cycles,4266
mve_engine,cell_area_um2,3255.13
mve_engine,core_area_um2,115558
mve_engine,die_area_um2,115558
mve_engine,excepted_endpoints,64
mve_engine,exceptions,7
mve_engine,hold_slack_ns,0.019034
mve_engine,max_delays_ns,1.111
mve_engine,period_ns,1.111
mve_engine,power_mw,446.005
mve_engine,setup_slack_ns,0.046733
mve_engine,synth_cells,9883
mve_engine,timed_endpoints,27409
mve_engine,wire_length_um,252440
mve_engine_l4,bench_beat_rate_pct,100
mve_engine_l4,bench_cycles,4328
mve_engine_l4,cell_area_um2,3640.35
mve_engine_l4,core_area_um2,133324
mve_engine_l4,die_area_um2,133324
mve_engine_l4,excepted_endpoints,64
mve_engine_l4,exceptions,7
mve_engine_l4,hold_slack_ns,0.018926
mve_engine_l4,max_delays_ns,1.111
mve_engine_l4,period_ns,1.111
mve_engine_l4,power_mw,579.323
mve_engine_l4,setup_slack_ns,0.03996
mve_engine_l4,synth_cells,10529
mve_engine_l4,timed_endpoints,29233
mve_engine_l4,wire_length_um,296980
mve_engine_l4_1ghz,bench_beat_rate_pct,100
mve_engine_l4_1ghz,bench_cycles,4393
mve_engine_l4_1ghz,cell_area_um2,3576.5
mve_engine_l4_1ghz,core_area_um2,133324
mve_engine_l4_1ghz,die_area_um2,133324
mve_engine_l4_1ghz,excepted_endpoints,64
mve_engine_l4_1ghz,exceptions,7
mve_engine_l4_1ghz,hold_slack_ns,0.018505
mve_engine_l4_1ghz,max_delays_ns,1
mve_engine_l4_1ghz,period_ns,1
mve_engine_l4_1ghz,power_mw,641.719
mve_engine_l4_1ghz,setup_slack_ns,0.013412
mve_engine_l4_1ghz,synth_cells,10521
mve_engine_l4_1ghz,timed_endpoints,29233
mve_engine_l4_1ghz,wire_length_um,295472
mve_engine_l4_eco1,bench_beat_rate_pct,100
mve_engine_l4_eco1,bench_cycles,4328
mve_engine_l4_eco1,cell_area_um2,3640.35
mve_engine_l4_eco1,core_area_um2,133324
mve_engine_l4_eco1,die_area_um2,133324
mve_engine_l4_eco1,excepted_endpoints,64
mve_engine_l4_eco1,exceptions,7
mve_engine_l4_eco1,hold_slack_ns,0.018926
mve_engine_l4_eco1,max_delays_ns,1.111
mve_engine_l4_eco1,period_ns,1.111
mve_engine_l4_eco1,power_mw,579.419
mve_engine_l4_eco1,setup_slack_ns,0.03996
mve_engine_l4_eco1,synth_cells,10529
mve_engine_l4_eco1,timed_endpoints,29233
mve_engine_l4_eco1,wire_length_um,296980
mve_engine_l4_eco2,bench_beat_rate_pct,100
mve_engine_l4_eco2,bench_cycles,4328
mve_engine_l4_eco2,cell_area_um2,3708.98
mve_engine_l4_eco2,core_area_um2,133324
mve_engine_l4_eco2,die_area_um2,133324
mve_engine_l4_eco2,excepted_endpoints,64
mve_engine_l4_eco2,exceptions,7
mve_engine_l4_eco2,hold_slack_ns,0.01258
mve_engine_l4_eco2,max_delays_ns,1.111
mve_engine_l4_eco2,period_ns,1.111
mve_engine_l4_eco2,power_mw,581.624
mve_engine_l4_eco2,setup_slack_ns,0.03935
mve_engine_l4_eco2,synth_cells,10522
mve_engine_l4_eco2,timed_endpoints,29347
mve_engine_l4_eco2,wire_length_um,300445
mve_engine_l4_spare,bench_beat_rate_pct,100
mve_engine_l4_spare,bench_cycles,4328
mve_engine_l4_spare,cell_area_um2,3708.98
mve_engine_l4_spare,core_area_um2,133324
mve_engine_l4_spare,die_area_um2,133324
mve_engine_l4_spare,excepted_endpoints,64
mve_engine_l4_spare,exceptions,7
mve_engine_l4_spare,hold_slack_ns,0.01258
mve_engine_l4_spare,max_delays_ns,1.111
mve_engine_l4_spare,period_ns,1.111
mve_engine_l4_spare,power_mw,581.593
mve_engine_l4_spare,setup_slack_ns,0.03935
mve_engine_l4_spare,synth_cells,10522
mve_engine_l4_spare,timed_endpoints,29347
mve_engine_l4_spare,wire_length_um,300445
mve_tile,bench_beat_rate_pct,100
mve_tile,bench_cycles,4266
mve_tile,cell_area_um2,4925.21
mve_tile,core_area_um2,11943.9
mve_tile,die_area_um2,11943.9
mve_tile,excepted_endpoints,70
mve_tile,exceptions,5
mve_tile,hold_slack_ns,0.011336
mve_tile,max_delays_ns,1.111
mve_tile,period_ns,1.111
mve_tile,power_mw,54.869
mve_tile,setup_slack_ns,0.070368
mve_tile,synth_cells,28065
mve_tile,timed_endpoints,32619
mve_tile,wire_length_um,183913
mve_tile_l4,bench_beat_rate_pct,100
mve_tile_l4,bench_cycles,4328
mve_tile_l4,cell_area_um2,5523.88
mve_tile_l4,core_area_um2,13959.5
mve_tile_l4,die_area_um2,13959.5
mve_tile_l4,excepted_endpoints,70
mve_tile_l4,exceptions,5
mve_tile_l4,hold_slack_ns,0.011619
mve_tile_l4,max_delays_ns,1.111
mve_tile_l4,period_ns,1.111
mve_tile_l4,power_mw,71.3796
mve_tile_l4,setup_slack_ns,0.053066
mve_tile_l4,synth_cells,31997
mve_tile_l4,timed_endpoints,36044
mve_tile_l4,wire_length_um,213357
mve_tile_l4_1ghz,bench_beat_rate_pct,100
mve_tile_l4_1ghz,bench_cycles,4393
mve_tile_l4_1ghz,cell_area_um2,5515.93
mve_tile_l4_1ghz,core_area_um2,13959.5
mve_tile_l4_1ghz,die_area_um2,13959.5
mve_tile_l4_1ghz,excepted_endpoints,78
mve_tile_l4_1ghz,exceptions,5
mve_tile_l4_1ghz,hold_slack_ns,0.006656
mve_tile_l4_1ghz,max_delays_ns,1
mve_tile_l4_1ghz,period_ns,1
mve_tile_l4_1ghz,power_mw,79.0604
mve_tile_l4_1ghz,setup_slack_ns,0.046667
mve_tile_l4_1ghz,synth_cells,32189
mve_tile_l4_1ghz,timed_endpoints,36124
mve_tile_l4_1ghz,wire_length_um,215931
mve_tile_l4_eco1,bench_beat_rate_pct,100
mve_tile_l4_eco1,bench_cycles,4328
mve_tile_l4_eco1,cell_area_um2,5538.88
mve_tile_l4_eco1,core_area_um2,13959.5
mve_tile_l4_eco1,die_area_um2,13959.5
mve_tile_l4_eco1,excepted_endpoints,78
mve_tile_l4_eco1,exceptions,5
mve_tile_l4_eco1,hold_slack_ns,0.011474
mve_tile_l4_eco1,max_delays_ns,1.111
mve_tile_l4_eco1,period_ns,1.111
mve_tile_l4_eco1,power_mw,71.3916
mve_tile_l4_eco1,setup_slack_ns,0.019283
mve_tile_l4_eco1,synth_cells,32227
mve_tile_l4_eco1,timed_endpoints,36124
mve_tile_l4_eco1,wire_length_um,214290
mve_tile_l4_eco2,bench_beat_rate_pct,100
mve_tile_l4_eco2,bench_cycles,4328
mve_tile_l4_eco2,cell_area_um2,5677.85
mve_tile_l4_eco2,core_area_um2,13959.5
mve_tile_l4_eco2,die_area_um2,13959.5
mve_tile_l4_eco2,excepted_endpoints,78
mve_tile_l4_eco2,exceptions,5
mve_tile_l4_eco2,hold_slack_ns,0.012246
mve_tile_l4_eco2,max_delays_ns,1.111
mve_tile_l4_eco2,period_ns,1.111
mve_tile_l4_eco2,power_mw,71.6637
mve_tile_l4_eco2,setup_slack_ns,0.066135
mve_tile_l4_eco2,synth_cells,31244
mve_tile_l4_eco2,timed_endpoints,36346
mve_tile_l4_eco2,wire_length_um,216221
mve_tile_l4_spare,bench_beat_rate_pct,100
mve_tile_l4_spare,bench_cycles,4328
mve_tile_l4_spare,cell_area_um2,5677.85
mve_tile_l4_spare,core_area_um2,13959.5
mve_tile_l4_spare,die_area_um2,13959.5
mve_tile_l4_spare,excepted_endpoints,78
mve_tile_l4_spare,exceptions,5
mve_tile_l4_spare,hold_slack_ns,0.012248
mve_tile_l4_spare,max_delays_ns,1.111
mve_tile_l4_spare,period_ns,1.111
mve_tile_l4_spare,power_mw,71.6599
mve_tile_l4_spare,setup_slack_ns,0.066135
mve_tile_l4_spare,synth_cells,32109
mve_tile_l4_spare,timed_endpoints,36346
mve_tile_l4_spare,wire_length_um,216005
