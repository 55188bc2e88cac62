proc fail {message} {
  puts "ir_map: FAIL $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

foreach name {IR_LIBS IR_ODB IR_SPEF IR_SDC IR_VCD IR_SCOPE IR_SUPPLY IR_SCALE IR_LIMIT IR_PIN_SHARE IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set estimate [expr {$::env(IR_SPEF) eq "estimate"}]
foreach name {IR_ODB IR_SPEF IR_SDC IR_VCD IR_LAYER_RC IR_TILE_POWER_FILE} {
  if {($name eq "IR_SPEF" && $estimate) || [setting $name] eq ""} {
    continue
  }
  if {![file exists $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}
set supply $::env(IR_SUPPLY)
set scale $::env(IR_SCALE)
set limit $::env(IR_LIMIT)
set out $::env(IR_OUT)
file mkdir $out

# DESIGN AND PARASITICS
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
if {[setting IR_LAYER_RC] ne ""} {
  source $::env(IR_LAYER_RC)
}
if {$estimate} {
  set wire_rc [setting IR_WIRE_RC]
  if {$wire_rc eq "" || ![file exists $wire_rc]} {
    fail "no wire RC script for the estimate (IR_WIRE_RC '$wire_rc')"
  }
  source $wire_rc
  estimate_parasitics -placement
  puts "ir_map: no SPEF, wire parasitics estimated from placement, for development runs only"
} elseif {![read_spef $::env(IR_SPEF)]} {
  fail "$::env(IR_SPEF) was not read"
}

set block [ord::get_db_block]
set unmodelled 0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [get_lib_cells -quiet [$master getName]] eq ""} {
    incr unmodelled
  }
  if {[$master getType] eq "BLOCK"} {
    lappend tiles $inst
  }
}
if {$unmodelled} {
  fail "$unmodelled core instances have no Liberty cell"
}

# SUPPLY CONNECTIONS
# Cells that clock tree synthesis and repair add get their supply pins only
# in the flow's final stage, so a development run connects them here. The
# solver leaves an unconnected cell out without a word.
proc unconnected_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      set net [$iterm getNet]
      if {$type in {POWER GROUND} && ($net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}])} {
        incr count
        break
      }
    }
  }
  return $count
}

set unconnected [unconnected_cells $block]
if {$unconnected && $estimate} {
  global_connect
  puts "ir_map: $unconnected cells had no supply connection and were connected by global_connect, for development runs only"
  set unconnected [unconnected_cells $block]
}
if {$unconnected} {
  fail "$unconnected core instances have no supply connection to VDD and VSS"
}

set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# BUMPS
# The package's array starts half a pitch in from the die's lower-left
# corner, with VDD on the even columns and VSS on the odd ones.
set bumps {}
set pitch [setting IR_BUMP_PITCH]
if {$pitch ne ""} {
  set pad [setting IR_BUMP_PAD]
  if {![string is double -strict $pitch] || ![string is double -strict $pad] || $pad <= 0} {
    fail "bump pitch '$pitch' or pad '$pad' is not a size"
  }
  for {set column 0} {$pitch * ($column + 0.5) < $die_width} {incr column} {
    for {set row 0} {$pitch * ($row + 0.5) < $die_height} {incr row} {
      lappend bumps [list [expr {$column % 2 ? "VSS" : "VDD"}] \
        [expr {$pitch * ($column + 0.5)}] [expr {$pitch * ($row + 0.5)}]]
    }
  }
}

# CASE OVERRIDES
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
  source $::env(IR_CASE)
}

# SOURCES UNDER THE BUMPS
# Each bump feeds the top-metal straps of its own rail inside its pad, not
# the whole strap, because M9 is thin enough for the pad's width to count.
if {$pitch ne ""} {
  set bump_layer M9
  set half [expr {$pad / 2.0}]
  foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $bump_layer} {
          lappend straps($net) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
    set sources($net) ""
    set fed($net) 0
  }
  foreach bump $bumps {
    lassign $bump net x y
    set covered 0
    foreach strap $straps($net) {
      lassign $strap left bottom right top
      if {$left < $x + $half && $right > $x - $half && $bottom < $y + $half && $top > $y - $half} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      fail [format "%s bump at (%g, %g) um has no %s %s strap under its %g um pad" $net $x $y $bump_layer $net $pad]
    }
    append sources($net) [format "%g,%g,%g,%g\n" $x $y $pad [expr {$net eq "VDD" ? $supply : 0}]]
    incr fed($net)
  }
  foreach net {VDD VSS} {
    if {$fed($net) == 0} {
      fail "no $net bump"
    }
    set channel [open $out/$net.vsrc w]
    puts -nonewline $channel $sources($net)
    close $channel
  }
  puts [format "ir_map: %d VDD and %d VSS bumps at %g um pitch, each feeding the %s straps under its %g um pad" \
    $fed(VDD) $fed(VSS) $pitch $bump_layer $pad]
}

# ACTIVITY
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)

