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
