# The specification's limit on SLVT cells, as a share of the cell count.
set slvt_limit 32.0

if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "FAIL vt: cannot read $::env(CHECK_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL vt: no design in $::env(CHECK_ODB)"
  exit 1
}

# COUNT BY VT
# Hardened blocks are counted in their own runs, and tap, fill and decap
# cells have no logic.
set counts [dict create L 0 R 0 SL 0]
set unparsed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    if {[incr unparsed] <= 5} { puts "FAIL vt: [$inst getName] is a $name, of no known Vt" }
    continue
  }
  dict incr counts $vt
}

# VERDICT
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
  puts "FAIL vt: no logic cells in $::env(CHECK_ODB)"
  exit 1
}
set line "vt: [$block getName], $cells cells"
foreach {vt label} {L LVT R RVT SL SLVT} {
  append line [format ", %s %d (%.1f%%)" $label [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts $line
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$unparsed} {
  puts "FAIL vt: $unparsed cells of no known Vt"
  exit 1
}
if {$share > $slvt_limit} {
  puts [format "FAIL vt: SLVT is %.1f%% of cells, over the limit of %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "PASS vt: SLVT is %.1f%% of cells, limit %.0f%%" $share $slvt_limit]
