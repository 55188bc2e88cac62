# PORT NET NAMES
# Where two output ports share a driver, buffer_ports moves each port onto a
# new net and the old one keeps a port's name. write_verilog then joins that
# internal net to the port, which makes a loop with two drivers in the
# netlist (agent_out_valid and agent_out_data[256] of the tile). Such nets
# are renamed before the netlist and the SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  if {[$bterm getNet] eq $net} {
    continue
  }
  set new_name "${name}_internal"
  set suffix 0
  while {[$block findNet $new_name] ne "NULL" && [$block findNet $new_name] ne ""} {
    incr suffix
    set new_name "${name}_internal$suffix"
  }
  $net rename $new_name
  puts "port_nets: net $name renamed $new_name, since port $name is on net [[$bterm getNet] getName]"
  incr renamed
}
puts "port_nets: $renamed nets renamed"
