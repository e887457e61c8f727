# Repair and detailed placement

source flow/settings.tcl
source flow/common.tcl
load_stage 4_global_place

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# A speed grade repairs setup here too, before the tree, where it has the
# whole row of cells to size and swap to a faster threshold: its paths leave
# synthesis with a few ps in hand, which the placed wires take.
if {$place_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin
}
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_grid
check_constraints

# save the placed layout
save_stage 5_detail_place
write_def $stage_dir/5_detail_place.def
write_verilog $stage_dir/5_detail_place.v
stage_note "wrote $stage_dir/5_detail_place.def and .v"
