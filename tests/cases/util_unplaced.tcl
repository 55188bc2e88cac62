# expect: FAIL utilization: 1 cells are not placed
# One register loses its placement, as a cell left behind by an ECO would.
read_db $::env(CASE_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus NONE
  puts "util_unplaced: [$inst getName] unplaced"
  break
}
write_db $::env(CASE_OUTPUT)
