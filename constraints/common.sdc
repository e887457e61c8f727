# Chitose-SDH ports, derates and crossings

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file macros have a typical view only, so their cell
# delays get twice the margin of the standard cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# The clk port budgets and bounds are shares of the functional clk cycle,
# budget_period in ps, which the mode's SDC sets. External delays round up
# and bounds round down, so that no rounding gives the block more time than
# its share. At the released 1,000 ps every figure is a whole number.
set lookup_in_delay [expr {(35 * $budget_period + 99) / 100}]
set lookup_out_delay [expr {(30 * $budget_period + 99) / 100}]
set fence_in_delay [expr {(45 * $budget_period + 99) / 100}]
set fence_out_delay [expr {(30 * $budget_period + 99) / 100}]
set stream_in_delay [expr {(55 * $budget_period + 99) / 100}]
set stream_out_delay [expr {(50 * $budget_period + 99) / 100}]
set clk_cycle_bound $budget_period
set clk_half_cycle_bound [expr {$budget_period / 2}]

# lookup, west edge
set lookup_in [get_ports {lk_req_valid lk_req_addr[*] lk_req_txid[*]}]
set lookup_out [get_ports {lk_req_ready lk_rsp_valid lk_rsp_txid[*] lk_rsp_hit lk_rsp_core_mask[*] lk_rsp_wake[*]}]
set_input_delay {*}$clk_edge -max $lookup_in_delay $lookup_in
set_input_delay {*}$clk_edge -min 0 $lookup_in
set_output_delay {*}$clk_edge -max $lookup_out_delay $lookup_out
set_output_delay {*}$clk_edge -min 0 $lookup_out

# fence, west edge
set fence_in [get_ports {fn_alloc_valid fn_alloc_addr[*] fn_retire_valid fn_retire_addr[*]}]
set fence_out [get_ports fn_throttle]
set_input_delay {*}$clk_edge -max $fence_in_delay $fence_in
set_input_delay {*}$clk_edge -min 0 $fence_in
set_output_delay {*}$clk_edge -max $fence_out_delay $fence_out
set_output_delay {*}$clk_edge -min 0 $fence_out

# migration streams and back-invalidates, east edge
set stream_in [get_ports {mi_valid mi_data[*] mi_index[*] mi_last mo_ready bi_ready}]
set stream_out [get_ports {mi_ready mo_valid mo_data[*] mo_index[*] mo_last bi_valid bi_data[*] bi_index[*]}]
set_input_delay {*}$clk_edge -max $stream_in_delay $stream_in
set_input_delay {*}$clk_edge -min 0 $stream_in
set_output_delay {*}$clk_edge -max $stream_out_delay $stream_out
set_output_delay {*}$clk_edge -min 0 $stream_out

# scan chains 0 to 6 and the scan enable, south edge
set chain_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max 1600 $chain_in
set_input_delay {*}$clk_edge -min 0 $chain_in
set_output_delay {*}$clk_edge -max 1600 $chain_out
set_output_delay {*}$clk_edge -min 0 $chain_out

# AHB-Lite, its reset and scan chain 7, south edge
set ahb_in [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready hresetn scan_in[7]}]
set ahb_out [get_ports {ahb_rdata[*] ahb_readyout ahb_resp scan_out[7]}]
set_input_delay {*}$hclk_edge -max 1600 $ahb_in
set_input_delay {*}$hclk_edge -min 0 $ahb_in
set_output_delay {*}$hclk_edge -max 1600 $ahb_out
set_output_delay {*}$hclk_edge -min 0 $ahb_out

# reset synchronizer
set reset_pins [get_pins {u_rst_sync.u_stage1/SETN u_rst_sync.u_stage2/RESETN}]

# rst_n is asynchronous and has no budget at the port. Bound its path to the
# two synchronizer stages to half a clk cycle (500 ps at 1.0 GHz), and drop
# the hold check, which has no meaning for an asynchronous input.
set_max_delay $clk_half_cycle_bound -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rst_n] -to $reset_pins

# crossings, hclk to clk
set hclk_launch [get_cells {u_cdc.request* u_cdc.cmd_payload_hold* u_cdc.status_ack* u_cdc.u_clk_reset_sync.sync_stage2*}]
set clk_capture [get_cells {u_cdc.cmd_payload[* u_cdc.u_cmd_req_sync.sync_stage1* u_cdc.u_status_ack_sync.sync_stage1* u_cdc.u_clk_reset_echo_sync.sync_stage1*}]

# The request, acknowledge and reset lines end at synchronizers, and the
# command payload is held at least two clk cycles before it is taken. Bound
# the paths to one clk cycle (1,000 ps at 1.0 GHz) and drop their hold checks,
# which have no meaning between unrelated clocks.
set_max_delay $clk_cycle_bound -ignore_clock_latency -from $hclk_launch -to $clk_capture
set_false_path -hold -from $hclk_launch -to $clk_capture

# hresetn into clk
set host_reset_capture [get_cells u_cdc.u_host_reset_sync.sync_stage1*]

# hresetn also goes straight to a clk synchronizer. Its bound counts from the
# hclk edge, so it holds the port budget of 1600 ps, up to 400 ps of hclk
# insertion delay at the reference register and one clk cycle (3,000 ps in
# all at 1.0 GHz).
set_max_delay [expr {1600 + 400 + $clk_cycle_bound}] -ignore_clock_latency -from [get_ports hresetn] -to $host_reset_capture
set_false_path -hold -from [get_ports hresetn] -to $host_reset_capture

# crossings, clk to hclk
set clk_launch [get_cells {u_rst_sync.u_stage2 u_cdc.clk_reset_flag* u_cdc.cmd_ack* u_cdc.status_request* u_cdc.status_hold*}]
set hclk_capture [get_cells {u_cdc.h_status* u_cdc.seen_toggle* u_cdc.u_clk_reset_sync.sync_stage1* u_cdc.u_cmd_ack_sync.sync_stage1* u_cdc.u_status_req_sync.sync_stage1*}]

# The acknowledge, status request and clk reset end at synchronizers, and the
# status copy is held until its request has been acknowledged, which takes
# several hclk cycles. Bound the paths to one clk cycle and drop their hold
# checks, as above.
set_max_delay $clk_cycle_bound -ignore_clock_latency -from $clk_launch -to $hclk_capture
set_false_path -hold -from $clk_launch -to $hclk_capture
