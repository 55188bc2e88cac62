# REGISTER NAMES
# Yosys maps the arbiter's pacing counters (since_hold, eight words of eight
# bits, rtl/stop_arbiter.sv) as a memory of two 32-bit rows, so their
# registers leave synthesis named since_hold[ROW][BIT] with ROW 0 or 1 and
# BIT up to 31: the register of the RTL's since_hold[4][0] is named
# since_hold[1][0]. A register comparison that pairs registers by name then
# pairs different counters. This script gives each of the 64 registers the
# name of the RTL register that it holds, in the routed database, and writes
# the map for the synthesized netlist (flow/lib/apply_names.py). Nothing
# else changes: no cell, connection, place or wire.
#
# The counter of a register is the one dst_hold bit in the fan-in of its D
# pin, which reloads it (traced through combinational cells to the first
# register or port); its bit is BIT modulo 8. The rtl and equiv checks of
# sign-off prove the result.
#
# Inputs (environment): NAMES_SOURCE_ODB, NAMES_OUT_ODB, NAMES_MAP.

read_db $::env(NAMES_SOURCE_ODB)
set block [ord::get_db_block]

proc sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# Ports in the combinational fan-in of a net.
proc fanin_ports {net} {
  set ports {}
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set n [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$n getId]]} continue
    dict set seen [$n getId] 1
    foreach bterm [$n getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$n getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[sequential $driver]} continue
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $ports]
}

set renames {}
set words [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_arbiter/since_hold\\\[(\d+)\\\]\\\[(\d+)\\\](\$.*)$} $name -> row bit suffix]} continue
  set holds [lsearch -all -inline -glob [fanin_ports [[$inst findITerm D] getNet]] "dst_hold*"]
  if {[llength $holds] != 1 || ![regexp {^dst_hold\[(\d+)\]$} [lindex $holds 0] -> word]} {
    error "register_names: $name has [llength $holds] dst_hold bits in its fan-in: $holds"
  }
  set new "u_arbiter/since_hold\\\[$word\\\]\\\[[expr {$bit % 8}]\\\]$suffix"
  dict lappend words $word [expr {$bit % 8}]
  lappend renames [list $inst $name $new]
}

# Eight counters of eight bits, each bit once.
if {[dict size $words] != 8} {
  error "register_names: [dict size $words] counters found, 8 expected"
}
dict for {word bits} $words {
  if {[lsort -integer $bits] ne {0 1 2 3 4 5 6 7}} {
    error "register_names: counter $word has bits [lsort -integer $bits]"
  }
}

# Two passes, since a new name may still be an old one.
foreach entry $renames {
  lassign $entry inst old new
  $inst rename "names_tmp_[$inst getId]"
}
set map [open $::env(NAMES_MAP) w]
puts $map "# Written by flow/ring_stop/register_names.tcl: old and new register names, tab-separated."
foreach entry $renames {
  lassign $entry inst old new
  $inst rename $new
  puts $map "$old\t$new"
}
close $map
puts "register_names: [llength $renames] registers of 8 counters renamed"
write_db $::env(NAMES_OUT_ODB)
