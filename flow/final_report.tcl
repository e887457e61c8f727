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
