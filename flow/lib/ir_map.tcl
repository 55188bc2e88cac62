proc fail {message} {
  puts "ir_map: FAIL $message"
  exit 1
}

foreach name {IR_LIBS IR_ODB IR_SPEF IR_SDC IR_VCD IR_SCOPE IR_SUPPLY IR_SCALE IR_LIMIT IR_PIN_SHARE IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_ODB IR_SPEF IR_SDC IR_VCD} {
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
if {![read_spef $::env(IR_SPEF)]} {
  fail "$::env(IR_SPEF) was not read"
}

set block [ord::get_db_block]
set unmodelled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [get_lib_cells -quiet [$master getName]] eq ""} {
    incr unmodelled
  }
}
if {$unmodelled} {
  fail "$unmodelled core instances have no Liberty cell"
}

# CASE OVERRIDES
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
  source $::env(IR_CASE)
}

# ACTIVITY
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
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
set share [expr {100.0 * $vcd_pins / $all_pins}]
puts [format "ir_map: %d of %d pins (%.1f%%) from %s, scope %s" $vcd_pins $all_pins $share $::env(IR_VCD) $::env(IR_SCOPE)]
if {$share < $::env(IR_PIN_SHARE)} {
  fail [format "only %.1f%% of the pins annotated, under %s%%" $share $::env(IR_PIN_SHARE)]
}

# POWER AT FULL LOAD
sta::redirect_file_begin $out/power.rpt
report_power
sta::redirect_file_end
set total ""
set power_file [open $out/power.rpt]
foreach line [split [read $power_file] "\n"] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} {
    break
  }
}
close $power_file
if {![string is double -strict $total] || $total <= 0} {
  fail "no total power in $out/power.rpt"
}
puts [format "ir_map: power %.3f mW at full load, %.3f mW at %s times" \
  [expr {$total * 1e3}] [expr {$total * $scale * 1e3}] $scale]

# STATIC DROP
# The solver feeds each net over its block pins, which are the tile's M6
# straps where the top's grid lands. A static solution is linear in the load
# current, so the grid is solved at full load and every drop is multiplied
# by IR_SCALE.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  file delete -force $out/$net.voltage.csv
  if {[catch {analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv} message]} {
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

set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set bin 0.5
set zoom 4
set columns [expr {int(ceil($die_width / $bin))}]
set bin_rows [expr {int(ceil($die_height / $bin))}]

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
  }
  close $channel
  if {$nodes == 0} {
    fail "$path holds no nodes"
  }

  set rows {}
  for {set row [expr {$bin_rows - 1}]} {$row >= 0} {incr row -1} {
    set pixels ""
    for {set column 0} {$column < $columns} {incr column} {
      set key $column,$row
      set colour [drop_colour [expr {[info exists bins($key)] ? $bins($key) / $limit : -1}]]
      append pixels [string repeat $colour $zoom]
    }
    set scanline [binary format c 0]$pixels
    for {set copy 0} {$copy < $zoom} {incr copy} {
      lappend rows $scanline
    }
  }
  write_png $out/$net.png [expr {$columns * $zoom}] [expr {$bin_rows * $zoom}] $rows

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
