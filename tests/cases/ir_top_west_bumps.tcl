# expect: ir_map: FAIL VDD worst drop
# Only the bumps over the west half of the die are kept, so the eastern
# tiles are fed along the M8 mesh from up to 200 um away.
set bumps [lmap bump $bumps {expr {[lindex $bump 1] < $die_width / 2 ? $bump : [continue]}}]