proc annotated_pins {} {
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set vcd_pins 0
  set all_pins 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^(\w+)\s+(\d+)$} $line -> source count]} {
      incr all_pins $count
      if {$source eq "vcd"} {
        set vcd_pins $count
      }
    }
  }
  if {$all_pins == 0} {
    puts $annotation
    fail "activity annotation report not parsed"
  }
  return [list $vcd_pins $all_pins]
}

proc total_power {path} {
  sta::redirect_file_begin $path
  report_power
  sta::redirect_file_end
  set total ""
  set power_file [open $path]
  foreach line [split [read $power_file] "\n"] {
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
      break
    }
  }
  close $power_file
  if {![string is double -strict $total] || $total <= 0} {
    fail "no total power in $path"
  }
  return $total
}

lassign [annotated_pins] vcd_pins all_pins
set share [expr {100.0 * $vcd_pins / $all_pins}]
puts [format "ir_map: %d of %d pins (%.1f%%) from %s, scope %s" $vcd_pins $all_pins $share $::env(IR_VCD) $::env(IR_SCOPE)]
if {$share < $::env(IR_PIN_SHARE)} {
  set default_activity [setting IR_DEFAULT_ACTIVITY]
  if {$default_activity eq ""} {
    fail [format "only %.1f%% of the pins annotated, under %s%%" $share $::env(IR_PIN_SHARE)]
  }

  # The VCD names too few pins of this netlist to stand for the workload,
  # so its annotation is removed and every input takes the default activity.
  set partial [total_power $out/power_vcd.rpt]
  puts [format "ir_map: the VCD names only %.1f%% of the pins, under %s%%, so it is not used (with it, the cells would draw %.3f mW)" \
    $share $::env(IR_PIN_SHARE) [expr {$partial * 1e3}]]
  unset_power_activity -pins [get_pins -hierarchical *]
  foreach port [concat [all_inputs] [all_outputs]] {
    sta::unset_power_pin_activity [sta::get_port_pin $port]
  }
  lassign [annotated_pins] vcd_pins all_pins
  if {$vcd_pins} {
    fail "$vcd_pins pins keep their VCD activity"
  }
  set_power_activity -input -activity $default_activity -duty 0.5
  puts "ir_map: default activity, every input toggles $default_activity times a clock cycle at duty 0.5, propagated through the cells"
}

# POWER AT FULL LOAD
set total [total_power $out/power.rpt]

# TILES
# Each hardened tile is a current sink of its own full-load power. The
# solver ties a macro's supply pins to one node, so the tile draws its
# current through the M6 pins where the M7 straps land.
if {[llength $tiles]} {
  set tile_file [setting IR_TILE_POWER_FILE]
  set tile_rows {}
  if {$tile_file ne ""} {
    set channel [open $tile_file]
    foreach line [split [read $channel] "\n"] {
      set fields [split $line "\t"]
      if {[llength $fields] == 6 && [lindex $fields 1] in {total "input nets"}} {
        set value [lindex $fields 5]
        if {![string is double -strict $value]} {
          fail "$tile_file: unparsed line '$line'"
        }
        dict set tile_rows [lindex $fields 0] [lindex $fields 1] $value
      }
    }
    close $channel
  }
  set tile_total 0.0
  foreach inst $tiles {
    set name [$inst getName]
    if {$tile_file ne ""} {
      if {![dict exists $tile_rows $name total] || ![dict exists $tile_rows $name "input nets"]} {
        fail "$tile_file has no power for $name"
      }
      set power [expr {[dict get $tile_rows $name total] + [dict get $tile_rows $name "input nets"]}]
      set origin $tile_file
    } else {
      set figure [setting IR_TILE_POWER]
      if {![string is double -strict $figure] || $figure <= 0} {
        fail "no power for $name (no IR_TILE_POWER_FILE, IR_TILE_POWER '$figure')"
      }
      set power [expr {$figure * 1e-3}]
      set origin "IR_TILE_POWER"
    }
    set_pdnsim_inst_power -inst $name -power $power
    set tile_total [expr {$tile_total + $power}]
    puts [format "ir_map: tile %s %.3f mW at full load from %s" $name [expr {$power * 1e3}] $origin]
  }
  puts [format "ir_map: own cells %.3f mW, %d tiles %.3f mW" [expr {$total * 1e3}] [llength $tiles] [expr {$tile_total * 1e3}]]
  set total [expr {$total + $tile_total}]
}
puts [format "ir_map: power %.3f mW at full load, %.3f mW at %s times" \
  [expr {$total * 1e3}] [expr {$total * $scale * 1e3}] $scale]

# STATIC DROP
# Without bumps the solver feeds each net over its block pins, which are
# the tile's M6 straps where the top's grid lands. A static solution is
# linear in the load current, so the grid is solved at full load and every
# drop is multiplied by IR_SCALE.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  file delete -force $out/$net.voltage.csv
  set feed {}
  if {$pitch ne ""} {
    set feed [list -vsrc $out/$net.vsrc]
  }
  if {[catch {analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv {*}$feed} message]} {
    fail "$net grid not solved: $message"
  }
}

