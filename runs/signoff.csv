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
loess_tpg_eco1,bench_accept_khz,718
loess_tpg_eco1,bench_missed_votes,0
loess_tpg_eco1,bench_restart_recovery_crossings,11
loess_tpg_eco1,bench_trig_latency_cycles,11
loess_tpg_eco1,cell_area_um2,662089
loess_tpg_eco1,core_area_um2,1.00693e+07
loess_tpg_eco1,die_area_um2,1.02076e+07
loess_tpg_eco1,excepted_endpoints,1035
loess_tpg_eco1,exceptions,30
loess_tpg_eco1,hold_slack_ns,0.065987
loess_tpg_eco1,max_delays_ns,14.475
loess_tpg_eco1,period_ns,12.475
loess_tpg_eco1,power_mw,182.642
loess_tpg_eco1,setup_slack_ns,1.45195
loess_tpg_eco1,synth_cells,39875
loess_tpg_eco1,timed_endpoints,54009
loess_tpg_eco1,wire_length_um,3.47213e+06
loess_tpg_eco2,bench_accept_khz,718
loess_tpg_eco2,bench_missed_votes,0
loess_tpg_eco2,bench_restart_recovery_crossings,11
loess_tpg_eco2,bench_trig_latency_cycles,11
loess_tpg_eco2,cell_area_um2,674745
loess_tpg_eco2,core_area_um2,1.00693e+07
loess_tpg_eco2,die_area_um2,1.02076e+07
loess_tpg_eco2,excepted_endpoints,1035
loess_tpg_eco2,exceptions,30
loess_tpg_eco2,hold_slack_ns,0.079349
loess_tpg_eco2,max_delays_ns,14.475
loess_tpg_eco2,period_ns,12.475
loess_tpg_eco2,power_mw,182.669
loess_tpg_eco2,setup_slack_ns,1.45118
loess_tpg_eco2,synth_cells,39875
loess_tpg_eco2,timed_endpoints,54053
loess_tpg_eco2,wire_length_um,3.48514e+06
loess_tpg_eco3,bench_accept_khz,718
loess_tpg_eco3,bench_missed_votes,0
loess_tpg_eco3,bench_restart_recovery_crossings,11
loess_tpg_eco3,bench_trig_latency_cycles,11
loess_tpg_eco3,cell_area_um2,675444
loess_tpg_eco3,core_area_um2,1.00693e+07
loess_tpg_eco3,die_area_um2,1.02076e+07
loess_tpg_eco3,excepted_endpoints,1043
loess_tpg_eco3,exceptions,30
loess_tpg_eco3,hold_slack_ns,0.079453
loess_tpg_eco3,max_delays_ns,14.475
loess_tpg_eco3,period_ns,12.475
loess_tpg_eco3,power_mw,182.722
loess_tpg_eco3,setup_slack_ns,1.45118
loess_tpg_eco3,synth_cells,39955
loess_tpg_eco3,timed_endpoints,54143
loess_tpg_eco3,wire_length_um,3.48901e+06
loess_tpg_eco4,bench_accept_khz,696
loess_tpg_eco4,bench_missed_votes,0
loess_tpg_eco4,bench_restart_recovery_crossings,12
loess_tpg_eco4,bench_trig_latency_cycles,11
loess_tpg_eco4,cell_area_um2,677630
loess_tpg_eco4,core_area_um2,1.00693e+07
loess_tpg_eco4,die_area_um2,1.02076e+07
loess_tpg_eco4,excepted_endpoints,983
loess_tpg_eco4,exceptions,30
loess_tpg_eco4,hold_slack_ns,0.060505
loess_tpg_eco4,max_delays_ns,14.475
loess_tpg_eco4,period_ns,12.475
loess_tpg_eco4,power_mw,180.645
loess_tpg_eco4,setup_slack_ns,1.4511
loess_tpg_eco4,synth_cells,39878
loess_tpg_eco4,timed_endpoints,54347
loess_tpg_eco4,wire_length_um,3.5018e+06
