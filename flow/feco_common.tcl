# Functional ECO steps

# widest box of one new clock buffer's sinks, half perimeter (um)
# A buffer of 17 queue flops spread over a wider box gave 67 ps of clock
# slew at TT, over the 60 ps limit, at sign-off.
set clock_sink_span 30

# setup margin of the last repair on the extracted routes (ps)
set eco_final_setup_margin 50

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "instance $name is missing"
  }
  return $inst
}

# The instances that the ECO has added up to a stage, by name. Each stage
# writes the whole list again, so a stage that runs again reads only what
# the stages before it wrote.
proc feco_cells {stage} {
  set cells {}
  foreach name [read_lines $::stage_dir/$stage.cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc save_feco_cells {stage insts} {
  write_text $::stage_dir/$stage.cells [join [lsort -unique [lmap inst $insts { $inst getName }]] \n]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_net {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]
                || [clock_port $net] ne ""}]
}

# Place each cell at the middle of the placed cells that it shares a net
# with, over a few rounds, so that cells among new cells follow them.
# Clock, scan and supply nets and nets of more than 40 pins pull nothing.
proc place_near_connections {insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed [dict create]
  foreach inst $insts {
    dict set placed [$inst getName] 0
  }
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [is_clock_net $net]} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 40} {
          continue
        }
        foreach other $pins {
          set cell [$other getInst]
          if {$cell eq $inst} {
            continue
          }
          set name [$cell getName]
          if {[dict exists $placed $name] && ![dict get $placed $name]} {
            continue
          }
          if {[$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} {
            continue
          }
          lassign [center_of $cell] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {!$count} {
        continue
      }
      set x [expr {min(max(round($sum_x / $count), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max(round($sum_y / $count), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  set left 0
  foreach inst $insts {
    if {![dict get $placed [$inst getName]]} {
      lassign [center_of [lindex $insts 0]] x y
      $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
      $inst setPlacementStatus PLACED
      incr left
    }
  }
  return $left
}

# Hold every cell but the given ones while the placer runs, and free them
# again afterwards.
proc lock_others {insts body} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set code [catch {uplevel 1 $body} result options]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return -options $options $result
}

# The nearest instance of a list to a point, by Manhattan distance.
proc nearest {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [center_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Worst setup and hold slack in ps at the given pins, over both corners.
proc worst_pin_slacks {pins} {
  set setup ""
  set hold ""
  foreach pin $pins {
    foreach {property name} {slack_max setup slack_min hold} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        if {[set $name] eq "" || $value < [set $name]} {
          set $name $value
        }
      }
    }
  }
  return [list $setup $hold]
}

# Nets whose pins the ECO has changed up to a stage, by name, for the
# router.
proc feco_nets {stage} {
  return [read_lines $::stage_dir/$stage.nets]
}

proc save_feco_nets {stage names} {
  write_text $::stage_dir/$stage.nets [join [lsort -unique $names] \n]
}

# Move a pin to another net, and note both nets for the router.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set names {}
  if {$old ne "NULL"} {
    lappend names [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend names [$net getName]
  lappend ::moved_pin_nets {*}$names
}

# Route the given nets again, inside the incremental global route that the
# caller opened: their wires go, the global router routes them and the
# detailed router follows. Nets that the detailed router finds no access
# for are cleared too and the route is tried again.
proc route_nets {nets tag} {
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  stage_note "[dict size $nets] nets to route, $destroyed of them had wires"
  global_connect
  check_supplies
  set report_dir $::stage_dir/reports
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$tag.rpt
  set_thread_count $::route_thread_count
  for {set try 1} {$try <= 3} {incr try} {
    if {![catch {detailed_route -output_drc $report_dir/${tag}_drc.rpt \
                   -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1} message]} {
      break
    }
    set blocked [regexp -all -inline {DRT-1231[^\n]*?net (\S+)} $message]
    if {$try == 3 || ![llength $blocked]} {
      stage_fail "detailed route stopped: $message"
    }
    foreach {- name} $blocked {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    stage_note "detailed route stopped on [expr {[llength $blocked] / 2}] nets without pin access, their wires cleared"
  }
  set_thread_count $::thread_count
  set violations 0
  if {[file exists $report_dir/${tag}_drc.rpt]} {
    set channel [open $report_dir/${tag}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  if {$violations} {
    stage_fail "$violations routing violations left, see $report_dir/${tag}_drc.rpt"
  }
  stage_note "routed with no violations"
}

# The nets of the given instances, as a dictionary by name.
proc instance_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Hold every net and cell outside a later round against the repairs on the
# routes, and return them for release_held. A round on the routed ECO
# database repairs the whole design. A later round repairs its own cells and
# nets, and old cells on paths that miss setup or hold on the extracted
# routes, with their output nets; the rest met timing after the round before
# and keeps its cells.
proc hold_outside_round {round_cells} {
  set scope [string trim [join [read_lines $::stage_dir/round_scope.txt]]]
  if {$scope eq "design"} {
    stage_note "repairs on the routes act on the whole design"
    return {}
  }
  if {$scope ne "round"} {
    stage_fail "unknown repair scope '$scope' in $::stage_dir/round_scope.txt"
  }
  set block [ord::get_db_block]
  set free_insts [dict create]
  foreach inst $round_cells {
    dict set free_insts [$inst getName] 1
  }
  set free_nets [instance_nets $round_cells]
  set failing 0
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set cells [get_cells -quiet -of_objects [get_property $point pin]]
        if {![llength $cells]} {
          continue
        }
        set inst [$block findInst [get_full_name $cells]]
        if {$inst eq "NULL" || [dict exists $free_insts [$inst getName]] || [[$inst getMaster] isBlock]
            || [[$inst getMaster] isSequential]} {
          continue
        }
        dict set free_insts [$inst getName] 1
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set free_nets [[$iterm getNet] getName] [$iterm getNet]
          }
        }
        incr failing
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set held_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
      incr held_cells
    }
  }
  stage_note "repairs on the routes act on [dict size $free_insts] cells of the round or of failing paths\
    ($failing old), [expr {[llength $held] - $held_cells}] nets and $held_cells cells held"
  return $held
}

proc release_held {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Signal nets of two pins or more without wires, such as those whose wires a
# repair took away although it kept none of its changes (GRT-1347), so that
# they are routed again with the changed ones
proc unwired_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    dict set nets [$net getName] $net
  }
  if {[dict size $nets]} {
    stage_note "[dict size $nets] nets without wires after the repair: [lrange [dict keys $nets] 0 4]"
  }
  return $nets
}
