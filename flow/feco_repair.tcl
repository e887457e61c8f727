# Functional ECO: repair of the new logic at placement

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl
load_corner_stage 4_feco_stitch
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set snapshot [placement_snapshot]

# hold every old net and cell against repair
# Only the new cells and their nets are buffered and sized here. The old
# nets are estimated like the new ones, which reads them about 30 ps worse
# than their routes, so the old logic is repaired on the routes alone.
set added [feco_cells 4_feco_stitch]
set free_insts [dict create]
foreach inst $added {
  dict set free_insts [$inst getName] 1
}
set free_nets [instance_nets $added]
set held_nets {}
set held_names [dict create]
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
    dict set held_names [$net getName] 1
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_inst_names [lmap inst $held_insts { $inst getName }]
set held_inst_set [dict create]
foreach name $held_inst_names {
  dict set held_inst_set $name 1
}
stage_note "[llength $held_nets] nets and [llength $held_insts] cells held, [dict size $free_nets] nets free"

# repair slew, load and setup of the new logic
# No buffer is taken out, so that the cells removed are the patch's alone.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_buffer_removal

# free the old cells on the paths that still miss setup, and their nets
# The old layout meets setup on these estimates, so every failing path runs
# through the patch.
set freed [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set cells [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cells]} {
      dict set freed [get_full_name $cells] 1
    }
  }
}
set freed_count 0
dict for {name -} $freed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $free_insts $name] || [[$inst getMaster] isBlock]
      || [[$inst getMaster] isSequential]} {
    continue
  }
  if {![dict exists $held_inst_set $name]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $held_names [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  incr freed_count
}
stage_note "$freed_count old cells on failing paths freed for setup repair"
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_buffer_removal
dict for {name -} $held_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
foreach name $held_inst_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}

# legalize the new buffers and sizes
legalize_edit $snapshot
check_placement -verbose
check_supplies
set changed [changed_instances $snapshot $report_dir/feco_repair_changes.rpt]
set new_cells {}
foreach inst $changed {
  if {![dict exists $snapshot [$inst getName]]} {
    lappend new_cells $inst
  }
}
save_feco_cells 5_feco_repair [concat [feco_cells 4_feco_stitch] $new_cells]
save_feco_nets 5_feco_repair [feco_nets 4_feco_stitch]
stage_note "[llength $new_cells] cells added, [expr {[llength $changed] - [llength $new_cells]}] resized or moved,\
  $removed_instances removed, listed in $report_dir/feco_repair_changes.rpt"

# report and save
estimate_parasitics -placement
timing_summary feco_repair
save_stage 5_feco_repair
