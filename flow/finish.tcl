# Antennas, filler and the final layout

source flow/settings.tcl
source flow/common.tcl
load_corner_stage $finish_source
set report_dir $stage_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set_thread_count $route_thread_count
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers

# check antennas
# The ASAP7 technology file carries no antenna rules, so the check is
# expected to find nothing. It runs all the same, so that a kit with rules
# is not passed silently.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
stage_note "$antenna_violations antenna violations"
if {$antenna_violations} {
  repair_antennas
  detailed_route -output_drc $report_dir/antenna_route_drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
  set antenna_violations [check_antennas -report_file $report_dir/antenna_repaired.rpt]
  if {$antenna_violations} {
    stage_fail "$antenna_violations antenna violations after repair"
  }
}

# fill every row, taps kept
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies

# check that the cells fill every row
set row_length [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [$box dx]
}
set cell_length [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict incr cell_length [[$inst getBBox] yMin] [[$inst getMaster] getWidth]
  }
}
set gaps 0
dict for {y length} $row_length {
  if {![dict exists $cell_length $y] || [dict get $cell_length $y] != $length} {
    incr gaps
  }
}
if {$gaps} {
  stage_fail "$gaps rows are not filled"
}
stage_note "[dict size $row_length] rows filled from end to end"

# write the final layout
save_stage final
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
stage_note "wrote $stage_dir/final.def and $stage_dir/final.v"
