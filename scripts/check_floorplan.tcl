# Floorplan and scan check

source flow/settings.tcl

set placed_def [setting_from_env CHECK_DEF $stage_dir/5_detail_place.def]
set floorplan_def [setting_from_env CHECK_FLOORPLAN_DEF $stage_dir/1_floorplan.def]
set scan_state [setting_from_env CHECK_SCAN hooked]
set passed 0
set failed 0

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc give_up {what} {
  puts "FAIL read: $what"
  puts "$::passed passed, [expr {$::failed + 1}] failed"
  exit 1
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc layer_number {name} {
  if {![regexp {^M([0-9])$} $name -> number]} {
    give_up "layer $name is not a metal layer"
  }
  return $number
}

# read the views and the floorplan
puts "-- reading $floorplan_def and $placed_def"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  if {[catch {read_lef $lef} message]} {
    give_up "$lef: $message"
  }
}
foreach def [list $floorplan_def $placed_def] {
  if {![file readable $def]} {
    give_up "$def cannot be read"
  }
}
if {[catch {read_def $floorplan_def} message]} {
  give_up "$floorplan_def: $message"
}

# utilization at the floorplan
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $core_utilization) <= $utilization_band}] utilization \
  [format "%.1f%% of the core at the floorplan, target %.1f%% +- %.1f" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_band}]]

# read the placed layout
odb::dbChip_destroy [[ord::get_db] getChip]
if {[catch {read_def $placed_def} message]} {
  give_up "$placed_def: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# outline
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio - $core_aspect) <= 0.05 && [$die dx] > [$die dy]}] outline \
  [format "core %.2f x %.2f um, width over height %.3f, target %.2f with the long edges north and south" \
    [um [$core dx]] [um [$core dy]] $ratio $core_aspect]

# banks in facing pairs along the north edge
set banks {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $bank_master { lappend banks $inst } \
    $regfile_master { lappend regfiles $inst }
}
if {[llength $banks] != 8} {
  give_up "[llength $banks] instances of $bank_master, 8 expected"
}
set indices [lmap inst $banks { regexp -all -inline {[0-9]+} [$inst getName] }]
set bank_index -1
for {set position 0} {$position < [llength [lindex $indices 0]]} {incr position} {
  if {[lsort -integer [lmap numbers $indices { lindex $numbers $position }]] eq {0 1 2 3 4 5 6 7}} {
    set bank_index $position
    break
  }
}
if {$bank_index < 0} {
  give_up "no index in the bank paths counts 0 to 7"
}
set ordered {}
foreach inst $banks numbers $indices {
  lappend ordered [list [lindex $numbers $bank_index] $inst]
}
set banks [lmap pair [lsort -integer -index 0 $ordered] { lindex $pair 1 }]
set boxes [lmap inst $banks { $inst getBBox }]
set row_ok 1
set orient_ok 1
set order_ok 1
set gaps {}
for {set number 0} {$number < 8} {incr number} {
  set box [lindex $boxes $number]
  if {abs([um [$box yMax]] - $core_uy) > 0.048} {
    set row_ok 0
  }
  set expected [expr {$number % 2 == 0 ? "MY" : "R0"}]
  if {[[lindex $banks $number] getOrient] ne $expected} {
    set orient_ok 0
  }
  if {$number > 0} {
    set gap [expr {[um [$box xMin]] - [um [[lindex $boxes [expr {$number - 1}]] xMax]]}]
    if {$gap < 0} {
      set order_ok 0
    }
    lappend gaps [format %.3f $gap]
  }
}
result $row_ok bank_row "eight banks flush with the north edge of the core"
result $orient_ok bank_orientation \
  "even banks mirrored (FN, pins east), odd banks N (pins west): [lmap inst $banks { $inst getOrient }]"
set channel_ok $order_ok
foreach gap $gaps number {1 2 3 4 5 6 7} {
  if {$number % 2 == 1 && abs($gap - $bank_channel) > 0.5} {
    set channel_ok 0
  }
  if {$number % 2 == 0 && ($gap < 0 || $gap > $bank_back_gap + 0.2)} {
    set channel_ok 0
  }
}
result $channel_ok bank_pairs "banks 0 to 7 west to east, gaps $gaps um (channels $bank_channel, backs $bank_back_gap)"
set west_room [expr {[um [[lindex $boxes 0] xMin]] - $core_lx}]
set east_room [expr {$core_ux - [um [[lindex $boxes end] xMax]]}]
result [expr {abs($west_room - $east_room) <= 0.5}] bank_center \
  [format "%.2f um west and %.2f um east of a %.2f um row" $west_room $east_room \
    [expr {[um [[lindex $boxes end] xMax]] - [um [[lindex $boxes 0] xMin]]}]]

