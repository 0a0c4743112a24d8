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
