name,figure,value
chitose_sdh,bench_lookup_latency_cycles,4
chitose_sdh,bench_migrate_in_entries_per_cycle,2.769
chitose_sdh,bench_migrate_out_entries_per_cycle,2.408
chitose_sdh,bench_snoop_accept_ratio,1
chitose_sdh,cell_area_um2,7250.09
chitose_sdh,core_area_um2,33134.3
chitose_sdh,die_area_um2,34757.2
chitose_sdh,excepted_endpoints,192
chitose_sdh,exceptions,10
chitose_sdh,hold_slack_ns,0.013409
chitose_sdh,max_delays_ns,4.5
chitose_sdh,period_ns,1
chitose_sdh,power_mw,80.5344
chitose_sdh,setup_slack_ns,0.042061
chitose_sdh,synth_cells,37829
chitose_sdh,timed_endpoints,39058
chitose_sdh,wire_length_um,438607
chitose_sdh-eco,bench_lookup_latency_cycles,4
chitose_sdh-eco,bench_migrate_in_entries_per_cycle,2.769
chitose_sdh-eco,bench_migrate_out_entries_per_cycle,2.408
chitose_sdh-eco,bench_snoop_accept_ratio,1
chitose_sdh-eco,cell_area_um2,7400.28
chitose_sdh-eco,core_area_um2,33134.3
chitose_sdh-eco,die_area_um2,34757.2
chitose_sdh-eco,excepted_endpoints,192
chitose_sdh-eco,exceptions,10
chitose_sdh-eco,hold_slack_ns,0.016405
chitose_sdh-eco,max_delays_ns,4.5
chitose_sdh-eco,period_ns,1
chitose_sdh-eco,power_mw,80.6514
chitose_sdh-eco,setup_slack_ns,0.037823
chitose_sdh-eco,synth_cells,37829
chitose_sdh-eco,timed_endpoints,39058
chitose_sdh-eco,wire_length_um,440193
