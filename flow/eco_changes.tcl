# Kit update ECO: changed instances with their timing

source flow/settings.tcl
source flow/common.tcl
set step [setting_from_env ECO_CHANGES_STEP before]
set report_dir $stage_dir/reports
file mkdir $report_dir
set before_file $report_dir/eco_changes_before.txt

# Worst setup and hold slack in ns at an instance's outputs, over both
# corners, or {} where the timer has none.
proc output_slacks {inst} {
  set setup {}
  set hold {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    foreach {property name} {slack_max setup slack_min hold} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set value [expr {$value / 1000.0}]
        if {[set $name] eq "" || $value < [set $name]} {
          set $name $value
        }
      }
    }
  }
  return [list $setup $hold]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return -
}

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isFiller]} {
      lappend cells $inst
    }
  }
  return $cells
}

# record the signed-off database on the original kit
if {$step eq "before"} {
  load_corner_stage 0_signoff
  extract_routed eco_changes_before
  set channel [open $before_file w]
  foreach inst [logic_cells] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient] [output_net $inst] {*}[output_slacks $inst]]
  }
  close $channel
  stage_note "wrote $before_file"
  exit 0
}

# compare the ECO database on the updated kit
load_corner_stage final
extract_routed eco_changes_after
set block [ord::get_db_block]
set before [dict create]
set channel [open $before_file]
while {[gets $channel line] >= 0} {
  dict set before [lindex $line 0] [lrange $line 1 end]
}
close $channel
if {![dict size $before]} {
  stage_fail "$before_file is empty"
}

proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.4f $value]}]
}

set rows {}
set present [dict create]
set counts [dict create]
foreach inst [logic_cells] {
  set name [$inst getName]
  dict set present $name 1
  set master [[$inst getMaster] getName]
  set now [list {*}[$inst getOrigin] [$inst getOrient]]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] was_master x y orient net setup hold
    if {$was_master ne $master} {
      set change [expr {[regsub {_ASAP7_75t_\w+$} $was_master {}] eq [regsub {_ASAP7_75t_\w+$} $master {}]
                        ? "swapped" : "resized"}]
    } elseif {[list $x $y $orient] ne $now} {
      set change moved
    } else {
      continue
    }
  } else {
    lassign {- {} {}} was_master setup hold
    set change added
  }
  lassign [output_slacks $inst] setup_after hold_after
  dict incr counts $change
  lappend rows [list $name $change $was_master $master [slack_text $setup] [slack_text $setup_after] \
    [slack_text $hold] [slack_text $hold_after]]
}

# removed cells are timed after at the new driver of their output net
dict for {name record} $before {
  if {[dict exists $present $name]} {
    continue
  }
  lassign $record was_master x y orient net setup hold
  set setup_after {}
  set hold_after {}
  set now_master -
  set net_object [$block findNet $net]
  if {$net_object ne "NULL"} {
    foreach iterm [$net_object getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [output_slacks [$iterm getInst]] setup_after hold_after
        set now_master "[[[$iterm getInst] getMaster] getName] [[$iterm getInst] getName]"
      }
    }
  }
  dict incr counts removed
  lappend rows [list $name removed $was_master $now_master [slack_text $setup] [slack_text $setup_after] \
    [slack_text $hold] [slack_text $hold_after]]
}

set channel [open $report_dir/eco_changes.csv w]
puts $channel "instance,change,master_before,master_after,setup_before_ns,setup_after_ns,hold_before_ns,hold_after_ns"
foreach row [lsort -index 0 $rows] {
  puts $channel [join $row ,]
}
close $channel
stage_note "[llength $rows] instances changed ($counts), listed in $report_dir/eco_changes.csv"
