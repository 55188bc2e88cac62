# expect: FAIL check_setup:
set clk_period 943
source constraints/ring_stop/clocks.sdc
