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
proc setting {name} { return [dict get $::settings $name] }
set limits $project/signoff/ring_top.limits.toml
set top_layer [read_limit $limits top_layer]
set top_supply_layer [read_limit $limits top_supply_layer]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc level {name} { return [[$::tech findLayer $name] getRoutingLevel] }
proc near {a b} { return [expr {abs($a - $b) < 0.0015}] }

# DIE ON THE BUMP GRID
set die [$block getDieArea]
set pitch [setting BUMP_PITCH]
foreach {name value} [list width [um [$die dx]] height [um [$die dy]] x [um [$die xMin]] y [um [$die yMin]]] {
  set ratio [expr {$value / $pitch}]
  if {abs($ratio - round($ratio)) > 1e-6} { fail "die: $name $value um is not on the $pitch um bump grid" }
}
puts [format "die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# TILES
set tiles [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_stop([0-7])$} [$inst getName] -> stop]} { fail "tiles: unexpected macro [$inst getName]"; continue }
  dict set tiles $stop $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "tiles: [$inst getName] is not fixed" }
}
if {[dict size $tiles] != 8} { fail "tiles: [dict size $tiles] tiles, not 8" }
proc box {stop} { return [[dict get $::tiles $stop] getBBox] }

# Upper row R0 with stops 0 to 3 west to east, lower row R180 with stops 4
# to 7 east to west, each lower tile under its upper partner.
dict for {stop inst} $tiles {
  set wanted [expr {$stop < 4 ? "R0" : "R180"}]
  if {[$inst getOrient] ne $wanted} { fail "tiles: [$inst getName] is [$inst getOrient], not $wanted" }
}
for {set stop 0} {$stop < 3} {incr stop} {
  set next [expr {$stop + 1}]
  if {[[box $stop] yMin] != [[box $next] yMin]} { fail "tiles: u_stop$stop and u_stop$next are not in one row" }
  if {[[box $stop] xMax] > [[box $next] xMin]} { fail "tiles: u_stop$next is not east of u_stop$stop" }
  set lower [expr {7 - $stop}]
  if {[[box $lower] yMin] != [[box 4] yMin]} { fail "tiles: u_stop$lower is not in the lower row" }
}
for {set stop 0} {$stop < 4} {incr stop} {
  set under [expr {7 - $stop}]
  if {abs([um [[box $stop] xMin]] - [um [[box $under] xMin]]) > 0.05} { fail "tiles: u_stop$under is not under u_stop$stop" }
  if {[[box $under] yMax] >= [[box $stop] yMin]} { fail "tiles: u_stop$under is not below u_stop$stop" }
}

# Every tile pin on M4 or M5 lies on a routing track of the top.
set pin_layers [dict create]
foreach mterm [[[dict get $tiles 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  dict set pin_layers [$mterm getName] [[$shape getTechLayer] getName]
}
foreach layer {M4 M5} {
  set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set on_track [dict create]
  foreach track [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] { dict set on_track $track 1 }
  dict for {stop inst} $tiles {
    set off 0
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![dict exists $pin_layers $name] || [dict get $pin_layers $name] ne $layer} continue
      set box [$iterm getBBox]
      set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      if {![dict exists $on_track $centre]} { incr off }
    }
    if {$off} { fail "tiles: [$inst getName] has $off $layer pins off the top's tracks" }
  }
}

# CHANNELS, END COLUMNS, SPINE AND BANDS
set channel_limit [setting TOP_CHANNEL]
set channels {}
for {set stop 0} {$stop < 3} {incr stop} {
  lappend channels [um [expr {[[box [expr {$stop + 1}]] xMin] - [[box $stop] xMax]}]]
  lappend channels [um [expr {[[box [expr {6 - $stop}]] xMin] - [[box [expr {7 - $stop}]] xMax]}]]
}
foreach width $channels {
  if {$width > $channel_limit + 1e-6 || $width <= 0} { fail "channels: a channel is $width um wide, limit $channel_limit um" }
}
set west [um [expr {min([[box 0] xMin], [[box 7] xMin]) - [$die xMin]}]]
set east [um [expr {[$die xMax] - max([[box 3] xMax], [[box 4] xMax])}]]
set spine [um [expr {[[box 0] yMin] - [[box 4] yMax]}]]
set north [um [expr {[$die yMax] - [[box 0] yMax]}]]
set south [um [expr {[[box 4] yMin] - [$die yMin]}]]
puts [format "channels %s um, end columns %.2f and %.2f um, spine %.2f um, bands %.2f and %.2f um" \
  [lsort -unique [lmap width $channels {format %.3f $width}]] $west $east $spine $north $south]
if {min($west, $east) < [setting TOP_END_COLUMN]} { fail "end columns: [format %.2f [expr {min($west, $east)}]] um, less than [setting TOP_END_COLUMN]" }
if {$spine < [setting TOP_SPINE]} { fail "spine: [format %.2f $spine] um, less than [setting TOP_SPINE]" }
if {min($north, $south) < [setting TOP_BAND] - 0.05} { fail "bands: [format %.2f [expr {min($north, $south)}]] um, less than [setting TOP_BAND]" }

