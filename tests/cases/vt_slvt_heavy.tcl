# expect: FAIL vt: SLVT is
# Two cells in five are swapped to their SLVT twins, as an over-eager timing
# repair would.
read_db $::env(CASE_INPUT)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $name]} continue
  if {[incr index] % 5 >= 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} { error "no SLVT twin of $name" }
  $inst swapMaster $twin
  incr swapped
}
puts "vt_slvt_heavy: $swapped cells swapped to SLVT"
write_db $::env(CASE_OUTPUT)
