# Functional ECO: last setup repair on the routes

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl
load_corner_stage 8_feco_repair_routed
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# repair setup once more on the extracted routes of the repaired cells
# The repair on the routes timed its new and resized cells on estimated
# wires, and a few paths came out a few ps short once routed. This round
# times every wire extracted, so it sizes with a wider margin and keeps the
# hold buffers that the shift and functional repairs placed.
set over [time_routes feco_repair_final_before]
set snapshot [placement_snapshot]
global_route -start_incremental
set held [hold_outside_round [feco_cells 8_feco_repair_routed]]
repair_timing -setup -setup_margin $eco_final_setup_margin -skip_cell_moves -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_buffer_removal
release_held $held
legalize_edit $snapshot
check_placement -verbose
set repaired [changed_instances $snapshot $report_dir/feco_repair_final_changes.rpt]
stage_note "[llength $repaired] instances added, resized or moved by the last repair"
set to_route [dict merge [instance_nets $repaired] [unwired_nets]]
if {[dict size $to_route]} {
  route_nets $to_route feco_repair_final
} else {
  global_route -end_incremental
}
set new_cells {}
foreach inst $repaired {
  if {![dict exists $snapshot [$inst getName]]} {
    lappend new_cells $inst
  }
}
save_feco_cells 9_feco_repair_final [concat [feco_cells 8_feco_repair_routed] $new_cells]

# time and check the final routes
set after [time_routes feco_repair_final_after]
save_stage 9_feco_repair_final
if {$after} {
  stage_fail "$after pins over a limit after the last repair, see $report_dir/feco_repair_final_after_limits.rpt"
}
stage_note "no pin over a slew, load or fanout limit"
