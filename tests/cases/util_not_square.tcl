# expect: FAIL utilization: outline is not square
# The die is made 1.08 um taller, so that it is no longer the outline
# step's square.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
$die set_yhi [expr {[$die yMax] + int(1.08 * $dbu)}]
$block setDieArea $die
puts "util_not_square: die raised by 1.08 um"
write_db $::env(CASE_OUTPUT)
