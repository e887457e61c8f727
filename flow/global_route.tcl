# Global routing

source flow/settings.tcl
source flow/common.tcl
load_corner_stage 9_cts
set report_dir $stage_dir/reports
file mkdir $report_dir

# route signals on M2 to M7
# Overflow stops the stage, with the congestion report written first.
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt
stage_note "global route without overflow"

# time on the routes
estimate_parasitics -global_routing
timing_summary global_route_before_repair

# repair what the routes changed
# Slew and load are repaired again after setup repair, with a margin, and
# both repairs see scan_en's tree with the port free of its case analysis.
# Held at its level, that tree had no slew in the timer, and its routed
# slews came out 3% over the limit at sign-off.
global_route -start_incremental
with_scan_enable_free {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $setup_margin
with_scan_enable_free {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
global_connect
check_placement -verbose
check_supplies

# report and save
estimate_parasitics -global_routing
timing_summary global_route
save_stage 10_global_route
