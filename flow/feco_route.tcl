# Functional ECO: incremental routing

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl
load_corner_stage 5_feco_repair
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# find every net that the ECO touched
# Those of the instances added, resized or moved since the routed database,
# and those whose pins the edits moved.
set before [read [set channel [open $stage_dir/feco_snapshot.txt]]]
close $channel
set changed [changed_instances $before $report_dir/feco_changes_before_route.rpt]
set nets [instance_nets $changed]
foreach name [feco_nets 5_feco_repair] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set nets $name $net
  }
}
stage_note "[llength $changed] instances added, resized or moved, $removed_instances removed"

# route them
global_route -start_incremental
route_nets $nets feco_route

# time the routes
set over [time_routes feco_route]
stage_note "$over pins over a slew, load or fanout limit on the routes"
save_feco_cells 6_feco_route [feco_cells 5_feco_repair]
save_stage 6_feco_route
