read_db $::env(POWER_ODB)

# PHYSICAL-ONLY CELLS
# Taps and fillers have supply pins only and no model in the simulation.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "power_netlist: [llength $physical_only] physical-only masters left out"
write_verilog -remove_cells $physical_only $::env(POWER_NETLIST)
