# Shared stage steps

proc stage_note {text} {
  puts "-- $text"
}

proc stage_fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc read_slow_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Both corners carry every Vt, and the macros' typical view in each.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc apply_layer_settings {} {
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Read the SDC into a log of its own. A warning there is most often a name
# that matches nothing, which would silently drop a constraint. The timing
# graph is built during the read, and with both corners loaded the fast
# Liberty's extra XOR and XNOR arcs are noted then (STA-1122). That note
# concerns the library and is let through.
proc read_constraints {} {
  if {![file readable $::sdc_file]} {
    stage_fail "constraints $::sdc_file cannot be read"
  }
  set log $::stage_dir/sdc_read.log
  log_begin $log
  read_sdc $::sdc_file
  log_end
  set text [read [set channel [open $log]]]
  close $channel
  set warnings {}
  foreach line [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} $text] {
    if {![string match {*STA-1122*} $line]} {
      lappend warnings $line
    }
  }
  if {[llength $warnings]} {
    puts [join $warnings \n]
    stage_fail "[llength $warnings] warnings while reading $::sdc_file"
  }
  stage_note "constraints read from $::sdc_file with no warnings"
}

# Fail on every finding of the timer's setup check. The one exception is an
# asynchronous input that the SDC bounds by set_max_delay alone, which has
# no input delay by design.
proc check_constraints {} {
  set report $::stage_dir/check_setup.rpt
  check_setup -verbose > $report
  set blocks {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(?:Warning|Error)} $line]} {
      lappend blocks [list $line {}]
    } elseif {[string trim $line] ne "" && [llength $blocks]} {
      lset blocks end 1 [concat [lindex $blocks end 1] [string trim $line]]
    }
  }
  close $channel
  set faults {}
  foreach block $blocks {
    lassign $block header items
    set allowed [string match "*missing set_input_delay*" $header]
    foreach item $items {
      if {$item ni $::asynchronous_inputs} {
        set allowed 0
      }
    }
    if {!$allowed} {
      lappend faults "$header [lrange $items 0 9]"
    }
  }
  if {[llength $faults]} {
    puts [join $faults \n]
    stage_fail "check_setup findings, see $report"
  }
  stage_note "check_setup clean, asynchronous inputs $::asynchronous_inputs aside"
}

# A speed grade's SDC sets its period and sources the functional SDC, so the
# text of every project file that it sources is read too.
proc constraint_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {line sourced} [regexp -all -inline -line {^source (constraints/\S+)$} $text] {
    append text \n [constraint_text $sourced]
  }
  return $text
}

# scan_en is held by case analysis in the functional mode, and the timer then
# gives its whole buffer tree no slew. The tree switches at every change of
# mode, and sign-off judges its slews, so repair and limit checks run with the
# port free and the mode's level is put back afterwards. The level comes from
# the mode's SDC. The shift mode leaves the port free and times it.
proc scan_enable_level {} {
  set text [constraint_text $::sdc_file]
  set pattern "^set_case_analysis (\\d) \\\[get_ports $::scan_enable_port\\\]"
  if {![regexp -line $pattern $text -> level]} {
    if {$::sdc_file ne $::shift_sdc_file} {
      stage_fail "$::sdc_file sets no case analysis on $::scan_enable_port"
    }
    return ""
  }
  return $level
}

proc with_scan_enable_free {body} {
  set level [scan_enable_level]
  set port [get_ports $::scan_enable_port]
  if {$level ne ""} {
    unset_case_analysis $port
  }
  set code [catch {uplevel 1 $body} result options]
  if {$level ne ""} {
    set_case_analysis $level $port
  }
  return -options $options $result
}

# ECO steps on a routed database

# Extract the routed wires with the kit's rules, one file read for each
# corner.
proc extract_routed {tag} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::stage_dir/$tag.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::stage_dir/$tag.spef
  }
}

# Extract, summarize the slacks and count the pins over a slew, load or
# fanout limit, with scan_en free.
proc time_routes {tag} {
  extract_routed $tag
  timing_summary $tag
  set file $::stage_dir/reports/${tag}_limits.rpt
  with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  }
  set channel [open $file]
  set count [regexp -all -line {\(VIOLATED\)\s*$} [read $channel]]
  close $channel
  return $count
}

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $snapshot
}

