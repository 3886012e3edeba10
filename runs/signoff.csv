name,figure,value
sfe,bench_head_wake_cycles,11
sfe,bench_releases_per_cycle,2
sfe,cell_area_um2,4361.8
sfe,core_area_um2,145056
sfe,die_area_um2,147518
sfe,excepted_endpoints,72
sfe,exceptions,3
sfe,hold_slack_ns,0.008418
sfe,max_delays_ns,10
sfe,period_ns,1.111
sfe,power_mw,128.859
sfe,setup_slack_ns,0.010641
sfe,synth_cells,17970
sfe,timed_endpoints,23431
sfe,wire_length_um,710039
sfe_bank,bench_head_wake_cycles,11
sfe_bank,bench_releases_per_cycle,2
sfe_bank,cell_area_um2,4518.56
sfe_bank,core_area_um2,9370.86
sfe_bank,die_area_um2,9797.76
sfe_bank,excepted_endpoints,0
sfe_bank,exceptions,1
sfe_bank,hold_slack_ns,0.006043
sfe_bank,period_ns,1.111
sfe_bank,power_mw,14.8905
sfe_bank,setup_slack_ns,0.008006
sfe_bank,synth_cells,26259
sfe_bank,timed_endpoints,27587
sfe_bank,wire_length_um,179777
