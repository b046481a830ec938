name,figure,value
loess_tpg,bench_accept_khz,718
loess_tpg,bench_restart_recovery_crossings,11
loess_tpg,bench_trig_latency_cycles,11
loess_tpg,cell_area_um2,661437
loess_tpg,core_area_um2,1.00693e+07
loess_tpg,die_area_um2,1.02076e+07
loess_tpg,excepted_endpoints,1025
loess_tpg,exceptions,30
loess_tpg,hold_slack_ns,0.08252
loess_tpg,max_delays_ns,14.475
loess_tpg,period_ns,12.475
loess_tpg,power_mw,182.544
loess_tpg,setup_slack_ns,1.45195
loess_tpg,synth_cells,39633
loess_tpg,timed_endpoints,53933
loess_tpg,wire_length_um,3.4696e+06
