proc fail {message} {
  puts "power_report: FAIL $message"
  exit 1
}

foreach name {POWER_LIBS POWER_DESIGN POWER_SDC POWER_VCD_DIR POWER_SCOPES POWER_SUPPLY POWER_RESULTS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# LIBRARIES AND DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(POWER_ODB)]} {
  read_db $::env(POWER_ODB)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_DESIGN)
}
read_sdc $::env(POWER_SDC)

# Before the clock tree, placement parasitics leave the ideal clock nets
# without wire, so only their pin load is counted.
if {[info exists ::env(POWER_SPEF)]} {
  if {![file exists $::env(POWER_SPEF)]} { fail "no SPEF $::env(POWER_SPEF)" }
  read_spef $::env(POWER_SPEF)
} elseif {[info exists ::env(POWER_RC)]} {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}
set scene [sta::cmd_scene]

# SOURCES OF ACTIVITY
# With RTL activity, register and clock gate outputs and input ports are
# where activity enters the netlist. Every one of them must come from the
# VCD, because the rest of the netlist is propagated from them. A gate-level
# VCD has no map and is held to a share of all leaf pins instead.
set sources {}
set mapped {}
if {[info exists ::env(POWER_MAP)]} {
  set map [open $::env(POWER_MAP)]
  while {[gets $map line] >= 0} {
    lassign $line kind name
    if {$kind eq "port"} {
      set object [get_ports -quiet $name]
    } else {
      set object [get_pins -quiet $name]
      lappend mapped $object
    }
    if {$object eq ""} {
      fail "$::env(POWER_MAP) names $name, which is not in the netlist"
    }
    if {$kind ne "net"} {
      lappend sources $object
    }
  }
  close $map
} else {
  # Pins of black boxes (the tiles, at the top) carry no power, and the
  # flops' internal state pins are not pins of the netlist.
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[get_property $cell liberty_cell] ni {"" NULL}} {
      lappend mapped {*}[get_pins -of_objects $cell -filter "direction != internal"]
    }
  }
}

# Each net counts as annotated when its driver, or the port that feeds it,
# was read from the VCD.
set net_drivers {}
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  if {$name in {VDD VSS}} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {$driver ne ""} {
    lappend net_drivers [get_full_name [lindex $driver 0]]
  }
}

# ANNOTATED PINS
# Taken from the tool's own annotation report. The clock ports count too,
# because their activity comes from the SDC's clocks, which the bench runs at
# the same period.
proc annotated_pins {} {
  sta::redirect_string_begin
  report_activity_annotation -report_annotated
  set report [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^\s+vcd\s+(\S+)\s*$} $line -> name]} {
      dict set pins $name 1
    }
  }
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      dict set pins [get_full_name $port] 1
    }
  }
  return $pins
}

proc group_of {cell} {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  regsub -all {\[[0-9]+\]} [file dirname $name] {[*]} module
  if {$module eq "."} {
    set module $::env(POWER_DESIGN)
  }
  if {[string match {ICG*} $ref]} {
    return "$module clock gate"
  }
  if {[string match {SDFH*} $ref] || [string match {DFF*} $ref]} {
    set register [lindex [split [file tail $name] {$}] 0]
    regsub -all {\[[0-9]+\]} $register {[*]} register
    regsub {\[\*\]$} $register {} register
    return "$module $register"
  }
  switch -regexp -- [file tail $name] {
    {^(clkbuf|clkload|delaybuf)} { return "clock tree buffers" }
    {^hold[0-9]+$} { return "hold buffers" }
  }
  if {$module eq $::env(POWER_DESIGN)} {
    switch -regexp -- $name {
      {^(input|output)[0-9]+$} { return "port buffers" }
      {^(load_slew|max_cap|max_length|wire|place|split)[0-9]+$} { return "repair buffers" }
    }
  }
  return "$module logic"
}

set results [open $::env(POWER_RESULTS) w]
set supply $::env(POWER_SUPPLY)
set failed 0

