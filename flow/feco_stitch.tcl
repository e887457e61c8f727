# Functional ECO: scan enables and chains of the new registers

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl
load_corner_stage 3_feco_clock
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set added [feco_cells 3_feco_clock]

# put each new scan enable on the scan_en net of the nearest scan flop
# Repair sizes the tree for the new loads, with the port free.
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend flops $inst
  }
}
set enables 0
set moved_pin_nets {}
foreach line [read_lines $stage_dir/feco_scan_enables.txt] {
  if {$line eq ""} {
    continue
  }
  lassign $line inst_name pin
  set inst [find_inst $inst_name]
  lassign [center_of $inst] x y
  set near [nearest $flops $x $y]
  move_pin [$inst findITerm $pin] [[$near findITerm SE] getNet]
  incr enables
}
stage_note "$enables scan enables put on scan_en's tree"

# A chain link passes buffers, inverters and the AND gates that hold the
# scan ports with scan_en.
proc is_link {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal]} {
    return 0
  }
  if {[regexp {^(BUF|HB[0-9]|INV)} $master]} {
    return 1
  }
  return [expr {[string match scan_out_*_gate [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
}

# the next scan input or scan output gate behind a net
proc chain_successor {net} {
  set found {}
  set front [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next_front {}
    foreach current $front {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found $iterm
        } elseif {[string match scan_out_*_gate [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
          lappend found $iterm
        } elseif {[is_link $iterm]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_front $output
          }
        }
      }
    }
    set front $next_front
  }
  if {[llength $found] != 1} {
    stage_fail "a chain link from [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# trace the chains from their ports
# Each chain is a list of the scan inputs in order, ending with the input of
# its scan_out gate.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set gate [find_inst "scan_in_${chain}_gate"]
  set net [[$gate findITerm Y] getNet]
  set pins {}
  while 1 {
    set iterm [chain_successor $net]
    lappend pins $iterm
    set inst [$iterm getInst]
    if {[string match scan_out_*_gate [$inst getName]]} {
      break
    }
    set net [[$inst findITerm QN] getNet]
    if {[llength $pins] > 20000} {
      stage_fail "chain $chain does not end"
    }
  }
  lappend chains $pins
}
set lengths [lmap pins $chains { expr {[llength $pins] - 1} }]
stage_note "chains before: $lengths"

# sort the new scan flops by clock domain
set new_flops {clk {} hclk {}}
set hook_net [$block findNet feco_scan_hook]
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne $hook_net} {
    stage_fail "new scan flop [$inst getName] is not on feco_scan_hook"
  }
  if {[is_synchronizer_stage [$inst getName]]} {
    stage_fail "synchronizer stage [$inst getName] is a scan flop"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $new_flops $port]} {
    stage_fail "new scan flop [$inst getName] traces to clock '$port'"
  }
  dict lappend new_flops $port $inst
}

proc chain_points {pins} {
  set points {}
  foreach iterm [lrange $pins 0 end-1] {
    lassign [center_of [$iterm getInst]] x y
    lappend points [list $x $y $iterm]
  }
  return $points
}

proc nearest_point {points x y} {
  set best ""
  set best_distance 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# order the new flops as runs that share a clock net
# Links between flops of one clock buffer have almost no skew, so each run
# takes its flops group by group, the groups from west to east, each as a
# serpentine of columns.
proc serpentine_points {points} {
  set points [lsort -integer -index 0 $points]
  set count [llength $points]
  set columns [expr {max(1, round(sqrt($count / 8.0)))}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lsort -integer -index 1 [lrange $points [expr {$column * $count / $columns}] \
      [expr {($column + 1) * $count / $columns - 1}]]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}$part
  }
  return $ordered
}

proc clock_runs {flops} {
  set groups [dict create]
  foreach inst $flops {
    lassign [center_of $inst] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $inst]
  }
  set order {}
  dict for {net points} $groups {
    set sum 0
    foreach point $points {
      incr sum [lindex $point 0]
    }
    lappend order [list [expr {$sum / [llength $points]}] $net]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $order] {
    foreach point [serpentine_points [dict get $groups [lindex $entry 1]]] {
      lappend ordered [lindex $point 2]
    }
  }
  return $ordered
}

