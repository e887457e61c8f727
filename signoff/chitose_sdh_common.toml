# Chitose-SDH sign-off settings shared by every database; the modes are in
# signoff/chitose_sdh_modes.toml, or in a speed grade's own configuration

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by placement after global placement"

[[allow]]
what = "unread_input"
names = ["lk_req_addr[0]", "lk_req_addr[1]", "lk_req_addr[2]", "lk_req_addr[3]", "lk_req_addr[4]", "lk_req_addr[5]"]
reason = "a lookup is by line address; bits 5 to 0 select a byte within the line and are not used"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "a transfer is NONSEQ or SEQ alike for single-word registers, so only HTRANS[1] is read"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[3]", "ahb_wdata[6]", "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "reserved bits of COMMAND and ERROR; writes to them have no effect"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.u_stage1", "u_rst_sync.u_stage2"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.u_stage2"]
reason = "the clk domain's reset reaches the hclk side only through the crossing's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc.u_host_reset_sync.sync_stage1"]
reason = "hresetn is synchronous to hclk and reaches the clk side through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.clk_reset_flag", "u_cdc.u_clk_reset_sync.sync_stage2"]
reason = "the clk reset and its echo cross as levels through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.cmd_ack", "u_cdc.status_request", "u_cdc.status_ack"]
gated_by = ["u_cdc.clk_reset_flag", "u_cdc.u_clk_reset_sync.sync_stage2", "u_cdc.u_clk_reset_echo_sync.sync_stage2", "u_cdc.u_host_reset_sync.sync_stage2"]
reason = "four-phase request and acknowledge levels of the command and status crossings; both ends are cleared while either domain is in reset, through the synchronized resets"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cmd_payload_hold"]
to = ["u_cdc.cmd_payload"]
reason = "the command payload is held from before its request until the acknowledge returns, and is taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold", "u_cdc.status_hold_taken"]
to = ["u_cdc.h_status", "u_cdc.seen_toggle"]
reason = "the status copy is held until its acknowledge returns, and is taken on the synchronized status request"

