# The routed ECO database timed against another SDC
#
# The speed grade's plan starts from the released paths on the updated kit:
# the ECO's routed database is extracted and timed at both corners against
# the speed grade's constraints, and its failing setup endpoints are summed
# by path class, a class being the start and end registers or ports with their
# indices taken off. Nothing is written back to the database.

source flow/settings.tcl
source flow/common.tcl
# The make target links the database into this stage's folder, PNR_DIR,
# which takes every file written here.
set report_dir $stage_dir
file mkdir $report_dir/reports
load_corner_stage final
set clk_period [get_property [get_clocks clk] period]
stage_note "clk period [format %.1f $clk_period] ps from $sdc_file"
time_routes retimed

# A pin's class: its register or port with the indices taken off.
proc path_class {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub {\[[0-9]+\]$} $name {}]"
  }
  set inst [lindex [split $name /] 0]
  regsub {\$_[A-Z0-9_]+$} $inst {} inst
  regsub -all {\[[0-9]+\]} $inst {} inst
  return $inst
}

set paths [find_timing_paths -path_delay max -corner slow -path_group clk -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0.0]
set classes [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set key [list [path_class [get_property $path startpoint]] [path_class [get_property $path endpoint]]]
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0]
  }
  lassign [dict get $classes $key] worst count
  dict set classes $key [list [expr {min($worst, $slack)}] [incr count]]
}
set rows [lsort -real -index 1 [lmap key [dict keys $classes] { list $key [lindex [dict get $classes $key] 0] }]]
set file $report_dir/reports/retimed_classes.rpt
set channel [open $file w]
puts $channel "Failing setup endpoints of clk at the slow corner, by path class, at [format %.1f $clk_period] ps"
puts $channel "Worst path of each class; count is the failing endpoints whose worst path is in the class"
puts $channel [format "%9s %6s  %-48s %s" "WNS (ps)" count start end]
foreach row $rows {
  lassign $row key worst
  lassign $key start end
  puts $channel [format "%9.1f %6d  %-48s %s" $worst [lindex [dict get $classes $key] 1] $start $end]
}
close $channel
stage_note "[llength $paths] failing clk endpoints in [dict size $classes] classes, in $file"
if {[llength $paths] && ![dict size $classes]} {
  stage_fail "failing paths found but none classified"
}
report_checks -path_delay max -corner slow -path_group clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {input_pin fanout} -digits 1 > $report_dir/reports/retimed_worst_setup.rpt
