# Scan chain stitching

source flow/settings.tcl
source flow/common.tcl
load_stage 5_detail_place
set block [ord::get_db_block]
set database [ord::get_db]

# free the scan-in hook
unset_dont_touch [get_nets $scan_hook_net]
set hook_net [$block findNet $scan_hook_net]
if {$hook_net eq "NULL"} {
  stage_fail "net $scan_hook_net is missing"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sort the scan flops by clock domain
set domains [dict create clk {} hclk {}]
set strays {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[is_synchronizer_stage [$inst getName]]} {
    stage_fail "synchronizer stage [$inst getName] is a scan flop"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    lappend strays "[$inst getName] ($port)"
    continue
  }
  lassign [center $inst] x y
  dict lappend domains $port [list $x $y $inst]
}
if {[llength $strays]} {
  puts [join [lrange $strays 0 20] \n]
  stage_fail "[llength $strays] scan flops trace to neither clk nor hclk"
}
set clk_flops [dict get $domains clk]
set hclk_flops [dict get $domains hclk]
stage_note "[llength $clk_flops] clk scan flops, [llength $hclk_flops] hclk scan flops"
if {![llength $hclk_flops] || [llength $clk_flops] < $chain_count - 1} {
  stage_fail "too few scan flops to fill $chain_count chains"
}

# order a region's flops as a serpentine of columns
# An even column count makes every chain start and end at the south side,
# where the scan ports are.
proc serpentine {flops} {
  set flops [lsort -real -index 0 $flops]
  set span [microns [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]]
  set columns [expr {max(2, 2 * round($span / (2 * $::scan_column_width)))}]
  set count [llength $flops]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set part [lsort -real -index 1 [lrange $flops $first $last]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    lappend ordered {*}[lmap flop $part { lindex $flop 2 }]
  }
  return $ordered
}

# split the clk flops into strips of equal count, west to east
set main_chains [expr {$chain_count - 1}]
set clk_flops [lsort -real -index 0 $clk_flops]
set chains {}
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set first [expr {$chain * [llength $clk_flops] / $main_chains}]
  set last [expr {($chain + 1) * [llength $clk_flops] / $main_chains - 1}]
  lappend chains [serpentine [lrange $clk_flops $first $last]]
}
lappend chains [serpentine $hclk_flops]

# find or make the net of a port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Take away the tie cells that hold a scan output low.
proc clear_output {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      stage_fail "scan output net [$net getName] has a load or driver [$inst getName]"
    }
  }
}

# gate a scan port with scan_en
# The scan ports carry their budgets of 1.6 ns in both modes, which no path
# of a 1 ns cycle meets. An AND with scan_en at each end of a chain makes the
# port paths constant under the functional case analysis, so they are timed
# in shift mode only, and scan_out stays low in functional mode as in the RTL.
set gate_master [$database findMaster $scan_port_gate]
set buffer_master [$database findMaster $scan_port_buffer]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
proc gate_scan_port {name input_net output_net near} {
  global block gate_master enable_net
  set gate [odb::dbInst_create $block $gate_master $name]
  [$gate findITerm A] connect $input_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $output_net
  lassign [$near getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# stitch each chain, scan_in to SI, QN to the next SI, the last QN to scan_out
set listing [open $stage_dir/scan_chains.txt w]
puts $listing "# chain length inversions scan_in scan_out"
puts $listing "# then one line a flop, from scan_in to scan_out: chain position instance"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set net [odb::dbNet_create $block "scan_in_${chain}_gated"]
  gate_scan_port "scan_in_${chain}_gate" [port_net "scan_in\[$chain\]"] $net [lindex $flops 0]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $hook_net} {
      stage_fail "[$inst getName] SI is not on $scan_hook_net"
    }
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }

  # The gate beside the last flop keeps the port wire off the functional
  # net. The port's own buffer goes in here, because the buffering of the
  # other ports passes over an output that case analysis holds constant.
  set out_net [port_net "scan_out\[$chain\]"]
  clear_output $out_net
  set gated_net [odb::dbNet_create $block "scan_out_${chain}_gated"]
  gate_scan_port "scan_out_${chain}_gate" $net $gated_net [lindex $flops end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set length [llength $flops]
  lappend lengths $length
  puts $listing "chain $chain $length $length scan_in\[$chain\] scan_out\[$chain\]"
  set position 0
  foreach inst $flops {
    puts $listing "$chain $position [$inst getName]"
    incr position
  }
  stage_note "chain $chain: $length flops from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $listing

# remove the hook
if {[llength [$hook_net getITerms]] != 1} {
  stage_fail "$scan_hook_net still has [expr {[llength [$hook_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy [[lindex [$hook_net getITerms] 0] getInst]
odb::dbNet_destroy $hook_net

# check the balance of chains 0 to 6
set main_lengths [lrange $lengths 0 [expr {$main_chains - 1}]]
set longest [tcl::mathfunc::max {*}$main_lengths]
set shortest [tcl::mathfunc::min {*}$main_lengths]
if {$longest - $shortest > 0.1 * $longest} {
  stage_fail "chains 0 to [expr {$main_chains - 1}] run from $shortest to $longest flops"
}
stage_note "chain lengths $lengths, listed in $stage_dir/scan_chains.txt"

# buffer the ports
# A buffer on every switching port keeps the port's wire and load off the
# logic. scan_en is held by case analysis in both modes and is left out.
buffer_ports -inputs -outputs -buffer_cell $scan_port_buffer
global_connect

# buffer scan_en at its port
# The buffer is held against repair, so that the port keeps the load of one
# small input at the south edge, as the other ports do, whatever tree the
# repairs build behind it.
set enable_box [[$block findBTerm $scan_enable_port] getBBox]
set enable_x [microns [expr {([$enable_box xMin] + [$enable_box xMax]) / 2}]]
set enable_y [microns [[$block getCoreArea] yMin]]
set enable_buffer [insert_buffer -net $scan_enable_port -buffer_cell $scan_port_buffer \
  -location [list $enable_x $enable_y] -buffer_name scan_en_port_buffer -net_name scan_en_port_buffered]
set_dont_touch [get_nets $scan_enable_port]
set_dont_touch $enable_buffer

# buffer scan_en's tree and the chain nets
# scan_en reaches every scan flop and clock gate. Case analysis hides it from
# repair, so it is lifted for this call. The estimate is taken in the same
# window, because a held net gets no wire from it, and repair would size the
# tree on pin loads alone.
with_scan_enable_free {
  estimate_parasitics -placement
  repair_design
}
global_connect
set enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
stage_note "$scan_enable_port drives $enable_loads pins after repair"

# hold the port nets
# Timing repair would otherwise move a late load, such as a clock gate's
# enable, ahead of the port buffer and leave the port meeting logic.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in {clk hclk}} {
    continue
  }
  $net setDoNotTouch 1
  incr held
}
stage_note "$held port nets held against repair"

# legalize and save
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_grid
save_stage 8_stitch
write_def $stage_dir/8_stitch.def
stage_note "wrote $stage_dir/8_stitch.def"
