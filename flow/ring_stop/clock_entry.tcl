set block [ord::get_db_block]

# ENTRY CLOCK GATE
# The gates on the clk net itself are the entry gate and the skid buffer gate.
# The entry gate is the one whose gated clock feeds further gates.
set entry {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend entry $gate
      break
    }
  }
}
if {[llength $entry] != 1} {
  error "clock_entry.tcl: expected one entry clock gate on clk, found [llength $entry]"
}
puts "Entry clock gate: [$entry getName]"

# It is fixed in the bottom row right above the clk pin, on the first free
# sites, so that its enable flops and the tree below it start from the pin.
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]]
set row [lindex $rows 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set width [[$entry getMaster] getWidth]
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {$row_x + (([$pin xMin] + [$pin xMax]) / 2 - $width / 2 - $row_x) / $site_width * $site_width}]

proc overlaps {block x y width height} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 1
    }
  }
  return 0
}

set height [[$entry getMaster] getHeight]
while {[overlaps $block $x $row_y $width $height]} {
  incr x $site_width
}
$entry setOrient [$row getOrient]
$entry setLocation $x $row_y
$entry setPlacementStatus FIRM
