# FREE BRANCH CLOCK SKEW (tile ECO, sourced by flow/lib/eco.tcl before the
# parity registers' own buffer and the setup repair)
# The registers without a clock gate hang on the clk_regs tree, which the
# clock port feeds through a delay chain that balances it against the gated
# branches (flow/ring_stop/clock_delay.tcl). The chain is sized on
# placement parasitics; on the routed wires the branch comes out later than
# the mean arrival by more than on the estimate. Its registers include the
# event outputs, stop_id's and the arbiter's port registers, so sign-off's
# port_skew check, which holds every port register within 47.15 ps of the
# mean arrival at each corner, binds on them.
# So the chain's small buffers are sized up one at a time, first to BUFx4f
# and then to BUFx6f, until every register behind the chain lies within
# FREE_BRANCH_SKEW_LIMIT_PS of the mean at SS and at FF, measured the way
# the sign-off SDC helper measures it. A branch that is already within the
# limit keeps its chain, and one that no sizing brings within it keeps the
# fastest chain tried, which the log says.
source /opt/signoff/sdc.tcl

proc free_branch_registers {} {
  set pins {}
  foreach net [get_nets -quiet clknet_*_clk_regs] {
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

# {corner {latest earliest}} of the branch's registers in ps from the mean.
proc free_branch_offsets {pins} {
  lassign [::clock_arrival::measure clk] name all means
  set found {}
  foreach corner {slow fast} {
    set mean [dict get $means $corner]
    set latest -1e9
    set earliest 1e9
    foreach pin $pins {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set offset [expr {([dict get $arrival clk $corner] - $mean) * 1e12}]
      set latest [expr {max($latest, $offset)}]
      set earliest [expr {min($earliest, $offset)}]
    }
    dict set found $corner [list $latest $earliest]
  }
  return $found
}

proc free_branch_fits {offsets limit} {
  foreach corner {slow fast} {
    lassign [dict get $offsets $corner] latest earliest
    if {$latest > $limit || $earliest < -$limit} { return 0 }
  }
  return 1
}

proc free_branch_text {offsets} {
  lassign [dict get $offsets slow] ss_late ss_early
  lassign [dict get $offsets fast] ff_late ff_early
  return [format "%.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $ss_early $ss_late $ff_early $ff_late]
}

proc free_branch_skew {} {
  set block [ord::get_db_block]
  set limit $::env(FREE_BRANCH_SKEW_LIMIT_PS)

  # The chain, from the buffer that drives clk_regs back to the clock port.
  set root_net [$block findNet clk_regs]
  if {$root_net eq "NULL"} { error "free_branch_skew: no net clk_regs" }
  set root ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set root [$iterm getInst] }
  }
  if {$root eq ""} { error "free_branch_skew: clk_regs has no driver" }
  set chain {}
  set net [[$root findITerm A] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] < 2} { error "free_branch_skew: no delay chain ahead of clk_regs" }

  set pins [free_branch_registers]
  if {![llength $pins]} { error "free_branch_skew: no register on the clk_regs tree" }
  set offsets [free_branch_offsets $pins]
  puts "free_branch_skew: [llength $pins] registers behind a chain of [llength $chain] cells: [free_branch_text $offsets]"
  if {[free_branch_fits $offsets $limit]} {
    puts "free_branch_skew: within $limit ps of the mean, so the chain is kept"
    return
  }

  # The chain's last cell drives the branch and stays as it is.
  set body [lrange $chain 0 end-1]
  foreach {from to} {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    foreach inst $body {
      if {[[$inst getMaster] getName] ne $from} continue
      replace_cell [$inst getName] $to
      set offsets [free_branch_offsets $pins]
      puts "free_branch_skew: [$inst getName] to $to: [free_branch_text $offsets]"
      if {[free_branch_fits $offsets $limit]} {
        puts "free_branch_skew: within $limit ps of the mean"
        return
      }
    }
  }
  puts "free_branch_skew: no sizing of the chain brings the branch within $limit ps of the mean; the fastest chain tried is kept"
}
free_branch_skew
