# Timing of the final layout

source flow/settings.tcl
source flow/common.tcl
set report_mode [setting_from_env PNR_REPORT_MODE func]
set report_tag final
if {$report_mode eq "shift"} {
  set sdc_file $shift_sdc_file
  set report_tag final_shift
}
load_corner_stage final
set report_dir $stage_dir/reports
file mkdir $report_dir

# check the load of scan_en
# The port must drive its own buffer alone, which the hand-off views give as
# the port's input.
set enable_loads [llength [[[[ord::get_db_block] findBTerm $scan_enable_port] getNet] getITerms]]
stage_note "$scan_enable_port drives $enable_loads pins"
if {$enable_loads != 1} {
  stage_fail "$scan_enable_port drives $enable_loads pins, not its buffer alone"
}

# check the synchronizer stages' master
# Repair may resize any cell, and a synchronizer stage must keep the master
# that its settling time was worked out for.
if {$synchronizer_master ne ""} {
  set stages 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
      continue
    }
    if {[is_synchronizer_stage $name]} {
      if {[[$inst getMaster] getName] ne $synchronizer_master} {
        stage_fail "synchronizer stage $name is [[$inst getMaster] getName], not $synchronizer_master"
      }
      incr stages
    }
  }
  if {$stages == 0} {
    stage_fail "no synchronizer stage found"
  }
  stage_note "$stages synchronizer stages are $synchronizer_master"
}

# extract, time and check the limits
# The kit has one set of rules, so both corners read the same parasitics.
# The limits are checked with scan_en free, so that its tree is judged.
time_routes $report_tag
stage_note "extracted with $extraction_rules into $stage_dir/$report_tag.spef"

# report skew and the worst paths
report_clock_skew > $report_dir/${report_tag}_skew.rpt
report_clock_skew -hold >> $report_dir/${report_tag}_skew.rpt
report_checks -path_delay max -corner slow -path_group clk -fields {input_pin fanout} -digits 1 \
  > $report_dir/${report_tag}_worst_setup.rpt
report_checks -path_delay min -corner fast -path_group clk -fields {input_pin fanout} -digits 1 \
  > $report_dir/${report_tag}_worst_hold.rpt
puts [read [set channel [open $report_dir/${report_tag}_skew.rpt]]]
close $channel
puts [read [set channel [open $report_dir/${report_tag}_limits.rpt]]]
close $channel

# report the paths from scan_en in shift mode
# The port changes between shift and capture at a shift clock edge, so its
# loads must settle within the cycle and hold at the fast corner.
if {$report_mode eq "shift"} {
  set enable_report $report_dir/${report_tag}_scan_enable.rpt
  report_checks -from [get_ports $scan_enable_port] -path_delay max -corner slow -digits 1 > $enable_report
  report_checks -from [get_ports $scan_enable_port] -path_delay min -corner fast -digits 1 >> $enable_report
  foreach {kind corner} {max slow min fast} {
    set path [lindex [find_timing_paths -from [get_ports $scan_enable_port] -path_delay $kind -corner $corner -sort_by_slack] 0]
    if {$path eq ""} {
      stage_fail "no timed path from $scan_enable_port"
    }
    stage_note [format "%s %s from %s: slack %.1f ps at %s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] \
      $scan_enable_port [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
