# Clock trees and timing repair

source flow/settings.tcl
source flow/common.tcl
load_corner_stage 8_stitch 0
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# take the macro clock pins off the nets
# The tree builder would put the SRAMs and register files on a tree of their
# own and clock them far from their registers. They are hung on the register
# tree instead, once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [clock_port $net] eq ""} {
      continue
    }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
stage_note "[llength $macro_clocks] macro clock pins taken off the clock nets"

# build the trees
# Clock wires are estimated as M5, where the trunk runs, and not with the
# platform's clock value, which is over twice M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter
repair_clock_nets

# find the leaf nets below a clock net
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock]
                && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
proc tree_leaves {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set sinks 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_register_clock $iterm]} {
          incr sinks
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      if {$sinks && [driver_of $net] ne ""} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

# hang each macro clock pin on a buffer of its own beside the nearest leaf
# A macro clock pin loads 25 fF, more than a whole leaf of registers, so it
# gets a buffer in place of a leaf buffer, driven by the leaf's parent net.
# The macro is then clocked at the depth of the registers around it.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set leaves [tree_leaves [$block findNet $net_name]]
  if {![llength $leaves]} {
    stage_fail "no leaf of the tree below $net_name for [[$iterm getInst] getName]"
  }
  set pin_box [$iterm getBBox]
  set best ""
  foreach leaf $leaves {
    set driver [[driver_of $leaf] getInst]
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
  set name [string map {\\ "" [ _ ] _ . _} $name]
  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  stage_note [format "%s/%s on %s from %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$parent getName] [microns $best_distance]]
}
global_connect

# read the constraints again behind the tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
puts [read [set channel [open $report_dir/cts_skew.rpt]]]
close $channel

# repair slew, setup and hold
# scan_en's tree is repaired too, with the port free of its case analysis.
# The estimate is taken again in that window, because a held net gets no
# wire from it.
with_scan_enable_free {
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_grid

# report and save
estimate_parasitics -placement
report_worst_slack -max > $report_dir/cts_slack.rpt
report_worst_slack -min >> $report_dir/cts_slack.rpt
report_tns >> $report_dir/cts_slack.rpt
report_clock_skew >> $report_dir/cts_slack.rpt
puts [read [set channel [open $report_dir/cts_slack.rpt]]]
close $channel
save_stage 9_cts
