source [file join [file dirname [info script]] .. lib scan.tcl]

# SCAN CHAINS
# The top's own chains are scan bits 32 to 34 on clk and bit 35 on reg_clk.
# A chain must not end on a synchronizer's first stage, whose output is
# unrelated to the scan_out timing, so such an order stops the flow.
set chains $::env(REPORTS_DIR)/scan_chains.txt
scan_stitch {clk {32 33 34} reg_clk {35}} $chains
set file [open $chains]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign $line bit clock flops head tail
  if {[string match *_sync/meta* $tail]} {
    error "global_place.tcl: chain $bit ends on the synchronizer stage $tail"
  }
}
close $file

estimate_parasitics -placement

# PORT BUFFERS
# Ports are buffered after stitching, so that scan_out[35:32] get theirs
# too. buffer_ports leaves each buffer on its pin in the die margin, so it
# is moved to the nearest core position, in the band or beside the spine,
# where detailed placement legalizes it.
buffer_ports
global_connect
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
  }
}
estimate_parasitics -placement
