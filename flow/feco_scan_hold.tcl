# Functional ECO: hold repair in scan shift on the routes

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl

# read the shift constraints as the released layout's chains were repaired
if {$scan_hold_enable_free} {
  set sdc_file $shift_sdc_file
} else {
  set sdc_file $stage_dir/shift_chains.sdc
  write_text $sdc_file "set_case_analysis 1 \[get_ports $scan_enable_port\]\nsource $shift_sdc_file"
}
load_corner_stage 6_feco_route
set report_dir $stage_dir/reports
file mkdir $report_dir

# time the routes in shift and repair hold
time_routes feco_scan_hold_before
set snapshot [placement_snapshot]
global_route -start_incremental
set held [hold_outside_round [feco_cells 6_feco_route]]
repair_timing -hold -hold_margin $hold_margin
release_held $held
legalize_edit $snapshot
check_placement -verbose
set changed [changed_instances $snapshot $report_dir/feco_scan_hold_changes.rpt]
stage_note "[llength $changed] instances added, resized or moved by hold repair in shift, $removed_instances removed"
set to_route [dict merge [instance_nets $changed] [unwired_nets]]
if {[dict size $to_route] || $removed_instances} {
  route_nets $to_route feco_scan_hold
} else {
  global_route -end_incremental
}
set new_cells {}
foreach inst $changed {
  if {![dict exists $snapshot [$inst getName]]} {
    lappend new_cells $inst
  }
}
save_feco_cells 7_feco_scan_hold [concat [feco_cells 6_feco_route] $new_cells]

# time the new routes and save
time_routes feco_scan_hold_after
save_stage 7_feco_scan_hold
