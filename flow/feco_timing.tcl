# Functional ECO: placed timing of the new paths

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl
set source_stage [setting_from_env FECO_TIMING_FROM 5_feco_repair]
if {[setting_from_env FECO_TIMING_MODE func] eq "shift"} {
  set sdc_file $shift_sdc_file
}
set tag [setting_from_env FECO_TIMING_TAG feco_placed]
set judge [setting_from_env FECO_TIMING_JUDGE 1]
load_corner_stage $source_stage
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set limit [setting_from_env FECO_PLACED_LIMIT 100]

# estimate every wire from the placement
# The routed nets are estimated too, so the whole design's figures are
# those of a placed layout, as the layout flow judges placement.
estimate_parasitics -placement

# the pins that end the patch's paths and the outputs of the new cells
set endpoints {}
foreach line [read_lines $stage_dir/feco_endpoints.txt] {
  lassign $line inst_name pin
  set found [get_pins -quiet "$inst_name/$pin"]
  if {[llength $found]} {
    lappend endpoints $found
  }
}
set outputs {}
foreach inst [feco_cells $source_stage] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $found]} {
        lappend outputs $found
      }
    }
  }
}

# judge the new paths: those into the patch's endpoints and those through
# its new cells
set summary [open $report_dir/${tag}_paths.rpt w]
puts $summary "Timing of the patch's paths on $source_stage, wires estimated from the placement"
puts $summary [format "%-34s %8s %10s %10s" group pins "setup (ps)" "hold (ps)"]
set worst_setup ""
foreach {group pins} [list "into rewired and new endpoints" $endpoints "through new cells" $outputs] {
  lassign [worst_pin_slacks $pins] setup hold
  puts $summary [format "%-34s %8d %10s %10s" $group [llength $pins] \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  stage_note [format "%s: %d pins, worst setup %s ps, hold %s ps" $group [llength $pins] $setup $hold]
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
}
close $summary

# the worst new paths in full
if {[llength $endpoints]} {
  report_checks -to $endpoints -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pin fanout} -digits 1 > $report_dir/${tag}_worst_setup.rpt
  report_checks -to $endpoints -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {input_pin fanout} -digits 1 > $report_dir/${tag}_worst_hold.rpt
}

# the whole design at placement
timing_summary $tag

# stop a patch whose paths repair cannot close
if {!$judge} {
  stage_note "report only, not judged"
  exit 0
}
if {$worst_setup ne "" && $worst_setup < -$limit} {
  stage_fail "the patch's paths miss setup by [format %.1f [expr {-$worst_setup}]] ps at placement, beyond $limit ps"
}
stage_note "the patch's paths are within $limit ps of setup at placement"
