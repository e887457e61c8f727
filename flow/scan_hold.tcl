# Hold repair in scan shift

source flow/settings.tcl
source flow/common.tcl

# hold scan_en high for the chain paths alone
# The functional paths were repaired in the functional mode, and the paths
# from scan_en itself, which the shift mode leaves free, are timed at
# sign-off with slack to spare. The level is set ahead of the mode's
# constraints, where the shift mode first held it, so that the port budgets
# and the repair, and with them the signed-off layout, stay as they were.
# A new layout reads the shift constraints as they are, and its repair
# takes in the paths from scan_en too.
if {$scan_hold_enable_free} {
  set sdc_file $shift_sdc_file
} else {
  set sdc_file $stage_dir/shift_chains.sdc
  write_text $sdc_file "set_case_analysis 1 \[get_ports $scan_enable_port\]\nsource $shift_sdc_file"
}
load_corner_stage 10_global_route

# repair hold on the routes with the shift constraints
# The functional constraints give the scan ports shift budgets against the
# 1 ns clock. Their setup fails there, so functional repair takes delay off
# those paths and stops hold repair on them. This stage comes after every
# functional repair, so that none undoes it.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/congestion_scan_hold.rpt
global_connect
check_placement -verbose
check_supplies

# report and save
estimate_parasitics -global_routing
timing_summary scan_hold
save_stage 11_scan_hold
