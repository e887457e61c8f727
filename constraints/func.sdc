# Chitose-SDH functional mode

# clk, 1,000 ps unless a speed grade's SDC has set sdh_clk_period before it
# sources this file
if {![info exists sdh_clk_period]} {
  set sdh_clk_period 1000
}
create_clock -name clk -period $sdh_clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan shift is off in this mode. Holding scan_en low leaves every clock gate
# to its functional enable and every scan flop on its D input.
set_case_analysis 0 [get_ports scan_en]

# The port budgets and bounds in common.sdc are shares of this mode's clk
# cycle.
set budget_period $sdh_clk_period

source constraints/common.sdc
