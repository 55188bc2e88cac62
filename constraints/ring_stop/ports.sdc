# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set ring [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$ring -min 0 $inputs
set_output_delay {*}$ring -min 0 $outputs

# RING LINK HOLD
# The link register is clocked from the top's trunk, and the ring stage
# register from the tile's own tree, so the two share only the top's trunk
# and 5% OCV acts on about 600 ps of unshared clock path. Flat timing of the
# first global-route top missed hold at every link by 20.4 ps at SS with
# data 89 ps after the launch, so ring_out must change no sooner than 50 ps
# after the mean arrival. The top balances each link register against the
# tiles' mean arrival and keeps its output as late, so ring_in gets the same
# 50 ps as its minimum, in both modes, and needs no hold buffers in the tile.
set_output_delay {*}$ring -min -50 [get_ports {ring_out[*]}]
set_input_delay {*}$ring -min 50 [get_ports {ring_in[*]}]

# AGENT INPUT HOLD
# The end columns' tiles are clocked after the tiles' mean, by up to 13 ps
# at FF with OCV on the top's trunk, so agent inputs may change that much
# before this tile's mean arrival, in both modes (flat hold of r6b, -2.2 ps
# into u_inject/spare_data of u_stop0 and u_stop7, runs/flat_timing.rst).
set_input_delay {*}$ring -min -15 [get_ports {agent_in_valid agent_in_data[*] agent_out_ready}]

if {$mode eq "shift"} {

  # TESTER
  set tester [expr {0.4 * $clk_period}]
  set_input_delay {*}$ring -max $tester $inputs
  set_output_delay {*}$ring -max $tester $outputs

} else {

  # RING LINK
  # ring_in comes from the link register in the top through the channel.
  set_input_delay {*}$ring -max 120 [get_ports {ring_in[*]}]

  # The valid bit enables the payload gate of the next link register, so it
  # must reach the pin within 250 ps of the clock (693 = 943 - 250).
  set ring_payload {}
  for {set bit 0} {$bit < 272} {incr bit} {
    if {$bit != 256} { lappend ring_payload "ring_out\[$bit\]" }
  }
  set_output_delay {*}$ring -max 80 [get_ports $ring_payload]
  set_output_delay {*}$ring -max 693 [get_ports {ring_out[256]}]

  # AGENT
  # 380 ps at the agent plus 40 ps for the top's port buffers and wire,
  # and 20 ps more on the inputs: flat timing of the routed r6b top missed
  # setup by 12.2 ps on agent_in into u_slot/par_q, since the tiles of
  # the middle columns are clocked up to 7 ps before the tiles' mean and
  # OCV acts on the top's trunk as well (runs/flat_timing.rst).
  set_input_delay {*}$ring -max 440 [get_ports {agent_in_valid agent_in_data[*] agent_out_ready}]
  set_output_delay {*}$ring -max 420 [get_ports {agent_in_ready agent_out_valid agent_out_data[*]}]

  # CONTROL FROM THE TOP
  set_input_delay {*}$ring -max 300 [get_ports {rst_n stop_id[*] token_regen dst_hold[*] dst_slow[*] parity_inject}]
  set_output_delay {*}$ring -max 500 [get_ports {ev_*}]

  # SCAN
  set tester [expr {0.4 * $clk_period}]
  set_input_delay {*}$ring -max $tester [get_ports {scan_en scan_in[*]}]
  set_output_delay {*}$ring -max $tester [get_ports {scan_out[*]}]

}