# split the clk flops into one run for each of chains 0 to 6
# Each chain takes as many as bring it to the same length, so the chains
# stay within a flop of each other.
set main_chains [expr {$chain_count - 1}]
set clk_new [clock_runs [dict get $new_flops clk]]
set main_lengths [lrange $lengths 0 [expr {$main_chains - 1}]]
set total [expr "[join $main_lengths +] + [llength $clk_new]"]
set runs {}
set first 0
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set target [expr {($chain + 1) * $total / $main_chains - $chain * $total / $main_chains}]
  set take [expr {max(0, $target - [lindex $main_lengths $chain])}]
  if {$chain == $main_chains - 1} {
    set take [expr {[llength $clk_new] - $first}]
  }
  lappend runs [list $chain [lrange $clk_new $first [expr {$first + $take - 1}]]]
  incr first $take
}
lappend runs [list 7 [clock_runs [dict get $new_flops hclk]]]

# insert each run before the flop of its chain nearest to the run's start
# The first new flop takes that flop's scan input net, each next one the
# output of the one before, and that flop takes the last one's output.
set added_length 0.0
set stitched 0
foreach entry $runs {
  lassign $entry chain run
  if {![llength $run]} {
    continue
  }
  set pins [lindex $chains $chain]
  lassign [center_of [lindex $run 0]] x y
  lassign [nearest_point [chain_points $pins] $x $y] point distance
  set before [lindex $point 2]
  set position [lsearch -exact $pins $before]
  set net [$before getNet]
  set inserted {}
  foreach inst $run {
    set si [$inst findITerm SI]
    move_pin $si $net
    set net [[$inst findITerm QN] getNet]
    lappend inserted $si
    incr stitched
  }
  move_pin $before $net
  lset chains $chain [linsert $pins $position {*}$inserted]
  lassign [center_of [lindex $run end]] x y
  lassign [center_of [$before getInst]] bx by
  set added_length [expr {$added_length + [microns $distance] + [microns [expr {abs($bx - $x) + abs($by - $y)}]]}]
}
set lengths [lmap pins $chains { expr {[llength $pins] - 1} }]
stage_note [format "%d new flops stitched in %d runs, chains now %s, %.0f um of scan wire to and from the runs" \
  $stitched [llength $runs] $lengths $added_length]

save_feco_nets 4_feco_stitch [concat [feco_nets 3_feco_clock] $moved_pin_nets]

# remove the hook
if {[llength [$hook_net getITerms]] != 1} {
  stage_fail "feco_scan_hook still has [expr {[llength [$hook_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy [[lindex [$hook_net getITerms] 0] getInst]
odb::dbNet_destroy $hook_net
save_feco_cells 4_feco_stitch [feco_cells 3_feco_clock]

# check the balance of chains 0 to 6
set main_lengths [lrange $lengths 0 [expr {$main_chains - 1}]]
set longest [tcl::mathfunc::max {*}$main_lengths]
set shortest [tcl::mathfunc::min {*}$main_lengths]
if {$longest - $shortest > 0.1 * $longest} {
  stage_fail "chains 0 to [expr {$main_chains - 1}] run from $shortest to $longest flops"
}

# list the chains
set listing [open $stage_dir/scan_chains.txt w]
puts $listing "# chain length inversions scan_in scan_out"
puts $listing "# then one line a flop, from scan_in to scan_out: chain position instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pins [lindex $chains $chain]
  set length [expr {[llength $pins] - 1}]
  puts $listing "chain $chain $length $length scan_in\[$chain\] scan_out\[$chain\]"
  set position 0
  foreach iterm [lrange $pins 0 end-1] {
    puts $listing "$chain $position [[$iterm getInst] getName]"
    incr position
  }
}
close $listing

# The scan_en nets with new loads are repaired on their routes, with the
# other repairs.
save_stage 4_feco_stitch
