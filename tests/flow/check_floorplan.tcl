set project [file normalize [file join [file dirname [info script]] .. ..]]
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# SETTINGS
# A settings file holds make assignments, includes and conditionals. Any
# other line fails the check, since it could hide a setting.
proc read_settings {path} {
  set settings {}
  set file [open $path]
  set number 0
  set previous ""
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(?:export\s+)?([A-Z_0-9]+)\s*(?::=|\?=|\+=|=)\s*(.*?)\s*\\?$} $line -> name value]} {
      dict set settings $name $value
    } elseif {![regexp {^(-?include|ifneq|ifeq|else|endif)(\s|$)} $line] && ![string match {*\\} $previous]} {
      error "$path:$number: line not understood: $line"
    }
    set previous $line
  }
  close $file
  return $settings
}

proc read_limit {path key} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "$path: no $key"
  }
  return $value
}

# Later files override earlier ones.
set settings {}
foreach path $::env(CHECK_SETTINGS) {
  set settings [dict merge $settings [read_settings $path]]
}
set limits $project/signoff/ring_stop.limits.toml
set top_layer [read_limit $limits top_layer]
set top_supply_layer [read_limit $limits top_supply_layer]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc level {name} { return [[$::tech findLayer $name] getRoutingLevel] }

# OUTLINE AND UTILIZATION
# The outline is sized for 60% with the scan flops. Port buffers and
# placement repair may add a few points, so 55 to 65% is accepted.
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$die dx] != [$die dy]} { fail "outline: die [um [$die dx]] x [um [$die dy]] um is not square" }
if {[$core dx] != [$core dy]} { fail "outline: core [um [$core dx]] x [um [$core dy]] um is not square" }
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%% of a %.2f um core" $utilization [um [$core dx]]]
if {$utilization < 55 || $utilization > 65} { fail [format "utilization: %.1f%% is outside 55 to 65%%" $utilization] }

# PIN SIDES
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}
proc side_of {box} {
  lassign $box x0 y0 x1 y1
  set edge [$::die xMax]
  if {$x0 == 0} { return west }
  if {$x1 == $edge} { return east }
  if {$y0 == 0} { return south }
  if {$y1 == $edge} { return north }
  return inside
}

set half [expr {[$die xMax] / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set box [pin_box $name]
  if {$box eq ""} { fail "pins: $name is not placed"; continue }
  lassign $box x0 y0 x1 y1 layer
  set side [side_of $box]
  if {[level $layer] > [level $top_layer]} { fail "pins: $name is on $layer, above $top_layer" }
  switch -glob $name {
    ring_in*    { set wanted west }
    ring_out*   { set wanted east }
    agent_out_* { set wanted north-west }
    agent_in_*  { set wanted north-east }
    default     { set wanted south }
  }
  if {$side eq "north"} { set side [expr {$x1 <= $half ? "north-west" : "north-east"}] }
  if {$side ne $wanted} { fail "pins: $name is on the $side edge, not $wanted" }
}
for {set bit 0} {$bit < 272} {incr bit} {
  lassign [pin_box "ring_in\[$bit\]"] -> west_y
  lassign [pin_box "ring_out\[$bit\]"] -> east_y
  if {$west_y != $east_y} { fail "pins: ring_in\[$bit\] and ring_out\[$bit\] stand at different heights" }
}
lassign [pin_box clk] clock_x0 -> clock_x1
if {abs(($clock_x0 + $clock_x1) / 2 - $half) > $dbu} { fail "pins: clk is not at the middle of the south edge" }

# KEEP-OUTS
# The entry clock gate is fixed beside the clk pin, and no cell lies outside
# the core.
set gates 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || ![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - ($clock_x0 + $clock_x1) / 2) < 3 * $dbu && $y - [$core yMin] < 3 * $dbu} { incr gates }
}
if {$gates != 1} { fail "keep-outs: no fixed entry clock gate within 3 um of the clk pin" }
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { fail "keep-outs: [$inst getName] is not placed"; continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "keep-outs: [$inst getName] lies outside the core"
  }
}

# MACROS
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
if {$macros} { fail "macros: the tile holds $macros macros and its plan has none" }

# SCAN CHAINS
# Each chain is traced from scan_in through SI and QN (and any buffers that
# repair added) to scan_out. Every scan flop must be on exactly one chain,
# and every chain on one clock.
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# The next link of a chain: an SI pin, or the scan_out port, reached from a
# net through buffers and inverters only.
proc scan_next {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} { return [list port ""] }
      foreach load [driven_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "SI"} { return [list flop $inst] }
        if {[regexp {^(BUF|INV|HB)} $master]} { lappend following [[$inst findITerm Y] getNet] }
      }
    }
    set nets $following
  }
  return [list none ""]
}

set chains [dict get $settings SCAN_CHAINS]
set seen [dict create]
set lengths {}
for {set bit 0} {$bit < $chains} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$length < 100000} {
    lassign [scan_next $net "scan_out\[$bit\]"] kind inst
    if {$kind eq "port"} { set ended 1; break }
    if {$kind eq "none"} break
    if {[dict exists $seen [$inst getName]]} { fail "chains: [$inst getName] is on two chains"; break }
    dict set seen [$inst getName] $bit
    lappend clocks [clock_root $inst]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ended} { fail "chains: chain $bit from scan_in\[$bit\] does not reach scan_out\[$bit\]" }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} { fail "chains: chain $bit has clocks {$clocks}" }
  puts "chain $bit: $length flops, clock $clocks"
  lappend lengths $length
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} { fail "chains: [$inst getName] is a $master without scan" }
  if {[string match SDFH* $master]} {
    incr flops
    if {![dict exists $seen [$inst getName]]} { fail "chains: [$inst getName] is on no chain" }
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.05 * [tcl::mathfunc::min {*}$lengths] + 1} {
  fail "chains: lengths $lengths are not balanced"
}
puts "scan flops: $flops"

# ROUTING LAYERS
if {[level [dict get $settings MAX_ROUTING_LAYER]] > [level $top_layer]} {
  fail "layers: MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER] is above the specification's $top_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getRoutingLevel] > [level $top_supply_layer]} {
        fail "layers: [$net getName] has a wire on [$layer getName], above $top_supply_layer"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "layers: no $name pin"; continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_supply_layer} {
        fail "layers: a $name pin is on [[$box getTechLayer] getName], not $top_supply_layer"
      }
    }
  }
}

# VERDICT
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: clean"
