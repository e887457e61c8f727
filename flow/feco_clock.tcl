# Functional ECO: clock gates and buffers of the new registers

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl
load_corner_stage 2_feco_place
set block [ord::get_db_block]
set database [ord::get_db]
set report_dir $stage_dir/reports
file mkdir $report_dir
set added [feco_cells 2_feco_place]
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([$master isSequential] || [string match ICG* [$master getName]])
                && ![$master isBlock]}]
}

# nets of the built tree below a root that clock registers, through buffers
proc leaf_nets {root} {
  set leaves {}
  set front [list $root]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $::added_names [$inst getName]]} {
          continue
        }
        if {[is_clock_sink $iterm]} {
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

# the leaf of a tree nearest to a point, by its driver's place
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [[driver_of $net] getInst]
    lassign [center_of $driver] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# split sinks into groups of at most clock_sink_cluster within a box of at
# most clock_sink_span (half perimeter), halving the longer
# side each time
proc split_sinks {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::clock_sink_cluster && ($width + $height <= [dbu $::clock_sink_span] || [llength $sinks] < 2)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# gather the new clock sinks by the net that they hang on
set groups [dict create]
foreach inst $added {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || ![is_clock_sink $iterm]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    stage_fail "clock pin of [$inst getName] is open"
  }
  lassign [center_of $inst] x y
  dict lappend groups [$net getName] [list $iterm $x $y]
}

# hang each group on its tree
# New clock gates go on the nearest leaf of the built tree, as the released
# gates do. New registers get buffers of their own, each beside its sinks:
# on a clock port's tree the buffer hangs on the parent of the nearest leaf,
# so that the registers are clocked at the depth of those around them, and
# behind a new clock gate it hangs on the gate's output.
set buffers {}
set small_buffer [$database findMaster [lindex $clock_buffers 0]]
set large_buffer [$database findMaster [lindex $clock_buffers 1]]
set report [open $report_dir/feco_clock.rpt w]
set moved_pin_nets {}
set feco_clock_gate ICGx3_ASAP7_75t_L
dict for {root_name sinks} $groups {
  set root [$block findNet $root_name]
  set root_driver [driver_of $root]
  set behind_new_gate [expr {$root_driver ne "" && [dict exists $added_names [[$root_driver getInst] getName]]}]
  set leaves {}
  if {!$behind_new_gate} {
    set leaves [leaf_nets $root]
    if {![llength $leaves]} {
      stage_fail "no leaf of the tree below $root_name for [llength $sinks] new clock pins"
    }
  }

  # clock gates first, two levels above the nearest leaf, since a gate and
  # its own buffer take the place of two buffers of the tree
  set registers {}
  foreach sink $sinks {
    lassign $sink iterm x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && !$behind_new_gate} {
      set net [nearest_leaf $leaves $x $y]
      foreach level {1 2} {
        set driver [[driver_of $net] getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      move_pin $iterm $net
      puts $report "gate [[$iterm getInst] getName] on [$net getName]"
    } else {
      lappend registers $sink
    }
  }

  # registers, in groups with a buffer each
  set group_index 0
  foreach group [split_sinks $registers] {
    if {![llength $group]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$behind_new_gate} {
      set parent $root
    } else {
      set leaf [nearest_leaf $leaves $x $y]
      set parent [[[driver_of $leaf] getInst] findITerm A]
      set parent [$parent getNet]
    }
    set name "feco_clkbuf_[string map {\\ "" [ _ ] _ . _} $root_name]_$group_index"
    set master [expr {[llength $group] > 10 ? $large_buffer : $small_buffer}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    move_pin [$buffer findITerm A] $parent
    move_pin [$buffer findITerm Y] $net
    foreach sink $group {
      move_pin [lindex $sink 0] $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    puts $report "buffer $name ([$master getName]) on [$parent getName] for [llength $group] registers"
    incr group_index
  }
  if {$behind_new_gate} {
    $root setSigType CLOCK
  }
}
close $report
stage_note "[dict size $groups] clock nets of new pins, [llength $buffers] clock buffers added"

# size the new clock gates for the buffers that they drive
set gate_master [$database findMaster $feco_clock_gate]
set gates {}
foreach inst $added {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}

# legalize the buffers and gates
global_connect
lock_others [concat $buffers $gates] {
  detailed_placement
}
check_placement -verbose
check_supplies
save_feco_cells 3_feco_clock [concat $added $buffers]
save_feco_nets 3_feco_clock [concat [feco_nets 2_feco_place] $moved_pin_nets]

# check that every new register and gate traces to a clock port
set faults {}
foreach inst [concat $added $buffers] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || ![is_clock_sink $iterm]} {
    continue
  }
  if {[clock_port [$iterm getNet]] ni {clk hclk}} {
    lappend faults [$inst getName]
  }
}
if {[llength $faults]} {
  stage_fail "[llength $faults] new clock pins trace to no clock port: [lrange $faults 0 5]"
}

# report the new sinks' clock arrival against the tree
estimate_parasitics -placement
report_clock_skew > $report_dir/feco_clock_skew.rpt
stage_note "every new clock pin traces to clk or hclk"
save_stage 3_feco_clock
