name,figure,value
corr_sector,bench_cycles,77129
corr_sector,bench_echo_frame_cycles_behind_dump,2043
corr_sector,bench_echo_frame_cycles_steady,1023
corr_sector,bench_echo_records_per_kcycle_behind_dump,500.7
corr_sector,bench_echo_records_per_kcycle_steady,1000
corr_sector,bench_flood_end_ns,487185
corr_sector,bench_flood_start_ns,332673
corr_sector,bench_frame_period_at_frame_ready_cycles,2044
corr_sector,bench_photons_per_kcycle,4000
corr_sector,bench_photons_per_kcycle_whole,3625.4
corr_sector,bench_shortest_frame_period_cycles,1279
corr_sector,cell_area_um2,352914
corr_sector,core_area_um2,1.17011e+06
corr_sector,die_area_um2,1.17473e+06
corr_sector,excepted_endpoints,0
corr_sector,exceptions,1
corr_sector,hold_slack_ns,0.038677
corr_sector,period_ns,6.666
corr_sector,power_mw,13.3055
corr_sector,setup_slack_ns,0.958442
corr_sector,synth_cells,16114
corr_sector,timed_endpoints,30243
corr_sector,wire_length_um,1.12531e+06
corr_sector_eco1,bench_cycles,77129
corr_sector_eco1,bench_echo_frame_cycles_behind_dump,2043
corr_sector_eco1,bench_echo_frame_cycles_steady,1023
corr_sector_eco1,bench_echo_records_per_kcycle_behind_dump,500.7
corr_sector_eco1,bench_echo_records_per_kcycle_steady,1000
corr_sector_eco1,bench_flood_end_ns,487185
corr_sector_eco1,bench_flood_start_ns,332673
corr_sector_eco1,bench_frame_period_at_frame_ready_cycles,2044
corr_sector_eco1,bench_photons_per_kcycle,4000
corr_sector_eco1,bench_photons_per_kcycle_whole,3625.4
corr_sector_eco1,bench_shortest_frame_period_cycles,1279
corr_sector_eco1,cell_area_um2,354882
corr_sector_eco1,core_area_um2,1.17011e+06
corr_sector_eco1,die_area_um2,1.17473e+06
corr_sector_eco1,excepted_endpoints,0
corr_sector_eco1,exceptions,1
corr_sector_eco1,hold_slack_ns,0.040532
corr_sector_eco1,period_ns,6.666
corr_sector_eco1,power_mw,13.3293
corr_sector_eco1,setup_slack_ns,0.439455
corr_sector_eco1,synth_cells,16158
corr_sector_eco1,timed_endpoints,30273
corr_sector_eco1,wire_length_um,1.15872e+06
corr_top,bench_cycles,77129
corr_top,bench_echo_frame_cycles_behind_dump,2043
corr_top,bench_echo_frame_cycles_steady,1023
corr_top,bench_echo_records_per_kcycle_behind_dump,500.7
corr_top,bench_echo_records_per_kcycle_steady,1000
corr_top,bench_flood_end_ns,487185
corr_top,bench_flood_start_ns,332673
corr_top,bench_frame_period_at_frame_ready_cycles,2044
corr_top,bench_photons_per_kcycle,4000
corr_top,bench_photons_per_kcycle_whole,3625.4
corr_top,bench_shortest_frame_period_cycles,1279
corr_top,cell_area_um2,460614
corr_top,core_area_um2,6.40513e+06
corr_top,die_area_um2,6.42725e+06
corr_top,excepted_endpoints,10558
corr_top,exceptions,16
corr_top,hold_slack_ns,0.047327
corr_top,max_delays_ns,6.666
corr_top,period_ns,6.666
corr_top,power_mw,85.7838
corr_top,setup_slack_ns,0.206682
corr_top,synth_cells,16435
corr_top,timed_endpoints,72539
corr_top,wire_length_um,2.1311e+06
corr_top_eco1,bench_cycles,77129
corr_top_eco1,bench_echo_frame_cycles_behind_dump,2043
corr_top_eco1,bench_echo_frame_cycles_steady,1023
corr_top_eco1,bench_echo_records_per_kcycle_behind_dump,500.7
corr_top_eco1,bench_echo_records_per_kcycle_steady,1000
corr_top_eco1,bench_flood_end_ns,487185
corr_top_eco1,bench_flood_start_ns,332673
corr_top_eco1,bench_frame_period_at_frame_ready_cycles,2044
corr_top_eco1,bench_photons_per_kcycle,4000
corr_top_eco1,bench_photons_per_kcycle_whole,3625.4
corr_top_eco1,bench_shortest_frame_period_cycles,1279
corr_top_eco1,cell_area_um2,461908
corr_top_eco1,core_area_um2,6.40513e+06
corr_top_eco1,die_area_um2,6.42725e+06
corr_top_eco1,excepted_endpoints,10762
corr_top_eco1,exceptions,16
corr_top_eco1,hold_slack_ns,0.047961
corr_top_eco1,max_delays_ns,6.666
corr_top_eco1,period_ns,6.666
corr_top_eco1,power_mw,85.9428
corr_top_eco1,setup_slack_ns,0.184969
corr_top_eco1,synth_cells,16841
corr_top_eco1,timed_endpoints,72454
corr_top_eco1,wire_length_um,2.15991e+06
