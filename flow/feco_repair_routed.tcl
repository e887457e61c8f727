# Functional ECO: repair on the routes

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl
load_corner_stage 7_feco_scan_hold
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# time the routes and repair what they miss, in the functional mode after
# the hold repair in shift, so that its buffers are timed here
# The timer reads the extracted wires; new and resized cells get estimated
# ones until they are routed again.
set over [time_routes feco_repair_routed_before]
stage_note "$over pins over a slew, load or fanout limit on the routes"
set snapshot [placement_snapshot]
global_route -start_incremental
set held [hold_outside_round [feco_cells 7_feco_scan_hold]]
with_scan_enable_free {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
release_held $held
legalize_edit $snapshot
check_placement -verbose
set repaired [changed_instances $snapshot $report_dir/feco_repair_routed_changes.rpt]
stage_note "[llength $repaired] instances added, resized or moved by the repair on the routes,\
  $removed_instances removed"
set to_route [dict merge [instance_nets $repaired] [unwired_nets]]
if {[dict size $to_route] || $removed_instances} {
  route_nets $to_route feco_repair_routed
} else {
  global_route -end_incremental
}
set new_cells {}
foreach inst $repaired {
  if {![dict exists $snapshot [$inst getName]]} {
    lappend new_cells $inst
  }
}
save_feco_cells 8_feco_repair_routed [concat [feco_cells 7_feco_scan_hold] $new_cells]

# time and check the final routes
set after [time_routes feco_repair_routed_after]
save_stage 8_feco_repair_routed
if {$after} {
  stage_fail "$after pins over a limit after repair, see $report_dir/feco_repair_routed_after_limits.rpt"
}
stage_note "no pin over a slew, load or fanout limit"
