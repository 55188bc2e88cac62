# expect: FAIL utilization:
# Every scan flop is upsized from SDFHx1 to SDFHx4, as a timing repair on a
# missed clock would, which adds about 9 points of utilization.
read_db $::env(CASE_INPUT)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
  $inst swapMaster [$db findMaster SDFHx4_ASAP7_75t_$vt]
  incr swapped
}
puts "util_overfull: $swapped flops upsized"
write_db $::env(CASE_OUTPUT)
