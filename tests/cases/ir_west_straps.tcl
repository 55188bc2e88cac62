# expect: ir_map: FAIL VDD worst drop
# Only the M5 straps in the west 20 um of both rails are kept, so the rest
# of the tile is fed along its M2 rails.
set west [expr {20 * [$block getDefUnits]}]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] > $west} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
