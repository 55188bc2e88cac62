# expect: VDD bump at (100, 20) um has no M9 VDD strap
# Both M9 straps of the VDD bump column at x = 100 um are removed, which
# leaves its six bumps over bare M8.
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] < 110 * $dbu && [$box xMax] > 90 * $dbu} {
      odb::dbSBox_destroy $box
    }
  }
}
