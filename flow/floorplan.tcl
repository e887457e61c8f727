# Floorplan

source flow/settings.tcl
source flow/common.tcl
file mkdir $stage_dir
set_thread_count $thread_count

# read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_libraries
if {![file readable $netlist_file]} {
  stage_fail "netlist $netlist_file cannot be read"
}
read_verilog $netlist_file
link_design $design_top
read_constraints
check_constraints

# measure cells and macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
stage_note [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# place the fixed outline
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set height_step [expr {$row_group * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
stage_note [format "core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
if {abs($core_height / $height_step - round($core_height / $height_step)) > 1e-6
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  stage_fail "core $core_width x $core_height um is off the site and row grid"
}

# check that the bank row and the register files fit
set bank_width [microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height [microns [[[ord::get_db] findMaster $bank_master] getHeight]]
set regfile_width [microns [[[ord::get_db] findMaster $regfile_master] getWidth]]
set regfile_height [microns [[[ord::get_db] findMaster $regfile_master] getHeight]]
set row_length [expr {8 * $bank_width + 4 * $bank_channel + 3 * $bank_back_gap}]
set end_room [expr {($core_width - $row_length) / 2}]
if {$end_room < $regfile_width + 4 * $macro_halo} {
  stage_fail [format "core width %.1f um leaves %.1f um beside the bank row" $core_width $end_room]
}
if {$core_height < $bank_height + 2 * $regfile_height} {
  stage_fail [format "core height %.1f um is below the bank and register file stack" $core_height]
}

# make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_layer_settings
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# order the banks by their number
set banks [find_macros $bank_master]
if {[llength $banks] != 8} {
  stage_fail "expected 8 instances of $bank_master, found [llength $banks]"
}
# The bank number is the one index in the instance path that runs over 0 to 7
# across the eight banks, whatever the generate block is called.
set indices [lmap inst $banks { regexp -all -inline {[0-9]+} [$inst getName] }]
set bank_index -1
for {set position 0} {$position < [llength [lindex $indices 0]]} {incr position} {
  set column [lmap numbers $indices { lindex $numbers $position }]
  if {[lsort -integer $column] eq {0 1 2 3 4 5 6 7}} {
    set bank_index $position
    break
  }
}
if {$bank_index < 0} {
  stage_fail "no index in the bank paths counts 0 to 7: [lmap inst $banks { $inst getName }]"
}
set ordered {}
foreach inst $banks numbers $indices {
  lappend ordered [list [lindex $numbers $bank_index] $inst]
}
set banks [lmap pair [lsort -integer -index 0 $ordered] { lindex $pair 1 }]

# place the banks in facing pairs along the north edge
# The west bank of each pair is mirrored so that both face the channel
# between them, and the pairs stand back to back.
proc snap_up {value origin step} {
  return [expr {$origin + $step * ceil(($value - $origin) / $step - 1e-6)}]
}
set bank_y [expr {$core_uy - $bank_height}]
set x [snap_up [expr {$core_lx + ($core_width - $row_length) / 2}] $core_lx $site_width]
set bank_number 0
foreach inst $banks {
  if {$bank_number % 2 == 0} {
    set orientation MY
    set gap $bank_channel
  } else {
    set orientation R0
    set gap $bank_back_gap
  }
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation -exact
  stage_note [format "bank %d %s at %.3f %.3f %s" $bank_number [$inst getName] $x $bank_y $orientation]
  set x [snap_up [expr {$x + $bank_width + $gap}] $core_lx $site_width]
  incr bank_number
}

# stack the register files at the east edge, pins west
# Their origin steps by the M4 pitch (0.048 um) so that their pins stay on track.
set regfiles [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
  [find_macros $regfile_master]]
if {[llength $regfiles] != 2} {
  stage_fail "expected 2 instances of $regfile_master, found [llength $regfiles]"
}
set m4_pitch 0.048
set regfile_x [expr {$core_lx + $site_width * floor(($core_ux - $regfile_width - $core_lx) / $site_width)}]
set regfile_y [expr {$m4_pitch * floor(($core_uy - $regfile_height) / $m4_pitch)}]
foreach inst $regfiles {
  place_macro -macro_name [$inst getName] -location [list $regfile_x $regfile_y] -orientation R0 -exact
  stage_note [format "register file %s at %.3f %.3f R0" [$inst getName] $regfile_x $regfile_y]
  set regfile_y [expr {$m4_pitch * floor(($regfile_y - $regfile_gap - $regfile_height) / $m4_pitch)}]
}
check_macros

# block the gaps behind the pairs and between the register files
# The bank channels stay open to cells, because each bank's slice belongs
# next to its pins. The global placer treats a partial blockage as a full
# one, so the channels carry none.
set boxes [lmap inst $banks { $inst getBBox }]
for {set number 1} {$number < 7} {incr number 2} {
  set west [lindex $boxes $number]
  set east [lindex $boxes [expr {$number + 1}]]
  create_blockage -region [list \
    [microns [$west xMax]] [microns [$west yMin]] [microns [$east xMin]] $core_uy]
}
set regfile_boxes [lmap inst $regfiles { $inst getBBox }]
create_blockage -region [list \
  $regfile_x [microns [[lindex $regfile_boxes end] yMax]] \
  $core_ux [microns [[lindex $regfile_boxes 0] yMin]]]

# cut the rows around the macros and insert the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# check every row segment for tap reach
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend row_taps $x
      }
    }
  }
  set reach [dbu $tap_reach]
  set covered_to [$box xMin]
  set covered [llength $row_taps]
  foreach x [lsort -integer $row_taps] {
    if {$x - $reach > $covered_to} {
      set covered 0
    }
    set covered_to [expr {max($covered_to, $x + $reach)}]
  }
  if {$covered_to < [$box xMax]} {
    set covered 0
  }
  if {!$covered} {
    puts "row [$row getName] from [microns [$box xMin]] to [microns [$box xMax]] at [microns [$box yMin]] lacks taps"
    incr short_rows
  }
}
if {$short_rows} {
  stage_fail "$short_rows rows have cells beyond $tap_reach um of a tap"
}
stage_note "[llength [$block getRows]] rows, each site within $tap_reach um of a tap"

# place the pins by interface
# The north edge is taken by the banks, and the register files close the
# east edge behind them. rst_n enters beside clk, because the reset
# synchronizer runs on clk and its output fans out to the whole clk domain.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    stage_fail "no port matches $patterns"
  }
  return $names
}
proc edge_span {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}
set regfile_low [microns [[lindex $regfile_boxes end] yMin]]
set east_top [expr {$regfile_low - $macro_halo}]
set east_band [expr {($east_top - $core_ly) / 3}]
set_io_pin_constraint -pin_names [port_names {lk_*}] \
  -region [edge_span left [expr {0.54 * $die_height}] [expr {0.94 * $die_height}]]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region [edge_span left [expr {0.48 * $die_height}] [expr {0.52 * $die_height}]]
