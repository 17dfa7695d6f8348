name,figure,value
chamoli_spb,bench_cycles,1332
chamoli_spb,bench_hits_per_crossing,24
chamoli_spb,bench_points_per_crossing,12
chamoli_spb,bench_release_latency_cycles,22
chamoli_spb,bench_window_end_ns,10425
chamoli_spb,bench_window_start_ns,652.9
chamoli_spb,cell_area_um2,625186
chamoli_spb,core_area_um2,1.3203e+07
chamoli_spb,die_area_um2,1.3203e+07
chamoli_spb,excepted_endpoints,9852
chamoli_spb,exceptions,12
chamoli_spb,hold_slack_ns,0.030716
chamoli_spb,max_delays_ns,48.3167
chamoli_spb,period_ns,8.3167
chamoli_spb,power_mw,244.538
chamoli_spb,setup_slack_ns,0.067544
chamoli_spb,synth_cells,26572
chamoli_spb,timed_endpoints,30272
chamoli_spb,wire_length_um,4.03951e+06
spb_partition,bench_cycles,1332
spb_partition,bench_hits_per_crossing,24
spb_partition,bench_points_per_crossing,12
spb_partition,bench_release_latency_cycles,22
spb_partition,bench_window_end_ns,10425
spb_partition,bench_window_start_ns,652.9
spb_partition,cell_area_um2,900986
spb_partition,core_area_um2,2.71677e+06
spb_partition,die_area_um2,2.73203e+06
spb_partition,excepted_endpoints,0
spb_partition,exceptions,2
spb_partition,hold_slack_ns,0.030562
spb_partition,period_ns,8.3167
spb_partition,power_mw,48.8851
spb_partition,setup_slack_ns,0.104534
spb_partition,synth_cells,49461
spb_partition,timed_endpoints,33976
spb_partition,wire_length_um,3.06054e+06
