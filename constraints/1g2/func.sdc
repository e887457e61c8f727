# Chitose-SDH 1.2 GHz speed grade, functional mode
# clk runs at 833 ps. The port budgets and the clk bounds of common.sdc follow
# the period at the released block's shares of it; hclk, the AHB-Lite budgets
# and the shift mode are the released block's.
set sdh_clk_period 833

source constraints/func.sdc