# PINS
# Agent pins on the die edge beside their tile. The scan ports of stops 2
# to 5 and of chain 34 on the east edge within the spine, the rest on the
# west edge within the spine.
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}
set spine_low [[box 4] yMax]
set spine_high [[box 0] yMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set pin [pin_box $bterm]
  if {$pin eq ""} { fail "pins: $name is not placed"; continue }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[level $layer] > [level $top_layer]} { fail "pins: $name is on $layer, above $top_layer" }
  if {[regexp {^agent([0-7])_} $name -> stop]} {
    set tile [box $stop]
    set edge [expr {$stop < 4 ? [$die yMax] : [$die yMin]}]
    set side [expr {$stop < 4 ? "north" : "south"}]
    if {($stop < 4 && [$pin yMax] != $edge) || ($stop >= 4 && [$pin yMin] != $edge)} {
      fail "pins: $name is not on the $side edge"
    } elseif {[$pin xMin] < [$tile xMin] || [$pin xMax] > [$tile xMax]} {
      fail "pins: $name is not beside u_stop$stop"
    }
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit] && (($bit >= 8 && $bit < 24) || $bit == 34)} {
    if {[$pin xMax] != [$die xMax] || [$pin yMin] < $spine_low || [$pin yMax] > $spine_high} {
      fail "pins: $name is not on the east edge at the spine"
    }
  } elseif {[$pin xMin] != [$die xMin] || [$pin yMin] < $spine_low || [$pin yMax] > $spine_high} {
    fail "pins: $name is not on the west edge at the spine"
  }
}

# KEEP-OUTS AND LINK FENCES
# No cell within the row halo of a tile. Every flop of u_linkK belongs to
# the group of link K, and every member lies inside its fence. Cells are
# legal only after detailed placement, so the check reads 3_place.odb.
set halo [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  dict for {stop tile} $tiles {
    set outer [$tile getBBox]
    if {[$cell xMax] > [$outer xMin] - $halo && [$cell xMin] < [$outer xMax] + $halo &&
        [$cell yMax] > [$outer yMin] - $halo && [$cell yMin] < [$outer yMax] + $halo} {
      incr stray
      if {$stray <= 5} { fail "keep-outs: [$inst getName] lies within the halo of u_stop$stop" }
    }
  }
}
if {$stray > 5} { fail "keep-outs: $stray cells in all lie within a tile's halo" }

set fences 0
foreach region [$block getRegions] {
  if {![regexp {^link([0-7])$} [$region getName] -> link]} continue
  incr fences
  set fence [lindex [$region getBoundaries] 0]
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} { incr members }
      set cell [$inst getBBox]
      if {[$cell xMin] < [$fence xMin] || [$cell xMax] > [$fence xMax] || [$cell yMin] < [$fence yMin] || [$cell yMax] > [$fence yMax]} {
        fail "fences: [$inst getName] lies outside the fence of link $link"
      }
    }
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match "u_link$link/*" [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} { incr flops }
  }
  if {$members != $flops || !$flops} { fail "fences: link $link holds $members of its $flops flops" }
}
if {$fences != 8} { fail "fences: $fences link fences, not 8" }

# TAPS
# Every row, the short ones in the channels too, holds a tap.
set tap_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set cell [$inst getBBox]
  dict lappend tap_rows [$cell yMin] [list [$cell xMin] [$cell xMax]]
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach span [dict get $tap_rows [$box yMin]] {
      lassign $span x0 x1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} { set found 1; break }
    }
  }
  if {!$found} { incr bare }
}
if {$bare} { fail "taps: $bare rows hold no tap" }

# SPINE UTILIZATION
set spine_area [expr {[um [expr {[$die dx]}]] * $spine}]
set spine_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  set centre [expr {([$cell yMin] + [$cell yMax]) / 2}]
  if {$centre > $spine_low && $centre < $spine_high} {
    set spine_cells [expr {$spine_cells + [um [$cell getDX]] * [um [$cell getDY]]}]
  }
}
puts [format "spine: %.0f um2 of cells in %.0f um2 (%.1f%%)" $spine_cells $spine_area [expr {100 * $spine_cells / $spine_area}]]

# ROUTING LAYERS
if {[level [setting MAX_ROUTING_LAYER]] > [level $top_layer]} {
  fail "layers: MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] is above the specification's $top_layer"
}
set bumps [dict create]
foreach net {VDD VSS} {
  set wires [$block findNet $net]
  if {$wires eq "NULL"} { fail "layers: no $net net"; continue }
  foreach swire [$wires getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getRoutingLevel] > [level $top_supply_layer]} {
        fail "layers: $net has a wire on [$layer getName], above $top_supply_layer"
      } elseif {[$layer getName] eq $top_supply_layer} {
        set column [expr {([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $pitch / 2.0) / $pitch}]
        dict set bumps [expr {round($column)}] $net 1
      }
    }
  }
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { fail "layers: no $net pin"; continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_supply_layer} {
        fail "layers: a $net pin is on [[$box getTechLayer] getName], not $top_supply_layer"
      }
    }
  }
}

# The top straps stand under the bump columns, VDD on even and VSS on odd.
set columns [expr {int(round([um [$die dx]] / $pitch))}]
for {set column 0} {$column < $columns} {incr column} {
  set wanted [expr {$column % 2 ? "VSS" : "VDD"}]
  if {![dict exists $bumps $column $wanted]} { fail "bumps: no $wanted strap on $top_supply_layer under column $column" }
  if {[dict exists $bumps $column] && [dict size [dict get $bumps $column]] > 1} { fail "bumps: column $column has straps of both supplies" }
}

# VERDICT
if {[llength $failures]} {
  puts "check_top_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_top_floorplan: clean"