# Legalize an edit with every cell of the snapshot that kept its master
# locked, so that only new and resized cells move.
proc legalize_edit {snapshot} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Write every instance added, resized or moved since the snapshot, and
# every one removed, to the report; return the first group.
proc changed_instances {snapshot report} {
  set block [ord::get_db_block]
  set changed {}
  set present [dict create]
  set channel [open $report w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {![dict exists $snapshot $name]} {
      lappend changed $inst
      puts $channel "added $name $now"
    } elseif {[dict get $snapshot $name] ne $now} {
      lappend changed $inst
      puts $channel "changed $name [dict get $snapshot $name] -> $now"
    }
  }
  set removed 0
  dict for {name was} $snapshot {
    if {![dict exists $present $name]} {
      puts $channel "removed $name $was"
      incr removed
    }
  }
  close $channel
  set ::removed_instances $removed
  return $changed
}

# Route the nets of the changed instances again, inside the incremental
# global route that the caller opened, and fail on any router violation.
proc reroute_instances {insts tag} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  stage_note "[dict size $nets] nets to route again, $destroyed of them had wires"
  global_connect
  check_supplies
  set report_dir $::stage_dir/reports
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$tag.rpt
  set_thread_count $::route_thread_count
  detailed_route -output_drc $report_dir/${tag}_drc.rpt \
    -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1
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
  stage_note "routed again with no violations"
}

# A synchronizer stage is known by its name, which synthesis keeps
# (kept_register_patterns).
proc is_synchronizer_stage {name} {
  foreach pattern $::kept_register_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Hold every macro inside the core, on the manufacturing grid, fixed and
# clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMax] > [$near xMin] && [$near xMax] > [$box xMin]
          && [$box yMax] > [$near yMin] && [$near yMax] > [$box yMin]} {
        puts "macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    stage_fail "$faults macro placement faults"
  }
  stage_note "[llength $macros] macros fixed, inside the core, on grid and apart"
}

# Every supply pin must sit on a supply net.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 20] \n]
    stage_fail "[llength $open] supply pins are unconnected"
  }
  stage_note "every supply pin connected"
}

# Each supply net must reach every placed cell and macro. Cells between
# global and detailed placement stand off the rails, so this waits for a
# legal placement.
proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::stage_dir/grid_$net.rpt} message]} {
      stage_fail "check_power_grid on $net: $message, see $::stage_dir/grid_$net.rpt"
    }
  }
  stage_note "VDD and VSS grids connected"
}

proc load_stage {name} {
  set_thread_count $::thread_count
  read_slow_libraries
  read_db $::stage_dir/$name.odb
  read_constraints
  apply_layer_settings
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
  stage_note "saved $::stage_dir/$name.odb"
}

# Load a stage at both corners. Behind the tree the port budgets count from
# the registers' mean clock arrival, which the SDC finds only with
# ::clock_tree_built set.
proc load_corner_stage {name {tree_built 1}} {
  set_thread_count $::thread_count
  read_corner_libraries
  read_db $::stage_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_constraints
  apply_layer_settings
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc write_text {file text} {
  set channel [open $file w]
  puts $channel $text
  close $channel
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock net back through buffers, inverters and clock gates to the
# port that feeds it, or return an empty name.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB[0-9]|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sum the endpoint slacks of one path group at one corner: worst, total
# negative and failing count.
proc endpoint_slacks {file delay corner group} {
  report_checks -path_delay $delay -corner $corner -path_group $group -group_path_count 100000 \
    -endpoint_path_count 1 -format end > $file
  set worst ""
  set total 0.0
  set failing 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $channel
  return [list $worst $total $failing]
}

# Write setup and hold by corner and path group. The scan ports get a group
# of their own, because their budgets are shift-mode budgets that the
# functional clock cannot meet.
proc timing_summary {tag} {
  set directory $::stage_dir/reports
  file mkdir $directory
  group_path -name scan_ports -from [get_ports {scan_in*}]
  group_path -name scan_ports -to [get_ports {scan_out*}]
  set summary [open $directory/${tag}_timing.rpt w]
  puts $summary [format "%-6s %-6s %-11s %10s %12s %8s" corner check group "WNS (ps)" "TNS (ps)" failing]
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      foreach group {clk hclk scan_ports} {
        lassign [endpoint_slacks $directory/${tag}_${corner}_${check}_$group.rpt $delay $corner $group] \
          worst total failing
        if {$worst eq ""} {
          continue
        }
        set line [format "%-6s %-6s %-11s %10.1f %12.1f %8d" $corner $check $group $worst $total $failing]
        puts $summary $line
        stage_note $line
      }
    }
  }
  close $summary
  report_design_area
}
