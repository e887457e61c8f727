# Chitose-SDH FENCE_DEPTH 48 derivative sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_64x64 = 1.5 }

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# west edge, home node: lookup
[[timing.port]]
name = ["lk_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.300]

# west edge, home node: fence allocate and retire, throttle
[[timing.port]]
name = ["fn_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.300]

# east edge, cluster side: migration streams and back-invalidates
[[timing.port]]
name = ["mi_*", "mo_*", "bi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

# south edge: AHB-Lite, its reset, and scan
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

# outline at 53% starting utilization of this derivative's netlist, 3:2,
# fixed when the outline was derived
[[goal]]
figure = "die_area_um2"
max = 37312