# register files at the east edge
set regfile_ok [expr {[llength $regfiles] == 2}]
foreach inst $regfiles {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || $core_ux - [um [$box xMax]] > 0.054 || [um [$box xMax]] > $core_ux} {
    set regfile_ok 0
  }
}
result $regfile_ok regfiles "[llength $regfiles] register files flush with the east edge, N, pins west"

# keep-outs around the macros
set macros [concat $banks $regfiles]
set halo [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
proc grown {box margin} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set keepouts [lmap inst $macros { grown [$inst getBBox] $halo }]
set intruders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts inst $macros {
    if {[overlaps $rect $keepout]} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
}
result [expr {![llength $intruders]}] keepout_rows \
  "no row within $macro_halo um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 3]" : ""}]"
set blocked 0
for {set number 1} {$number < 7} {incr number 2} {
  set gap [list [[lindex $boxes $number] xMax] [[lindex $boxes $number] yMin] \
             [[lindex $boxes [expr {$number + 1}]] xMin] [[lindex $boxes $number] yMax]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0
        && [$box xMin] <= [lindex $gap 0] && [$box xMax] >= [lindex $gap 2]} {
      incr blocked
      break
    }
  }
}
result [expr {$blocked == 3}] keepout_backs "$blocked of 3 gaps between the pairs under a placement blockage"

# pins by interface
set sides {lk_* west fn_* west clk west rst_n west mi_* east mo_* east bi_* east
           ahb_* south hclk south hresetn south scan_* south}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set box [$bterm getBBox]
  set side unplaced
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  }
  set expected ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set layer_expected [expr {$side in {west east} ? $pin_layer_vertical_edges : $pin_layer_horizontal_edges}]
  if {$side ne $expected || $layer ne $layer_expected} {
    lappend misplaced "$name on $side $layer"
  }
}
result [expr {$pin_count > 0 && ![llength $misplaced]}] pin_sides \
  "$pin_count signal pins on their edges and layers[expr {[llength $misplaced] ? ": [lrange $misplaced 0 5]" : ""}]"

# the inbound stream enters next to the register files
set heights {}
foreach bterm [$block getBTerms] {
  set prefix [lindex [split [$bterm getName] _] 0]
  if {$prefix in {mi mo bi}} {
    set box [$bterm getBBox]
    dict lappend heights $prefix [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set regfile_low [tcl::mathfunc::min {*}[lmap inst $regfiles { [$inst getBBox] yMin }]]
set means {}
foreach prefix {mi bi mo} {
  if {![dict exists $heights $prefix]} {
    give_up "no ${prefix}_ pins"
  }
  set values [dict get $heights $prefix]
  dict set means $prefix [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set top_stream [tcl::mathfunc::max {*}[dict get $heights mi]]
result [expr {[dict get $means mi] > [dict get $means bi] && [dict get $means mi] > [dict get $means mo]
              && $top_stream < $regfile_low}] stream_pins \
  [format "mi_ pins up to %.1f um, just below the register files at %.1f um, above bi_ and mo_" \
    [um $top_stream] [um $regfile_low]]

# routing layers
lassign [split $signal_layers -] signal_bottom signal_top
lassign [split $clock_layers -] clock_bottom clock_top
result [expr {$signal_bottom eq "M1" && $signal_top eq "M7" && [layer_number $clock_top] <= 7}] \
  layer_settings "signals on $signal_layers, clocks on $clock_layers"
set channel [open $placed_def]
set text [read $channel]
close $channel
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < $nets_start} {
  give_up "$placed_def has no NETS section"
}
set nets_section [string range $text $nets_start $nets_end]
set high {}
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M[0-9])} $nets_section] {
  if {[layer_number $layer] > 7 && $layer ni $high} {
    lappend high $layer
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[layer_number $layer] > 7 && $layer ni $high} {
          lappend high $layer
        }
      }
    }
  }
}
result [expr {![llength $high]}] signal_layers "no signal wire or pin above M7[expr {[llength $high] ? ": $high" : ""}]"

