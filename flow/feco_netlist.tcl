# Functional ECO: the patch in the netlist

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl
load_corner_stage 0_eco
set block [ord::get_db_block]
set database [ord::get_db]
set report_dir $stage_dir/reports
file mkdir $report_dir
set edits_file [setting_from_env FECO_EDITS $stage_dir/patch/edits.txt]

# make room for the new cells
remove_fillers
set snapshot [placement_snapshot]
write_text $stage_dir/feco_snapshot.txt $snapshot
set moved_pin_nets {}

# hook the new scan inputs on a tie-low net until they are stitched
set hook_net [odb::dbNet_create $block feco_scan_hook]
set hook_tie [odb::dbInst_create $block [$database findMaster TIELOx1_ASAP7_75t_R] feco_scan_hook_tie]
[$hook_tie findITerm L] connect $hook_net

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    stage_fail "net $name is missing"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_fail "instance $inst_name has no pin $pin"
  }
  return $iterm
}

# apply the edits in order
set added {}
set clock_pins {}
set enable_pins {}
set removed {}
set swept {}
set endpoints {}
set counts [dict create]
foreach line [read_lines $edits_file] {
  set words [split $line " "]
  set kind [lindex $words 0]
  dict incr counts $kind
  switch -- $kind {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      lassign $words - name master_name unit
      set master [$database findMaster $master_name]
      if {$master eq "NULL"} {
        stage_fail "no master $master_name for $name"
      }
      if {$master_name in $banned_cells} {
        stage_fail "$name would be the banned cell $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        stage_fail "instance $name could not be made"
      }
      lappend added $inst
    }
    connect {
      lassign $words - inst_name pin net_name
      move_pin [find_iterm $inst_name $pin] [find_net $net_name]
    }
    clock {
      lassign $words - inst_name pin source
      lappend clock_pins [list [find_iterm $inst_name $pin] $source]
    }
    scan_enable {
      lassign $words - inst_name pin
      lappend enable_pins [find_iterm $inst_name $pin]
    }
    scan_in {
      lassign $words - inst_name pin
      [find_iterm $inst_name $pin] connect $hook_net
    }
    remove {
      lappend removed [find_inst [lindex $words 1]]
    }
    sweep {
      lappend swept [find_inst [lindex $words 1]]
    }
    endpoint {
      lappend endpoints [lrange $words 1 2]
    }
    default {
      stage_fail "unknown edit '$line' in $edits_file"
    }
  }
}
stage_note "edits read from $edits_file: $counts"

# take removed registers off their chains
# The next link's scan input takes the removed flop's scan input, so the
# chain closes over the gap. A link that starts with a hold buffer, as on a
# round before, takes it at that buffer's input. Other loads of the output
# must be swept.
foreach inst $removed {
  set si_net [[$inst findITerm SI] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  if {$qn_net ne "NULL"} {
    foreach iterm [$qn_net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || [lsearch -exact $swept $load] >= 0 || [lsearch -exact $removed $load] >= 0} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_* [$load getName]]
          || [regexp {^(BUF|HB[0-9])} [[$load getMaster] getName]]} {
        move_pin $iterm $si_net
      } else {
        stage_fail "removed register [$inst getName] still drives [$load getName]"
      }
    }
  }
}

# sweep the logic left without loads
foreach inst $swept {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [lsearch -exact $swept [$load getInst]] < 0
            && [lsearch -exact $removed [$load getInst]] < 0} {
          stage_fail "swept cell [$inst getName] still drives [[$load getInst] getName]"
        }
      }
    }
  }
}
foreach inst [concat $swept $removed] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend moved_pin_nets [[$iterm getNet] getName]
    }
  }
}
foreach inst [concat $swept $removed] {
  odb::dbInst_destroy $inst
}
stage_note "[llength $added] cells added, [llength $swept] swept, [llength $removed] registers removed"

# hang the clock pins on their roots until the clock stage
# A pin whose clock is a port goes on the port's net, one behind a new
# clock gate on that gate's output.
foreach entry $clock_pins {
  lassign $entry iterm source
  lassign [split $source :] kind name
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } elseif {$kind eq "gclk"} {
    set net [[find_iterm $name GCLK] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[string map {\\ "" [ _ ] _ . _} $name]_gclk"]
      [find_iterm $name GCLK] connect $net
    }
  } else {
    stage_fail "clock source $source of [[$iterm getInst] getName] is no port or clock gate"
  }
  $iterm connect $net
}

# The scan enables stay open until the stitch, which puts each on the
# nearest net of scan_en's tree.
write_text $stage_dir/feco_scan_enables.txt [join [lmap iterm $enable_pins {
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \n]
stage_note "[llength $clock_pins] clock pins hooked, [llength $enable_pins] scan enables left for the stitch"

# The pins that end the patch's paths are timed at placement.
write_text $stage_dir/feco_endpoints.txt [join $endpoints \n]

# check the connections
set open {}
set open_enables [dict create]
foreach iterm $enable_pins {
  dict set open_enables $iterm 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL" && ![dict exists $open_enables $iterm]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  puts [join [lrange $open 0 20] \n]
  stage_fail "[llength $open] pins of new cells are open"
}
set undriven {}
set empty {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads && $drivers != 1} {
    lappend undriven "[$net getName] ($drivers drivers)"
  }
  if {!$loads && !$drivers} {
    lappend empty $net
  }
}
foreach net $empty {
  odb::dbNet_destroy $net
}
if {[llength $undriven]} {
  puts [join [lrange $undriven 0 20] \n]
  stage_fail "[llength $undriven] nets with loads have no single driver"
}
stage_note "every new pin connected, every net with loads driven once"

# swap every synchronizer stage to LVT in place
# The stages keep their pin shapes, so their wires stay as routed.
set stages 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_synchronizer_stage [$inst getName]] || ![string match DFFHQN* $master_name]} {
    continue
  }
  set twin_name [regsub {_ASAP7_75t_\w+$} $master_name _ASAP7_75t_L]
  if {$twin_name ne $master_name} {
    $inst swapMaster [$database findMaster $twin_name]
  }
  incr stages
}
stage_note "$stages synchronizer stages are LVT"

# place the new cells beside their connections
global_connect
lappend added $hook_tie
set unplaced [place_near_connections $added]
stage_note "[llength $added] new cells put beside their connections, $unplaced in the middle of the core"
save_feco_cells 1_feco_netlist $added

# report and save
save_feco_nets 1_feco_netlist $moved_pin_nets
set changed [changed_instances $snapshot $report_dir/feco_netlist_changes.rpt]
stage_note "[llength $changed] instances added or changed, $removed_instances removed"
check_supplies
save_stage 1_feco_netlist
