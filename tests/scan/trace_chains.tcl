lassign $argv top prefix
set netlists [lrange $argv 2 end]
if {$top eq "" || $prefix eq "" || ![llength $netlists]} {
  puts stderr "usage: tclsh trace_chains.tcl TOP OUTPUT_PREFIX NETLIST..."
  exit 2
}

# Every chain is followed from scan_in[k] to scan_out[k]. A hardened block
# (ring_stop in ring_top) is traced in its own netlist first, and its chain
# k then counts as one link of the top's chain.
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

source [file join [file dirname [info script]] netlist.tcl]

foreach netlist $netlists {
  if {[catch {read_netlist $netlist} message]} {
    puts "FAIL $message"
    exit 1
  }
}
if {![dict exists $modules $top]} {
  puts "FAIL no module $top in $netlists"
  exit 1
}

# NEXT LINK
# From a net through buffers and inverters to the SI pin of a scan flop, the
# scan_in pin of a block, or the chain's scan_out port. Exactly one must be
# found, since one driver never feeds two links of a chain.
proc next_link {module net port} {
  global loads
  set found {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set following {}
    foreach item $frontier {
      lassign $item net invert
      if {$net eq $port} { lappend found [list port "" "" $invert] }
      if {![dict exists $loads $net]} continue
      foreach load [dict get $loads $net] {
        lassign $load inst pin
        if {$inst eq ""} {
          lappend following [list $pin $invert]
          continue
        }
        set cell [cell_of $module $inst]
        if {[is_scan_flop $cell] && $pin eq "SI"} {
          lappend found [list flop $inst $pin $invert]
        } elseif {[is_block $cell] && [regexp {^scan_in\[\d+\]$} $pin]} {
          lappend found [list block $inst $pin $invert]
        } elseif {[is_buffer $cell]} {
          lappend following [list [pin_net $module $inst Y] $invert]
        } elseif {[is_inverter $cell]} {
          lappend following [list [pin_net $module $inst Y] [expr {!$invert}]]
        }
      }
    }
    set frontier $following
  }
  return $found
}

# CHAINS
proc trace_module {module} {
  global modules traced order
  if {[dict exists $traced $module]} return
  dict for {inst entry} [dict get $modules $module insts] {
    set cell [lindex $entry 0]
    if {[is_block $cell]} { trace_module $cell }
  }
  build_graph $module
  if {![dict exists $modules $module ports scan_in]} { error "$module has no scan_in port" }
  set heads [lindex [dict get $modules $module ports scan_in] 1]
  set seen [dict create]
  set chains {}
  foreach head $heads {
    regexp {\[(\d+)\]$} $head -> bit
    set port "scan_out\[$bit\]"
    set net $head
    set flops 0
    set invert 0
    set clocks {}
    set ended 0
    set position 0
    while {1} {
      set found [next_link $module $net $port]
      if {[llength $found] != 1} {
        if {![llength $found]} {
          fail "$module chain $bit: broken after $flops flops, at net $net"
        } else {
          fail "$module chain $bit: net $net feeds [llength $found] links"
        }
        break
      }
      lassign [lindex $found 0] kind inst pin parity
      set invert [expr {$invert ^ $parity}]
      if {$kind eq "port"} { set ended 1; break }
      set link [expr {$kind eq "flop" ? $inst : "$inst/$pin"}]
      if {[dict exists $seen $link]} {
        fail "$module chain $bit: $link is reached twice"
        break
      }
      dict set seen $link $bit
      set cell [cell_of $module $inst]
      if {$kind eq "flop"} {
        incr flops
        set invert [expr {!$invert}]
        lappend clocks [clock_port $module [pin_net $module $inst CLK]]
        lappend order $module $bit [incr position] $inst
        set net [pin_net $module $inst QN]
      } else {
        regexp {\[(\d+)\]$} $pin -> inner
        lassign [dict get $traced $cell $inner] inner_flops inner_invert inner_clock
        incr flops $inner_flops
        set invert [expr {$invert ^ $inner_invert}]
        lappend clocks [clock_port $module [pin_net $module $inst $inner_clock]]
        lappend order $module $bit [incr position] "$inst/scan_out\[$inner\]"
        set net [pin_net $module $inst "scan_out\[$inner\]"]
      }
      if {$net eq ""} {
        fail "$module chain $bit: $inst has no scan output net"
        break
      }
    }
    set clocks [lsort -unique $clocks]
    if {$ended && ([llength $clocks] != 1 || [lindex $clocks 0] eq "")} {
      fail "$module chain $bit: clocks {$clocks}"
      set ended 0
    }
    if {!$ended} { set flops -1 }
    dict set chains $bit [list $flops $invert [lindex $clocks 0]]
  }

  # Every scan flop of the module must be on a chain.
  set missing 0
  dict for {inst entry} [dict get $modules $module insts] {
    set cell [lindex $entry 0]
    if {[regexp {^(DFF|DHL|DLL)} $cell]} {
      fail "$module: $inst is a $cell without scan"
    } elseif {[is_scan_flop $cell] && ![dict exists $seen $inst]} {
      if {[incr missing] <= 5} { fail "$module: $inst is on no chain" }
    }
  }
  if {$missing > 5} { fail "$module: [expr {$missing - 5}] more scan flops are on no chain" }
  dict set traced $module $chains
}

set traced [dict create]
set order {}
if {[catch {trace_module $top} message]} {
  puts "FAIL $message"
  exit 1
}

# OUTPUT
set chains [open $prefix.chains w]
set total 0
foreach {bit entry} [lsort -integer -stride 2 -index 0 [dict get $traced $top]] {
  lassign $entry flops invert clock
  puts $chains "$bit $flops $invert"
  puts [format "chain %2d: %5d flops, %s, clock %s" $bit $flops [expr {$invert ? "inverting" : "not inverting"}] $clock]
  incr total [expr {max($flops, 0)}]
}
close $chains
# The specification maps tile k's chains to scan bits 4k+3 to 4k of the top,
# and the top's own chains to bits 35 to 32.
foreach {module bit position link} $order {
  if {$module ne $top || ![regexp {^u_stop(\d+)/scan_out\[(\d+)\]$} $link -> tile inner]} continue
  if {$bit != 4 * $tile + $inner} {
    fail "$top chain $bit: runs through $link, which the specification maps to bit [expr {4 * $tile + $inner}]"
  }
}

set list [open $prefix.order w]
foreach {module bit position inst} $order {
  if {$module eq $top} { puts $list "$bit $position $inst" }
}
close $list
puts "trace_chains: $top, [dict size [dict get $traced $top]] chains, $total flops"
if {$failures} {
  puts "trace_chains: $failures failures"
  exit 1
}