# scan flops and their hook or chains
proc is_kept {inst} {
  foreach pattern $::kept_register_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return [string match DFFASRHQN* [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}
# A chain link passes buffers, inverters and the AND gates that hold the
# scan ports with scan_en.
proc is_link {inst iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB[0-9]|INV)} $master]} {
    return 1
  }
  if {[regexp {^AND2} $master] && [[$iterm getMTerm] getName] eq "A"} {
    return [expr {[source_port [[$inst findITerm B] getNet]] eq $::scan_enable_port}]
  }
  return 0
}
# Follow a scan output through buffers, inverters and the scan enable
# gates, which repair may have branched, to the one scan input or scan_out
# port that it reaches. The result is {flop INST}, {port NAME}, or a fault.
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
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          lappend found [list flop $inst]
        } elseif {[is_link $inst $iterm]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_front $output
          }
        }
      }
    }
    set front $next_front
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return [list "[llength $found] successors" {}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# Follow a net back through buffers, clock gates and inverters to a port.
proc source_port {net} {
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
set scan_flops {}
set plain {}
set kept_scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set is_scan [string match SDFH* [$master getName]]
  if {[is_kept $inst]} {
    if {$is_scan} {
      lappend kept_scan [$inst getName]
    }
  } elseif {$is_scan} {
    lappend scan_flops $inst
  } else {
    lappend plain [$inst getName]
  }
}
result [expr {![llength $plain] && [llength $scan_flops]}] scan_swap \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops outside the synchronizers[expr {[llength $plain] ? ": [lrange $plain 0 3]" : ""}]"
result [expr {![llength $kept_scan]}] scan_synchronizers \
  "no synchronizer stage is a scan flop[expr {[llength $kept_scan] ? ": [lrange $kept_scan 0 3]" : ""}]"
set wrong_enable 0
foreach inst $scan_flops {
  if {[source_port [[$inst findITerm SE] getNet]] ne $scan_enable_port} {
    incr wrong_enable
  }
}
result [expr {!$wrong_enable}] scan_enable "$wrong_enable scan flops with SE not on $scan_enable_port"

if {$scan_state eq "hooked"} {
  set unhooked 0
  foreach inst $scan_flops {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || [$net getName] ne $scan_hook_net} {
      incr unhooked
    }
  }
  set tie [expr {[$block findNet $scan_hook_net] ne "NULL" ? [driver_of [$block findNet $scan_hook_net]] : ""}]
  set tied [expr {$tie ne "" && [string match TIELO* [[[$tie getInst] getMaster] getName]]}]
  result [expr {!$unhooked && $tied}] scan_hook \
    "chains not stitched yet: $unhooked scan flops off the tie-low net $scan_hook_net"
} elseif {$scan_state eq "stitched"} {
  set lengths {}
  set chain_faults {}
  set on_chain 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      lassign [chain_successor $net] kind next
      if {$kind eq "port"} {
        set end $next
        break
      }
      if {$kind ne "flop"} {
        set end "$kind at [$net getName]"
        break
      }
      if {[is_kept $next]} {
        lappend chain_faults "chain $chain passes [$next getName]"
      }
      set clock [source_port [[$next findITerm CLK] getNet]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend chain_faults "chain $chain ends at '$end'"
    }
    if {($chain == 7 && $clocks ne "hclk") || ($chain < 7 && "hclk" in $clocks)} {
      lappend chain_faults "chain $chain clocked by $clocks"
    }
    lappend lengths $length
    incr on_chain $length
  }
  set main [lrange $lengths 0 6]
  set longest [tcl::mathfunc::max {*}$main]
  set shortest [tcl::mathfunc::min {*}$main]
  result [expr {![llength $chain_faults] && $on_chain == [llength $scan_flops]}] scan_chains \
    "lengths $lengths, $on_chain of [llength $scan_flops] scan flops on chains[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
  result [expr {$longest > 0 && ($longest - $shortest) <= 0.1 * $longest}] scan_balance \
    "chains 0 to 6 from $shortest to $longest flops, within 10%"
} else {
  give_up "CHECK_SCAN is '$scan_state', not hooked or stitched"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
