name,figure,value
mve_engine,bench_beat_rate_pct,100
mve_engine,bench_cycles,4266
mve_engine,cell_area_um2,3321.86
mve_engine,core_area_um2,115558
mve_engine,die_area_um2,115558
mve_engine,excepted_endpoints,64
mve_engine,exceptions,7
mve_engine,hold_slack_ns,0.018567
mve_engine,max_delays_ns,1.111
mve_engine,period_ns,1.111
mve_engine,power_mw,445.944
mve_engine,setup_slack_ns,0.053809
mve_engine,synth_cells,9888
mve_engine,timed_endpoints,27409
mve_engine,wire_length_um,253821
mve_engine_l4,bench_beat_rate_pct,100
mve_engine_l4,bench_cycles,4328
mve_engine_l4,cell_area_um2,3565.52
mve_engine_l4,core_area_um2,133324
mve_engine_l4,die_area_um2,133324
mve_engine_l4,excepted_endpoints,64
mve_engine_l4,exceptions,7
mve_engine_l4,hold_slack_ns,0.018569
mve_engine_l4,max_delays_ns,1.111
mve_engine_l4,period_ns,1.111
mve_engine_l4,power_mw,579.049
mve_engine_l4,setup_slack_ns,0.102003
mve_engine_l4,synth_cells,10531
mve_engine_l4,timed_endpoints,29233
mve_engine_l4,wire_length_um,293707
mve_engine_l4_1ghz,bench_beat_rate_pct,100
mve_engine_l4_1ghz,bench_cycles,4393
mve_engine_l4_1ghz,cell_area_um2,3610.4
mve_engine_l4_1ghz,core_area_um2,133324
mve_engine_l4_1ghz,die_area_um2,133324
mve_engine_l4_1ghz,excepted_endpoints,64
mve_engine_l4_1ghz,exceptions,7
mve_engine_l4_1ghz,hold_slack_ns,0.017921
mve_engine_l4_1ghz,max_delays_ns,1
mve_engine_l4_1ghz,period_ns,1
mve_engine_l4_1ghz,power_mw,642.361
mve_engine_l4_1ghz,setup_slack_ns,0.007327
mve_engine_l4_1ghz,synth_cells,10522
mve_engine_l4_1ghz,timed_endpoints,29233
mve_engine_l4_1ghz,wire_length_um,298400
mve_engine_l4_eco1,bench_beat_rate_pct,100
mve_engine_l4_eco1,bench_cycles,4328
mve_engine_l4_eco1,cell_area_um2,3565.52
mve_engine_l4_eco1,core_area_um2,133324
mve_engine_l4_eco1,die_area_um2,133324
mve_engine_l4_eco1,excepted_endpoints,64
mve_engine_l4_eco1,exceptions,7
mve_engine_l4_eco1,hold_slack_ns,0.018569
mve_engine_l4_eco1,max_delays_ns,1.111
mve_engine_l4_eco1,period_ns,1.111
mve_engine_l4_eco1,power_mw,579.149
mve_engine_l4_eco1,setup_slack_ns,0.102003
mve_engine_l4_eco1,synth_cells,10531
mve_engine_l4_eco1,timed_endpoints,29233
mve_engine_l4_eco1,wire_length_um,293707
mve_engine_l4_eco2,bench_beat_rate_pct,100
mve_engine_l4_eco2,bench_cycles,4328
mve_engine_l4_eco2,cell_area_um2,3655.67
mve_engine_l4_eco2,core_area_um2,133324
mve_engine_l4_eco2,die_area_um2,133324
mve_engine_l4_eco2,excepted_endpoints,64
mve_engine_l4_eco2,exceptions,7
mve_engine_l4_eco2,hold_slack_ns,0.018576
mve_engine_l4_eco2,max_delays_ns,1.111
mve_engine_l4_eco2,period_ns,1.111
mve_engine_l4_eco2,power_mw,580.252
mve_engine_l4_eco2,setup_slack_ns,0.059595
mve_engine_l4_eco2,synth_cells,10532
mve_engine_l4_eco2,timed_endpoints,29347
mve_engine_l4_eco2,wire_length_um,307665
mve_engine_l4_spare,bench_beat_rate_pct,100
mve_engine_l4_spare,bench_cycles,4328
mve_engine_l4_spare,cell_area_um2,3655.67
mve_engine_l4_spare,core_area_um2,133324
mve_engine_l4_spare,die_area_um2,133324
mve_engine_l4_spare,excepted_endpoints,64
mve_engine_l4_spare,exceptions,7
mve_engine_l4_spare,hold_slack_ns,0.018576
mve_engine_l4_spare,max_delays_ns,1.111
mve_engine_l4_spare,period_ns,1.111
mve_engine_l4_spare,power_mw,580.221
mve_engine_l4_spare,setup_slack_ns,0.059595
mve_engine_l4_spare,synth_cells,10532
mve_engine_l4_spare,timed_endpoints,29347
mve_engine_l4_spare,wire_length_um,307665
mve_tile,bench_beat_rate_pct,100
mve_tile,bench_cycles,4266
mve_tile,cell_area_um2,4947.21
mve_tile,core_area_um2,11943.9
mve_tile,die_area_um2,11943.9
mve_tile,excepted_endpoints,70
mve_tile,exceptions,5
mve_tile,hold_slack_ns,0.011073
mve_tile,max_delays_ns,1.111
mve_tile,period_ns,1.111
mve_tile,power_mw,54.8632
mve_tile,setup_slack_ns,0.043914
mve_tile,synth_cells,28475
mve_tile,timed_endpoints,32619
mve_tile,wire_length_um,187235
mve_tile_l4,bench_beat_rate_pct,100
mve_tile_l4,bench_cycles,4328
mve_tile_l4,cell_area_um2,5498.41
mve_tile_l4,core_area_um2,13959.5
mve_tile_l4,die_area_um2,13959.5
mve_tile_l4,excepted_endpoints,70
mve_tile_l4,exceptions,5
mve_tile_l4,hold_slack_ns,0.006277
mve_tile_l4,max_delays_ns,1.111
mve_tile_l4,period_ns,1.111
mve_tile_l4,power_mw,71.3483
mve_tile_l4,setup_slack_ns,0.056802
mve_tile_l4,synth_cells,31690
mve_tile_l4,timed_endpoints,36044
mve_tile_l4,wire_length_um,210304
mve_tile_l4_1ghz,bench_beat_rate_pct,100
mve_tile_l4_1ghz,bench_cycles,4393
mve_tile_l4_1ghz,cell_area_um2,5518.73
mve_tile_l4_1ghz,core_area_um2,13959.5
mve_tile_l4_1ghz,die_area_um2,13959.5
mve_tile_l4_1ghz,excepted_endpoints,78
mve_tile_l4_1ghz,exceptions,5
mve_tile_l4_1ghz,hold_slack_ns,0.007687
mve_tile_l4_1ghz,max_delays_ns,1
mve_tile_l4_1ghz,period_ns,1
mve_tile_l4_1ghz,power_mw,79.1608
mve_tile_l4_1ghz,setup_slack_ns,0.036156
mve_tile_l4_1ghz,synth_cells,32093
mve_tile_l4_1ghz,timed_endpoints,36124
mve_tile_l4_1ghz,wire_length_um,215970
mve_tile_l4_eco1,bench_beat_rate_pct,100
mve_tile_l4_eco1,bench_cycles,4328
mve_tile_l4_eco1,cell_area_um2,5513.35
mve_tile_l4_eco1,core_area_um2,13959.5
mve_tile_l4_eco1,die_area_um2,13959.5
mve_tile_l4_eco1,excepted_endpoints,78
mve_tile_l4_eco1,exceptions,5
mve_tile_l4_eco1,hold_slack_ns,0.010413
mve_tile_l4_eco1,max_delays_ns,1.111
mve_tile_l4_eco1,period_ns,1.111
mve_tile_l4_eco1,power_mw,71.3608
mve_tile_l4_eco1,setup_slack_ns,0.046749
mve_tile_l4_eco1,synth_cells,31606
mve_tile_l4_eco1,timed_endpoints,36124
mve_tile_l4_eco1,wire_length_um,211500
mve_tile_l4_eco2,bench_beat_rate_pct,100
mve_tile_l4_eco2,bench_cycles,4328
mve_tile_l4_eco2,cell_area_um2,5635.14
mve_tile_l4_eco2,core_area_um2,13959.5
mve_tile_l4_eco2,die_area_um2,13959.5
mve_tile_l4_eco2,excepted_endpoints,78
mve_tile_l4_eco2,exceptions,5
mve_tile_l4_eco2,hold_slack_ns,0.012457
mve_tile_l4_eco2,max_delays_ns,1.111
mve_tile_l4_eco2,period_ns,1.111
mve_tile_l4_eco2,power_mw,71.4756
mve_tile_l4_eco2,setup_slack_ns,0.054341
mve_tile_l4_eco2,synth_cells,31459
mve_tile_l4_eco2,timed_endpoints,36346
mve_tile_l4_eco2,wire_length_um,215261
mve_tile_l4_spare,bench_beat_rate_pct,100
mve_tile_l4_spare,bench_cycles,4328
mve_tile_l4_spare,cell_area_um2,5635.14
mve_tile_l4_spare,core_area_um2,13959.5
mve_tile_l4_spare,die_area_um2,13959.5
mve_tile_l4_spare,excepted_endpoints,78
mve_tile_l4_spare,exceptions,5
mve_tile_l4_spare,hold_slack_ns,0.012457
mve_tile_l4_spare,max_delays_ns,1.111
mve_tile_l4_spare,period_ns,1.111
mve_tile_l4_spare,power_mw,71.4718
mve_tile_l4_spare,setup_slack_ns,0.054338
mve_tile_l4_spare,synth_cells,32385
mve_tile_l4_spare,timed_endpoints,36346
mve_tile_l4_spare,wire_length_um,215055
