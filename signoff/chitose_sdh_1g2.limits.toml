# Chitose-SDH 1.2 GHz speed grade sign-off limits, from the specification
#
# The released block's function and FENCE_DEPTH on the updated kit, with the
# interconnect clock at 1.2 GHz, in an outline derived from its own netlist.
# The home node's and the cluster side's budgets keep their share of the
# period (lookup 35% in and 30% out, fence 45% in, streams 55% in and 50% out).
# The fabric clock, the AHB-Lite budgets and scan shift are the released
# block's.

kind = "block"
kit = "asap7"

# planned size is 50,000 cells; the ceiling is twice that
cells = 100000

# 3% of the 0.63 V supply of the setup corner is 18.9 mV, which is 2.7% of the
# 0.70 V nominal supply that the IR check takes its share of
[limits]
ir_drop_pct = 2.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis: 4 mW and 1.5 mW at 1.0 GHz, scaled with the clock
[power]
macro_mw = { fakeram_256x128 = 4.8, fakeregfile_64x64 = 1.8 }

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# functional mode at 1.2 GHz

# west edge, home node: lookup
[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.250]

# west edge, home node: fence allocate and retire, throttle
[[timing.port]]
name = ["fn_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.250]

# east edge, cluster side: migration streams and back-invalidates
[[timing.port]]
name = ["mi_*", "mo_*", "bi_*"]
modes = ["func"]
input_ns = [0.0, 0.459]
output_ns = [0.0, 0.417]

# scan shift at 100 MHz, the released block's budgets

[[timing.port]]
name = ["lk_*"]
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["fn_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["mi_*", "mo_*", "bi_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

# south edge: AHB-Lite, its reset, and scan, in both modes
[[timing.port]]
name = ["ahb_*", "hresetn", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

# drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained migration with a snoop every other cycle
[[goal]]
figure = "bench_migrate_in_entries_per_cycle"
min = 2.0

[[goal]]
figure = "bench_migrate_out_entries_per_cycle"
min = 2.0

[[goal]]
figure = "bench_snoop_accept_ratio"
min = 1.0

# uncontended lookup latency
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

# outline at 53% starting utilization of this speed grade's netlist, 3:2,
# fixed when the outline was derived (230.526 x 155.520 um, 35,851.4 um2)
[[goal]]
figure = "die_area_um2"
max = 35852