set_io_pin_constraint -pin_names [port_names {fn_*}] \
  -region [edge_span left [expr {0.06 * $die_height}] [expr {0.46 * $die_height}]]
set_io_pin_constraint -pin_names [port_names {mi_*}] \
  -region [edge_span right [expr {$east_top - $east_band}] $east_top]
set_io_pin_constraint -pin_names [port_names {bi_*}] \
  -region [edge_span right [expr {$east_top - 2 * $east_band}] [expr {$east_top - $east_band}]]
set_io_pin_constraint -pin_names [port_names {mo_*}] \
  -region [edge_span right $core_ly [expr {$east_top - 2 * $east_band}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region [edge_span bottom [expr {0.08 * $die_width}] [expr {0.30 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {hclk hresetn}] \
  -region [edge_span bottom [expr {0.33 * $die_width}] [expr {0.37 * $die_width}]]
set_io_pin_constraint -pin_names [port_names {ahb_*}] \
  -region [edge_span bottom [expr {0.40 * $die_width}] [expr {0.85 * $die_width}]]
place_pins -hor_layers $pin_layer_vertical_edges -ver_layers $pin_layer_horizontal_edges \
  -exclude top:* -exclude [edge_span right $east_top $die_height] \
  -min_distance 2 -min_distance_in_tracks

# save the floorplan
check_macros
save_stage 1_floorplan
write_def $stage_dir/1_floorplan.def
stage_note "floorplan done"
