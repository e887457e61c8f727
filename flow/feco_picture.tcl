# Picture of the functional ECO's area

source flow/settings.tcl

# read the layout
set picture_def [setting_from_env PICTURE_DEF $stage_dir/final.def]
set picture_file [setting_from_env PICTURE_FILE $stage_dir/feco_area.png]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $picture_def
set block [ord::get_db_block]

# frame the registers and clock gates that the ECO's rounds added, 10 um
# around them
# The buffers of repair spread over the whole die, so they are left out of
# the frame.
set names {}
foreach cells_file [setting_from_env PICTURE_CELLS $stage_dir/1_feco_netlist.cells] {
  set channel [open $cells_file]
  lappend names {*}[split [string trim [read $channel]] \n]
  close $channel
}
set box {}
set found 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || !([[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]])} {
    continue
  }
  set bbox [$inst getBBox]
  set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {![llength $box]} {
    set box $edges
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
  }
  incr found
}
if {!$found} {
  puts "FAIL: none of the ECO's registers is in $picture_def"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {10 * $units}]
set area [list [expr {max([$die xMin], [lindex $box 0] - $margin) / double($units)}] \
  [expr {max([$die yMin], [lindex $box 1] - $margin) / double($units)}] \
  [expr {min([$die xMax], [lindex $box 2] + $margin) / double($units)}] \
  [expr {min([$die yMax], [lindex $box 3] + $margin) / double($units)}]]

# draw the area
# The resolution is in microns a pixel.
set picture_resolution [setting_from_env PICTURE_RESOLUTION 0.05]
save_image -area $area -resolution $picture_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $picture_file
if {![file exists $picture_file]} {
  puts "FAIL: no picture written to $picture_file"
  exit 1
}
puts "-- wrote $picture_file: [format {%.1f %.1f %.1f %.1f} {*}$area] um, framing $found new registers and clock gates"
