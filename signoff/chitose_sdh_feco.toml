# Chitose-SDH revision chitose_sdh-feco
#
# The functional ECO on the ECO database, judged on the updated platform as
# that database is. The RTL is the released RTL with the patch in eco/, which
# make feco-src applies to a copy in build/feco/src.
include = ["signoff/chitose_sdh.limits.toml", "signoff/power_sources.toml", "signoff/chitose_sdh_common.toml"]
name = "chitose_sdh-feco"
design = "designs/chitose_sdh_feco.json"

[files]
synth = "build/feco/synth/chitose_sdh.v"
def = "build/feco/final.def"
gds = "build/feco/final.gds"

# outline, ports and pins of the ECO database; cells and wires may change
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision is a functional ECO on the routed ECO database, with its outline, pins and macros fixed"

[[mode]]
name = "func"
sdc = ["constraints/feco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feco/shift.sdc"]

[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
       "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

# reset evidence crossing of the revision
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.report_request", "u_cdc.report_ack"]
gated_by = ["u_cdc.u_host_reset_sync.sync_stage2"]
reason = "two-phase request and acknowledge toggles of the reset evidence, one of each for a report; both toggles and their synchronizers are cleared together by hresetn, the clk end through the host reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.report_open", "u_cdc.report_taken"]
to = ["u_regs.error", "u_regs.ahb_rdata"]
reason = "the evidence bits are held from before their request until the acknowledge returns, and are used on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
to = ["u_cdc.h_kept_status"]
reason = "the queues' count, peak and full bit travel in the status copy, held until its acknowledge returns and taken on the synchronized status request"

# the ECO's own targets, from the size of each round's patch (make
# feco-measure)
# The first round's patch adds 6,041 cells and takes out 475 cells left dead
# and one register. New clock gates and flops take about one clock buffer
# for each 20 new registers (137), and the repairs add buffers, mostly for
# hold on the new scan links, up to two thirds of the patch again (4,027).
# The second round's patch adds 9 cells and no register, with up to 6 repair
# cells, and takes out 15 cells and one register that the first round added,
# which the ECO database never held. Unchanged cells stay locked while the
# new ones are placed; at most 1% of the ECO database's 58,729 placed cells
# may move, as for the kit update.
[[goal]]
figure = "cells_removed"
max = 476

[[goal]]
figure = "cells_added"
max = 10220

[[goal]]
figure = "cells_moved"
max = 587
