# NETLIST
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(POWER_ODB)]} {
  read_db $::env(POWER_ODB)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_DESIGN)
}

set map [open $::env(POWER_MAP) w]
set mapped [dict create]

# REGISTERS AND CLOCK GATES
# The kit's flops have only QN, and synthesis keeps the register's own value
# on D, so QN carries its inverse.
set registers 0
set gates 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[string match {SDFH*} $ref] || [string match {DFFHQN*} $ref]} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == QN"]
    puts $map "register [get_full_name $pin] $name"
    dict set mapped [get_full_name $pin] 1
    incr registers
  } elseif {[string match {DFFHQx*} $ref]} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
    puts $map "register_true [get_full_name $pin] $name"
    dict set mapped [get_full_name $pin] 1
    incr registers
  } elseif {[string match {ICG*} $ref]} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    puts $map "gate [get_full_name $pin] $name/GCLK"
    dict set mapped [get_full_name $pin] 1
    incr gates
  }
}

# INPUT PORTS
set ports 0
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "input"} {
    puts $map "port [get_full_name $port] [get_full_name $port]"
    incr ports
  }
}

# NETS WITH THEIR RTL NAME
# Nets that synthesis or placement named (_123_, net45) have no RTL
# counterpart and get their activity by propagation.
set named 0
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  if {[regexp {(^|/)(_[0-9]+_|net[0-9]+)$} $name] || [string first {$} $name] >= 0} {
    continue
  }
  # The RTL ties scan_out low, and the flow drives it from the chains.
  if {[string match {scan_out*} $name]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {![dict exists $mapped $pin_name]} {
      puts $map "net $pin_name $name"
      dict set mapped $pin_name 1
      incr named
    }
  }
}
close $map
puts "power_map: $registers registers, $gates clock gates, $ports input ports, $named named nets in $::env(POWER_MAP)"
