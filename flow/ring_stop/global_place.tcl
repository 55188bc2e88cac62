source [file join [file dirname [info script]] .. lib scan.tcl]

# SCAN CHAINS
# The tile has one clock, so every chain is on clk.
set bits {}
for {set bit 0} {$bit < $::env(SCAN_CHAINS)} {incr bit} { lappend bits $bit }
scan_stitch [list clk $bits] $::env(REPORTS_DIR)/scan_chains.txt

estimate_parasitics -placement

# PORT BUFFERS
# Ports are buffered here rather than before global placement, so that the
# stitched scan_out ports get theirs too. buffer_ports leaves each buffer on
# its pin in the die margin, so it is moved to the nearest core position,
# where detailed placement legalizes it.
buffer_ports
global_connect
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
  }
}
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_gate_split.tcl]
estimate_parasitics -placement
