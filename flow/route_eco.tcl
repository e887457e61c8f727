# ECO on the routed database: slew and load repair on extracted wires
#
# The estimates that placement and global routing repair against can read
# a net's slew a few percent low. This stage extracts the routed wires with
# the kit's rules, repairs every driver whose slew or load is within the
# margin of its limit, and routes only what the repair touched. With
# nothing to repair it saves the routed database unchanged. Limits are
# judged with scan_en free of its case analysis, as sign-off judges them.

source flow/settings.tcl
source flow/common.tcl
load_corner_stage 12_detail_route
set report_dir $stage_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# extract the routed wires, one file read for each corner
proc extract_routed {tag} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::stage_dir/$tag.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::stage_dir/$tag.spef
  }
}

# Count the pins and nets over their limits.
proc limit_report {file} {
  with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  }
  set channel [open $file]
  set count [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
  close $channel
  return $count
}

# placement snapshot: master and origin of every instance
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $snapshot
}

extract_routed route_eco_before
timing_summary route_eco_before
set before [limit_report $report_dir/route_eco_limits_before.rpt]
stage_note "$before pins over a slew, load or fanout limit on the extracted wires"

# repair within the margin
# repair_design keeps the margin of each limit in hand on the extracted
# wires that the timer holds; new and resized cells get estimated wires.
set snapshot [placement_snapshot]
global_route -start_incremental
with_scan_enable_free {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}
detailed_placement
check_placement -verbose

# find what the repair and legalization changed
set touched_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
    lappend touched_insts $inst
  }
}
set removed 0
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
dict for {name state} $snapshot {
  if {![dict exists $names $name]} {
    incr removed
  }
}

set eco_report [open $report_dir/route_eco_changes.rpt w]
puts $eco_report "# instances added, resized or moved by the routed ECO; $removed removed"
foreach inst $touched_insts {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  set was [expr {[dict exists $snapshot $name] ? [dict get $snapshot $name] : "new"}]
  puts $eco_report "$name: $was -> $now"
}
close $eco_report

if {![llength $touched_insts] && !$removed} {
  global_route -end_incremental
  save_stage 12_route_eco
  stage_note "nothing within the margin: the routed database is kept unchanged"
  exit 0
}
stage_note "[llength $touched_insts] instances added, resized or moved and $removed removed,\
  listed in $report_dir/route_eco_changes.rpt"

# reroute the nets of every touched instance
set touched_nets [dict create]
foreach inst $touched_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
stage_note "[dict size $touched_nets] nets to route again, $destroyed of them had wires"
global_connect
check_supplies
global_route -end_incremental -congestion_report_file $report_dir/congestion_route_eco.rpt
set_thread_count $route_thread_count
detailed_route -output_drc $report_dir/route_eco_drc.rpt \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
set_thread_count $thread_count

# count what the router left
set violations 0
if {[file exists $report_dir/route_eco_drc.rpt]} {
  set channel [open $report_dir/route_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# judge the result on new extraction
extract_routed route_eco_after
timing_summary route_eco_after
set after [limit_report $report_dir/route_eco_limits_after.rpt]
save_stage 12_route_eco
if {$violations} {
  stage_fail "$violations routing violations left, see $report_dir/route_eco_drc.rpt"
}
if {$after} {
  stage_fail "$after pins still over a limit after the ECO, see $report_dir/route_eco_limits_after.rpt"
}
stage_note "routed with no violations, and no pin over a slew, load or fanout limit"
