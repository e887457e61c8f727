# Kit update ECO: timing repair on the new wire load

source flow/settings.tcl
source flow/common.tcl
load_corner_stage 1_eco_swap
set report_dir $stage_dir/reports
file mkdir $report_dir

# time the routes with the raised capacitance
set before [time_routes eco_repair_before]
stage_note "$before pins over a slew, load or fanout limit before repair"

# repair slew, setup and hold
# The timer holds the extracted wires; new and resized cells get estimated
# ones. Hold repair keeps the setup margin, and setup is repaired again
# after it for what the hold buffers took.
set snapshot [placement_snapshot]
global_route -start_incremental
with_scan_enable_free {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
repair_timing -setup -setup_margin $eco_setup_margin
legalize_edit $snapshot
check_placement -verbose
set changed [changed_instances $snapshot $report_dir/eco_repair_changes.rpt]
stage_note "[llength $changed] instances added, resized or moved and $removed_instances removed"

# route what the repair touched
reroute_instances $changed eco_repair

# time and check the new routes
set after [time_routes eco_repair_after]
save_stage 2_eco_repair
if {$after} {
  stage_fail "$after pins over a limit after repair, see $report_dir/eco_repair_after_limits.rpt"
}
stage_note "no pin over a slew, load or fanout limit"
