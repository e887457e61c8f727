# Chitose-SDH revision, reset evidence crossing

# The evidence request ends at a synchronizer, and the two evidence bits are
# held from the request until the acknowledge returns, so the hclk side reads
# them two or more hclk cycles after they settle. Bound the paths to one clk
# cycle and drop their hold checks, as for the released crossings.
set report_launch [get_cells {u_cdc.report_request* u_cdc.report_open* u_cdc.report_taken*}]
set report_capture [get_cells {u_cdc.u_report_req_sync.sync_stage1* u_regs.error* u_regs.ahb_rdata*}]
set_max_delay $clk_cycle_bound -ignore_clock_latency -from $report_launch -to $report_capture
set_false_path -hold -from $report_launch -to $report_capture

# The status copy is six bits wider for the queues' count, peak and full bit,
# held and taken as the released copy is.
set kept_capture [get_cells u_cdc.h_kept_status*]
set_max_delay $clk_cycle_bound -ignore_clock_latency -from [get_cells u_cdc.status_hold*] -to $kept_capture
set_false_path -hold -from [get_cells u_cdc.status_hold*] -to $kept_capture

# The acknowledge ends at a clk synchronizer.
set report_ack_launch [get_cells u_cdc.report_ack*]
set report_ack_capture [get_cells u_cdc.u_report_ack_sync.sync_stage1*]
set_max_delay $clk_cycle_bound -ignore_clock_latency -from $report_ack_launch -to $report_ack_capture
set_false_path -hold -from $report_ack_launch -to $report_ack_capture
