# Power grid

source flow/settings.tcl
source flow/common.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]

# connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# lay the bump array
# Bumps of each rail stand on a square pitch, and the other rail's bumps sit
# in the middle of each square. The array is centered on the die.
set half_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(($die_width - $bump_size) / $half_pitch)}]
set rows [expr {int(($die_height - $bump_size) / $half_pitch)}]
set first_column [expr {($die_width - $columns * $half_pitch) / 2}]
set first_row [expr {($die_height - $rows * $half_pitch) / 2}]
set bumps [open $stage_dir/bumps.txt w]
puts $bumps "# net x_um y_um size_um on M9"
for {set column 0} {$column <= $columns} {incr column} {
  for {set row 0} {$row <= $rows} {incr row} {
    if {($column + $row) % 2 == 0} {
      set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
      puts $bumps [format "%s %.3f %.3f %.1f" $net \
        [expr {$first_column + $column * $half_pitch}] [expr {$first_row + $row * $half_pitch}] $bump_size]
    }
  }
}
close $bumps
stage_note [format "bumps from %.3f %.3f on a %.1f um pitch, listed in %s" \
  $first_column $first_row $bump_pitch $stage_dir/bumps.txt]

# build the core grid
# M8 and M9 carry nothing but the supplies, so they run dense, with every
# bump over an M9 strap of its own rail. M7 only hops from M6 up to M8, and
# the straps take about 7, 7 and 10 percent of the tracks on M5, M6 and M7.
if {fmod($bump_pitch, $m9_pitch) > 1e-6 || abs(fmod($half_pitch, $m9_pitch) - $m9_pitch / 2) > 1e-6} {
  stage_fail "M9 strap pitch $m9_pitch does not line up with bumps on a $bump_pitch um pitch"
}
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch \
  -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {fmod($first_row - $core_ly, $m8_pitch)}] \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {fmod($first_column - $core_lx, $m9_pitch)}] \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# strap the macros
# M5 straps over each macro cross its M4 supply stripes and reach the M6
# straps of the core grid.
define_pdn_grid -name banks -macro -cells [list $bank_master] \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width $macro_m5_width -spacing 0.072 \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# The register files are only 8.4 um wide and sit in the corner farthest
# from the bumps' middle, and their whole current enters through a few short
# M4 stripes. Wider, denser M5 straps and M6 straps of their own over each one
# spread that current before it reaches the core grid.
define_pdn_grid -name regfiles -macro -cells [list $regfile_master] \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid regfiles -layer M5 -width $regfile_m5_width -spacing 0.072 \
  -pitch $regfile_m5_pitch -offset [expr {$regfile_m5_pitch / 2}]
add_pdn_stripe -grid regfiles -layer M6 -width $m6_width -spacing 0.096 \
  -pitch $regfile_m6_pitch -offset [expr {$regfile_m6_pitch / 2}]
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch $upper_cut_pitch
if {$regfile_m7_pitch > 0} {
  add_pdn_stripe -grid regfiles -layer M7 -width $m7_width -spacing [expr {$regfile_m7_pitch / 2 - $m7_width}] \
    -pitch $regfile_m7_pitch -offset [expr {$regfile_m7_pitch / 4}]
  add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch $upper_cut_pitch
}
pdngen

# count the M6 to M7 vias over each register file
foreach inst [find_macros $regfile_master] {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {![string match via6_7* [$via getName]]} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias < $regfile_m7_vias} {
      stage_fail "[$inst getName] has $vias $net vias from M6 to M7, fewer than $regfile_m7_vias"
    }
    stage_note "[$inst getName] reaches M7 on $net through $vias vias"
  }
}

# check the grid and the supply pins
check_supplies
check_grid
save_stage 2_grid
stage_note "grid done"
