# Chitose-SDH scan shift mode

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_en is left free in this mode, so that its paths are timed. The tester
# changes it at a shift clock edge between shift and capture, and every SE
# pin, clock gate test enable and port gate must settle within that cycle and
# hold at the fast corner. Its south-edge budget is in common.sdc.

# The shift mode keeps the port budgets and bounds of the released block's
# 1,000 ps functional cycle, for every speed grade.
set budget_period 1000

source constraints/common.sdc
