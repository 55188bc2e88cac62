# expect: ir_map: FAIL VDD grid not solved
# Every M5 strap of both rails is removed, which leaves the M1 and M2 rails
# without a path to the M6 pins.
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
