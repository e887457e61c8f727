# Slew and load ECO on the routed database

source flow/settings.tcl
source flow/common.tcl
load_corner_stage 12_detail_route
set report_dir $stage_dir/reports
file mkdir $report_dir

# time and check the extracted routes
# Estimates can read a routed net's slew a few percent low, so the routed
# wires are judged here, with scan_en free as sign-off judges it.
set before [time_routes route_eco_before]
stage_note "$before pins over a slew, load or fanout limit on the extracted wires"

# repair within the margins
set snapshot [placement_snapshot]
global_route -start_incremental
with_scan_enable_free {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
legalize_edit $snapshot
check_placement -verbose
set changed [changed_instances $snapshot $report_dir/route_eco_changes.rpt]
if {![llength $changed] && !$removed_instances} {
  global_route -end_incremental
  save_stage 12_route_eco
  stage_note "nothing within the margins: the routed database is kept unchanged"
  exit 0
}
stage_note "[llength $changed] instances added, resized or moved and $removed_instances removed,\
  listed in $report_dir/route_eco_changes.rpt"

# route what the repair touched
reroute_instances $changed route_eco

# check the new routes
set after [time_routes route_eco_after]
save_stage 12_route_eco
if {$after} {
  stage_fail "$after pins still over a limit after the ECO, see $report_dir/route_eco_after_limits.rpt"
}
stage_note "no pin over a slew, load or fanout limit"
