# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# PORTS BY INTERFACE
# Scan bits 31 to 0 carry the tiles' chains and bits 34 to 32 the top's ring
# chains, all on clk. Bit 35 is the top's reg_clk chain.
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend ring_scan_in "scan_in\[$bit\]"
  lappend ring_scan_out "scan_out\[$bit\]"
}
set agent_inputs {agent*_in_valid agent*_in_data[*] agent*_out_ready}
set agent_outputs {agent*_in_ready agent*_out_valid agent*_out_data[*]}
set register_inputs {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}
set register_outputs {reg_ack reg_rdata[*] reg_irq}
set ring_test_inputs [concat rst_n scan_en $ring_scan_in]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set ring [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# CONSTANT AGENT BITS
# Bits 267 to 264 of agent_out (own and own_id) are driven to 0 inside the
# tile, so its Liberty has no arc to them and they would stand as
# unconstrained outputs. Case analysis states the constant.
set constant_outputs {}
for {set agent 0} {$agent < 8} {incr agent} {
  for {set bit 264} {$bit < 268} {incr bit} { lappend constant_outputs "agent${agent}_out_data\[$bit\]" }
}
set_case_analysis 0 [get_ports $constant_outputs]

set ring_inputs [get_ports [concat $agent_inputs $ring_test_inputs]]
set ring_outputs [get_ports [concat $agent_outputs $ring_scan_out]]
set register_clock_inputs [get_ports [concat $register_inputs {scan_in[35]}]]
set register_clock_outputs [get_ports [concat $register_outputs {scan_out[35]}]]
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -min 0 $ring_outputs
set_input_delay {*}$register -min 0 $register_clock_inputs
set_output_delay {*}$register -min 0 $register_clock_outputs

if {$mode eq "shift"} {

  # TESTER
  set_input_delay {*}$ring -max [expr {0.4 * $clk_period}] $ring_inputs
  set_output_delay {*}$ring -max [expr {0.4 * $clk_period}] $ring_outputs
  set_input_delay {*}$register -max [expr {0.4 * $reg_clk_period}] $register_clock_inputs
  set_output_delay {*}$register -max [expr {0.4 * $reg_clk_period}] $register_clock_outputs

} else {

  # AGENTS
  set_input_delay {*}$ring -max 380 [get_ports $agent_inputs]
  set_output_delay {*}$ring -max 380 [get_ports $agent_outputs]

  # REGISTER PORT
  set_input_delay {*}$register -max 2500 [get_ports $register_inputs]
  set_output_delay {*}$register -max 2500 [get_ports $register_outputs]

  # SCAN AND RESET
  set_input_delay {*}$ring -max [expr {0.4 * $clk_period}] [get_ports $ring_test_inputs]
  set_output_delay {*}$ring -max [expr {0.4 * $clk_period}] [get_ports $ring_scan_out]
  set_input_delay {*}$register -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_in[35]}]
  set_output_delay {*}$register -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_out[35]}]

}

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n are asynchronous and enter sync_2ff in the top, so
# each keeps a bound of one period and no hold check. Their input delays
# count from the registers' mean clock arrival like every other port, while
# -ignore_clock_latency drops that arrival from the bound's own end. The
# bound therefore adds the mean arrival back, which leaves the wire to the
# first stage what the outside budget leaves of one period. With several
# corners loaded (the flow) the latest corner's mean is taken.
proc latest_mean_arrival {clock} {
  set latest 0.0
  foreach corner [sta::scenes] { set latest [expr {max($latest, [mean_clock_arrival $clock $corner])}] }
  return $latest
}
set_max_delay [expr {$clk_period + [latest_mean_arrival clk]}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay [expr {$reg_clk_period + [latest_mean_arrival reg_clk]}] -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
