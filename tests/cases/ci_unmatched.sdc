# expect: FAIL sdc:
source constraints/ring_stop/flow.sdc
set_output_delay -clock clk -max 80 [get_ports {ring_output[0]}]