foreach scope $::env(POWER_SCOPES) {
  set vcd $::env(POWER_VCD_DIR)/$scope.vcd
  if {![file exists $vcd]} {
    fail "no VCD for $scope ($vcd)"
  }

  # ANNOTATION
  # The previous scope's annotation is removed first, so that a pin missing
  # from this file cannot keep another stop's activity.
  if {[llength $mapped]} {
    unset_power_activity -pins $mapped
  }
  read_vcd -scope $scope $vcd

  set annotated [annotated_pins]
  if {![info exists ::env(POWER_MAP)]} {
    set read 0
    foreach pin [concat $mapped [get_ports *]] {
      incr read [dict exists $annotated [get_full_name $pin]]
    }
    set share [expr {100.0 * $read / ([llength $mapped] + [llength [get_ports *]])}]
    puts [format "%s: %.1f%% of the leaf pins and ports from the VCD" $scope $share]
    puts $results "$scope\tpin share\t$share"
    if {$share < $::env(POWER_PIN_SHARE)} {
      puts [format "power_report: FAIL %s: %.1f%% of the pins from %s, under %s%%" $scope $share $vcd $::env(POWER_PIN_SHARE)]
      set failed 1
      continue
    }
  }
  set missing {}
  set outside 0
  foreach object $sources {
    set name [get_full_name $object]
    if {![dict exists $annotated $name]} {
      lappend missing $name
    } elseif {[lindex [get_property $object activity] 2] eq "unknown"} {
      incr outside
    }
  }
  set annotated_nets 0
  foreach driver $net_drivers {
    incr annotated_nets [dict exists $annotated $driver]
  }
  set nets [llength $net_drivers]
  set sources_read [expr {[llength $sources] - [llength $missing]}]
  if {[llength $sources]} {
    puts "$scope: $sources_read of [llength $sources] activity sources from the VCD"
  }
  puts [format "%s: %d of %d nets annotated (%.1f%%), %d propagated" $scope $annotated_nets $nets \
    [expr {100.0 * $annotated_nets / $nets}] [expr {$nets - $annotated_nets}]]
  puts $results "$scope\tannotation\t$sources_read\t[llength $sources]\t$annotated_nets\t$nets"

  # Register outputs that drive only black-box pins stay outside the tool's
  # activity graph, so their switching is left out although they were read.
  if {$outside} {
    puts "$scope: $outside annotated sources are outside the activity graph (they drive only black boxes)"
    puts $results "$scope\toutside\t$outside"
  }
  if {[llength $missing]} {
    puts "power_report: FAIL $scope: [llength $missing] activity sources are not in $vcd, first [lindex $missing 0]"
    set failed 1
    continue
  }

  # POWER
  report_power
  set groups {total sequential combinational clock}
  set design [sta::design_power $scene]
  foreach group $groups index {0 4 8 12} {
    puts $results "$scope\t$group\t[join [lrange $design $index [expr {$index + 3}]] \t]"
  }

  # Nets driven from an input port have no driving cell here, so their
  # switching (the ideal clock net too) is counted from the port's activity.
  set port_power 0.0
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
      continue
    }
    set density [lindex [get_property $port activity] 0]
    set cap [$net capacitance $scene max]
    set port_power [expr {$port_power + 0.5 * $cap * $supply * $supply * $density}]
  }
  puts $results "$scope\tinput nets\t0\t$port_power\t0\t$port_power"
  puts [format "%s: switching of nets driven by input ports %.3f mW" $scope [expr {1e3 * $port_power}]]

  set by_group [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set power [sta::instance_power $cell $scene]
    dict update by_group [group_of $cell] sum {
      if {![info exists sum]} {
        set sum {0 0 0 0}
      }
      set sum [lmap a $sum b $power {expr {$a + $b}}]
    }
  }
  dict for {group sum} $by_group {
    puts $results "$scope\tgroup:$group\t[join $sum \t]"
  }
}
close $results

if {$failed} {
  exit 1
}
