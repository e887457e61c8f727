# Functional ECO: placement of the new cells

source flow/settings.tcl
source flow/common.tcl
source flow/feco_common.tcl
load_corner_stage 1_feco_netlist
set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir
set snapshot [placement_snapshot]
set added [feco_cells 1_feco_netlist]

# place the new cells timing driven, every other cell held
# The placer starts from the places beside their connections and spreads
# the new cells into the free sites around them.
estimate_parasitics -placement
lock_others $added {
  global_placement -incremental -timing_driven -density $place_density -skip_io
  detailed_placement
  optimize_mirroring
}
check_placement -verbose
check_supplies
check_grid

# count what moved
set moved 0
set travel 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} {
    continue
  }
  set was [dict get $snapshot $name]
  if {[lrange $was 1 2] ne [$inst getOrigin]} {
    if {[lsearch -exact $added $inst] < 0} {
      incr moved
    }
  }
}
if {$moved} {
  stage_fail "$moved cells outside the patch moved"
}
foreach inst $added {
  lassign [dict get $snapshot [$inst getName]] - x y
  lassign [$inst getOrigin] nx ny
  set travel [expr {$travel + abs($nx - $x) + abs($ny - $y)}]
}
stage_note [format "%d new cells placed, %.1f um from their first places on average, no other cell moved" \
  [llength $added] [expr {[microns $travel] / max(1, [llength $added])}]]

save_feco_cells 2_feco_place $added
save_feco_nets 2_feco_place [feco_nets 1_feco_netlist]
save_stage 2_feco_place