# PICTURE
# Written with Tcl's own zlib, so that no imaging package is needed. Colour runs
# from blue (no drop) to red (the limit), and white marks a bin over it.
proc png_chunk {channel type data} {
  puts -nonewline $channel [binary format I [string length $data]]
  puts -nonewline $channel $type$data
  puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}

proc write_png {path width height rows} {
  set channel [open $path wb]
  puts -nonewline $channel [binary format H* 89504e470d0a1a0a]
  png_chunk $channel IHDR [binary format IIccccc $width $height 8 2 0 0 0]
  png_chunk $channel IDAT [zlib compress [join $rows ""]]
  png_chunk $channel IEND ""
  close $channel
}

proc drop_colour {fraction} {
  if {$fraction < 0} {
    return [binary format ccc 64 64 64]
  }
  if {$fraction > 1} {
    return [binary format ccc -1 -1 -1]
  }
  set red [expr {int(255 * $fraction)}]
  set green [expr {int(255 * (1 - abs(2 * $fraction - 1)))}]
  set blue [expr {int(255 * (1 - $fraction))}]
  return [binary format ccc $red $green $blue]
}

set bin 0.5
set columns [expr {int(ceil($die_width / $bin))}]
set bin_rows [expr {int(ceil($die_height / $bin))}]
set zoom [expr {max(1, min(4, 1800 / $columns))}]

# WORST DROP
set failed 0
foreach net {VDD VSS} {
  set path $out/$net.voltage.csv
  if {![file exists $path]} {
    fail "no voltage map $path"
  }
  set channel [open $path]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$path: unexpected header '$header'"
  }
  set worst -1.0
  set nodes 0
  array unset bins
  array unset tile_drop
  foreach inst $tiles {
    set tile_drop([$inst getName]) -1.0
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      fail "$path: unparsed line '$line'"
    }
    lassign $fields instance terminal layer x y voltage
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $voltage]} {
      fail "$path: unparsed line '$line'"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set drop [expr {100.0 * $scale * $drop / $supply}]
    incr nodes
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at (%.2f, %.2f) um" $instance $x $y]
    }
    set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
    if {![info exists bins($key)] || $drop > $bins($key)} {
      set bins($key) $drop
    }
    if {[info exists tile_drop($instance)] && $drop > $tile_drop($instance)} {
      set tile_drop($instance) $drop
    }
  }
  close $channel
  if {$nodes == 0} {
    fail "$path holds no nodes"
  }

  # The solver holds a tile's pins at one voltage, so the picture fills
  # each tile's outline with the drop at its pins.
  set tile_worst -1.0
  foreach inst $tiles {
    set name [$inst getName]
    if {$tile_drop($name) < 0} {
      fail "$path has no node for tile $name"
    }
    if {$tile_drop($name) > $tile_worst} {
      set tile_worst $tile_drop($name)
      set tile_where $name
    }
    set box [$inst getBBox]
    for {set column [expr {int([$box xMin] / $dbu / $bin)}]} {$column < int([$box xMax] / $dbu / $bin)} {incr column} {
      for {set row [expr {int([$box yMin] / $dbu / $bin)}]} {$row < int([$box yMax] / $dbu / $bin)} {incr row} {
        if {![info exists bins($column,$row)]} {
          set bins($column,$row) $tile_drop($name)
        }
      }
    }
  }

  # Bump pads of this rail are outlined in black.
  array unset outline
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    set first_column [expr {int(($x - $half) / $bin)}]
    set last_column [expr {int(($x + $half) / $bin) - 1}]
    set first_row [expr {int(($y - $half) / $bin)}]
    set last_row [expr {int(($y + $half) / $bin) - 1}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set outline($column,$first_row) 1
      set outline($column,$last_row) 1
    }
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set outline($first_column,$row) 1
      set outline($last_column,$row) 1
    }
  }

  set black [binary format ccc 0 0 0]
  set rows {}
  for {set row [expr {$bin_rows - 1}]} {$row >= 0} {incr row -1} {
    set pixels ""
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$row
      if {[info exists outline($key)]} {
        set colour $black
      } else {
        set colour [drop_colour [expr {[info exists bins($key)] ? $bins($key) / $limit : -1}]]
      }
      append pixels [string repeat $colour $zoom]
    }
    set scanline [binary format c 0]$pixels
    for {set copy 0} {$copy < $zoom} {incr copy} {
      lappend rows $scanline
    }
  }
  write_png $out/$net.png [expr {$columns * $zoom}] [expr {$bin_rows * $zoom}] $rows

  if {[llength $tiles]} {
    puts [format "ir_map: %s worst drop at the tile pins %.3f%% at %s times full load, %s" \
      $net $tile_worst $scale $tile_where]
  }
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  puts [format "ir_map: %s %s worst drop %.3f%% at %s times full load (limit %s%%), %.2f mV, %s, %d nodes" \
    $verdict $net $worst $scale $limit [expr {$worst * $supply * 10}] $where $nodes]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
puts "ir_map: maps $out/VDD.png $out/VSS.png"
if {$failed} {
  exit 1
}
