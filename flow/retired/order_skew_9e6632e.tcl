# Retired: ran in the tile ECO of 9e6632e only. It found the tracker already
# 41.7 ps after the mean clock arrival at SS, against the 39 ps bound for
# port registers, so it left no buffer (runs/ring_stop/route.rst).
# TRACKER CLOCK SKEW (tile ECO, sourced by flow/lib/eco.tcl after the parity
# skew and before its setup repair)
# The ejection test counts the pop of the same cycle, so agent_out_ready (a
# 440 ps budget counted from the mean clock arrival) reaches the tracker's
# next state through eject. The tracker's clock gate sits early on the tree,
# and the routed 7ce05f4 tile missed setup there by 7.2 ps after sizing, the
# one miss that the ECO's setup repair could not reach. A buffer on the
# gate's clock output clocks the whole tracker later:
# - the size, of a few, that gives the best worst setup slack at SS of the
#   whole tile, with the worst hold at FF at ORDER_SKEW_HOLD_PS or more and
#   the tracker's latest clock pin within ORDER_SKEW_LIMIT_PS of the mean
#   arrival at SS and FF, measured as the sign-off SDC helper measures it;
# - no buffer when none improves the worst setup by 1 ps or more, which the
#   log says.
source /opt/signoff/sdc.tcl

proc order_skew_offsets {pins} {
  lassign [::clock_arrival::measure clk] name all means
  set worst {}
  foreach corner {slow fast} {
    set mean [dict get $means $corner]
    set latest -1
    foreach pin $pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set latest [expr {max($latest, [dict get $arrival clk $corner])}]
    }
    dict set worst $corner [expr {($latest - $mean) * 1e12}]
  }
  return $worst
}

proc order_skew_figures {} {
  return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

proc order_skew {} {
  set block [ord::get_db_block]
  set limit $::env(ORDER_SKEW_LIMIT_PS)
  set hold_floor $::env(ORDER_SKEW_HOLD_PS)

  set gate [$block findInst u_order/u_tracker_gate/u_icg]
  if {$gate eq "NULL"} { error "order_skew: no clock gate u_order/u_tracker_gate/u_icg" }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { error "order_skew: the tracker's clock gate drives no net" }
  set old_net [$net getName]
  set loads [eco_loads $old_net]
  if {![llength $loads]} { error "order_skew: the tracker's clock net $old_net has no loads" }

  # The tracker's registers, for the skew measure.
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {![string match {u_order/*} [$inst getName]]} continue
    if {[string match {ICG*} [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    lappend clock_pins {*}[get_pins [$inst getName]/CLK]
  }
  if {![llength $clock_pins]} { error "order_skew: no register clock pin found under u_order" }

  lassign [order_skew_figures] setup_before hold_before
  set offsets [order_skew_offsets $clock_pins]
  puts [format "order_skew: tracker %.1f ps from the mean at SS, %.1f ps at FF; setup %.1f ps at SS, hold %.1f ps at FF" \
          [dict get $offsets slow] [dict get $offsets fast] $setup_before $hold_before]

  lassign [$gate getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set made [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $old_net -load_pins $loads \
              -location $location -buffer_name order_skew -net_name order_skew_clk]
  set inst [$block findInst [get_full_name $made]]
  if {$inst eq "NULL"} { error "order_skew: the buffer was not inserted" }
  set new [[$inst findITerm Y] getNet]
  $new setSigType CLOCK

  set best ""
  set best_setup [expr {$setup_before + 1.0}]
  foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    replace_cell [$inst getName] $cell
    lassign [order_skew_figures] setup hold
    set after [order_skew_offsets $clock_pins]
    set fits [expr {$hold >= $hold_floor && [dict get $after slow] <= $limit && [dict get $after fast] <= $limit}]
    puts [format "order_skew: %s gives %.1f ps at SS, %.1f ps at FF from the mean; setup %.1f ps, hold %.1f ps%s" \
            $cell [dict get $after slow] [dict get $after fast] $setup $hold [expr {$fits ? "" : ", out of bounds"}]]
    if {$fits && $setup > $best_setup} {
      set best $cell
      set best_setup $setup
    }
  }
  if {$best ne ""} {
    replace_cell [$inst getName] $best
    puts "order_skew: $best kept"
    return
  }

  # None helps: the loads go back to the gate's net.
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new
  puts "order_skew: no buffer improves setup by 1 ps within the bounds, so none is left"
}
order_skew
