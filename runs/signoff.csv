name,figure,value
chitose_sdh,bench_lookup_latency_cycles,4
chitose_sdh,bench_migrate_in_entries_per_cycle,2.325
chitose_sdh,bench_migrate_out_entries_per_cycle,2.41
chitose_sdh,bench_snoop_accept_ratio,1
chitose_sdh,cell_area_um2,8371.81
chitose_sdh,core_area_um2,33134.3
chitose_sdh,die_area_um2,34757.2
chitose_sdh,excepted_endpoints,192
chitose_sdh,exceptions,9
chitose_sdh,hold_slack_ns,0.012477
chitose_sdh,max_delays_ns,4.5
chitose_sdh,period_ns,1
chitose_sdh,power_mw,82.0044
chitose_sdh,setup_slack_ns,0.050351
chitose_sdh,synth_cells,40514
chitose_sdh,timed_endpoints,53563
chitose_sdh,wire_length_um,522775
chitose_sdh-1g2,bench_lookup_latency_cycles,4
chitose_sdh-1g2,bench_migrate_in_entries_per_cycle,2.479
chitose_sdh-1g2,bench_migrate_out_entries_per_cycle,2.409
chitose_sdh-1g2,bench_snoop_accept_ratio,1
chitose_sdh-1g2,cell_area_um2,8560.81
chitose_sdh-1g2,core_area_um2,34202.3
chitose_sdh-1g2,die_area_um2,35851.4
chitose_sdh-1g2,excepted_endpoints,192
chitose_sdh-1g2,exceptions,9
chitose_sdh-1g2,hold_slack_ns,0.012613
chitose_sdh-1g2,max_delays_ns,8.582
chitose_sdh-1g2,period_ns,0.833
chitose_sdh-1g2,power_mw,98.7336
chitose_sdh-1g2,setup_slack_ns,0.029944
chitose_sdh-1g2,synth_cells,42978
chitose_sdh-1g2,timed_endpoints,53563
chitose_sdh-1g2,wire_length_um,533796
chitose_sdh-d48,bench_lookup_latency_cycles,4
chitose_sdh-d48,bench_migrate_in_entries_per_cycle,2.325
chitose_sdh-d48,bench_migrate_out_entries_per_cycle,2.41
chitose_sdh-d48,bench_snoop_accept_ratio,1
chitose_sdh-d48,cell_area_um2,9453.16
chitose_sdh-d48,core_area_um2,35626.8
chitose_sdh-d48,die_area_um2,37311.5
chitose_sdh-d48,excepted_endpoints,192
chitose_sdh-d48,exceptions,9
chitose_sdh-d48,hold_slack_ns,0.012026
chitose_sdh-d48,max_delays_ns,4.5
chitose_sdh-d48,period_ns,1
chitose_sdh-d48,power_mw,84.5447
chitose_sdh-d48,setup_slack_ns,0.044384
chitose_sdh-d48,synth_cells,48298
chitose_sdh-d48,timed_endpoints,57099
chitose_sdh-d48,wire_length_um,604493
chitose_sdh-eco,bench_lookup_latency_cycles,4
chitose_sdh-eco,bench_migrate_in_entries_per_cycle,2.325
chitose_sdh-eco,bench_migrate_out_entries_per_cycle,2.41
chitose_sdh-eco,bench_snoop_accept_ratio,1
chitose_sdh-eco,cell_area_um2,8578.39
chitose_sdh-eco,core_area_um2,33134.3
chitose_sdh-eco,die_area_um2,34757.2
chitose_sdh-eco,excepted_endpoints,192
chitose_sdh-eco,exceptions,9
chitose_sdh-eco,hold_slack_ns,0.012686
chitose_sdh-eco,max_delays_ns,4.5
chitose_sdh-eco,period_ns,1
chitose_sdh-eco,power_mw,82.1482
chitose_sdh-eco,setup_slack_ns,0.041824
chitose_sdh-eco,synth_cells,40514
chitose_sdh-eco,timed_endpoints,53563
chitose_sdh-eco,wire_length_um,526850
chitose_sdh-feco,bench_lookup_latency_cycles,4
chitose_sdh-feco,bench_migrate_in_entries_per_cycle,2.406
chitose_sdh-feco,bench_migrate_out_entries_per_cycle,2.417
chitose_sdh-feco,bench_snoop_accept_ratio,1
chitose_sdh-feco,cell_area_um2,10249.1
chitose_sdh-feco,core_area_um2,33134.3
chitose_sdh-feco,die_area_um2,34757.2
chitose_sdh-feco,excepted_endpoints,284
chitose_sdh-feco,exceptions,15
chitose_sdh-feco,hold_slack_ns,0.017486
chitose_sdh-feco,max_delays_ns,4.5
chitose_sdh-feco,period_ns,1
chitose_sdh-feco,power_mw,84.0178
chitose_sdh-feco,setup_slack_ns,0.034664
chitose_sdh-feco,synth_cells,47651
chitose_sdh-feco,timed_endpoints,66338
chitose_sdh-feco,wire_length_um,610680
