source [file join [file dirname [info script]] clock_wires.tcl]

# The flow sources this file inside a proc, so the procs below share the
# database handles as globals.
set ::block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::db [ord::get_db]
set block $::block
set dbu $::dbu

proc trunk_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "clock_trunk.tcl: no cell $name" }
  return $master
}

# Place a new clock buffer at X Y um, with its input on the net IN and its
# output on a new net OUT, and return the buffer.
proc trunk_buffer {name cell x y in out} {
  set inst [odb::dbInst_create $::block [trunk_master $cell] $name]
  set site [[lindex [$::block getRows] 0] getSite]
  set left [expr {round($x * $::dbu) - [[$inst getMaster] getWidth] / 2}]
  set x0 [expr {$left - $left % [$site getWidth]}]
  set y0 [expr {round($y * $::dbu) / [$site getHeight] * [$site getHeight]}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in
  set net [odb::dbNet_create $::block $out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# TILES AND SINKS
set port_net [$block findNet clk]
set tile_pins {}
set sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {^u_stop([0-7])$} [$inst getName] -> stop
    dict set tile_pins $stop $iterm
  } else {
    lappend sinks $iterm
  }
}
if {[dict size $tile_pins] != 8} { error "clock_trunk.tcl: found [dict size $tile_pins] tile clk pins, not 8" }

# TRUNK GEOMETRY
# Column c holds upper stop c and lower stop 7-c, whose clk pins face each
# other across the spine at the same x. The root stands at the middle of the
# spine, halfway between columns 1 and 2, and each half of the trunk forks
# halfway between its two columns, so every tile pin is the same wire length
# and the same four buffers from the root.
set spine_y [expr {([lindex [centre [dict get $tile_pins 0]] 1] + [lindex [centre [dict get $tile_pins 7]] 1]) / 2}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [lindex [centre [dict get $tile_pins $column]] 0]
}
set west_fork [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_fork [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set root_x [expr {($west_fork + $east_fork) / 2}]
foreach term [$block getBTerms] {
  if {[$term getName] eq "clk"} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set port_x [expr {double([$box xMax]) / $dbu}]
  }
}

# Detach every sink from the port net, which keeps only the input buffer.
foreach iterm [concat [dict values $tile_pins] $sinks] { $iterm disconnect }

# TRUNK
# The input buffer stands at the pin and one repeater halfway to the root,
# because 220 um of M5 on the port's own drive costs about 90 ps.
set nodes {}
trunk_buffer clk_input BUFx12f_ASAP7_75t_L [expr {$port_x + 1.5}] $spine_y $port_net clk_spine_west
trunk_buffer clk_repeater BUFx16f_ASAP7_75t_L [expr {($port_x + $root_x) / 2}] $spine_y \
  [$block findNet clk_spine_west] clk_spine
trunk_buffer clk_root BUFx24_ASAP7_75t_L $root_x $spine_y [$block findNet clk_spine] clk_trunk
dict set nodes root [list $root_x [$block findNet clk_trunk]]
foreach side {west east} fork [list $west_fork $east_fork] {
  trunk_buffer clk_fork_$side BUFx24_ASAP7_75t_L $fork $spine_y [$block findNet clk_trunk] clk_trunk_$side
  dict set nodes $side [list $fork [$block findNet clk_trunk_$side]]
}
for {set column 0} {$column < 4} {incr column} {
  set side [expr {$column < 2 ? "west" : "east"}]
  set x [lindex $columns $column]
  trunk_buffer clk_column$column BUFx16f_ASAP7_75t_L $x $spine_y [lindex [dict get $nodes $side] 1] clk_tiles$column
  set net [$block findNet clk_tiles$column]
  [dict get $tile_pins $column] connect $net
  [dict get $tile_pins [expr {7 - $column}]] connect $net
  dict set nodes column$column [list $x $net]
}

# REGISTER GROUPS
# No net may share an instance's name: OpenSTA reads such a net's SPEF nodes
# as the instance's pins and leaves the net without parasitics.
# The top's registers are clocked a tile's insertion after the tile pins,
# because the link registers talk to tile ports whose arcs count from the
# tile's clk pin. Each group gets a tap buffer at the trunk node nearest its
# registers and a tree of its own below it. The ungated header flops of a
# link and its payload gate are separate groups, so that cts.tcl can pad
# each to the same arrival. The same holds for the column groups: the
# builder does not balance a clock gate's own tree against the registers
# beside it (the r5 top's column0 spread from 568.2 to 660.8 ps at global
# route), so a column's clock gates form a group of their own, column<n>_gate,
# and its free registers can be padded to the gated ones' arrival.
set groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[regexp {^u_link([0-7])/} $name -> link]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict lappend groups link${link}_header $iterm
    } else {
      dict lappend groups link${link}_gate $iterm
    }
  } else {
    lassign [centre $iterm] x y
    set nearest 0
    for {set column 1} {$column < 4} {incr column} {
      if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} { set nearest $column }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend groups column${nearest}_gate $iterm
    } else {
      dict lappend groups column$nearest $iterm
    }
  }
}

set tree_nets {}
dict for {group iterms} $groups {
  set sum_x 0.0
  foreach iterm $iterms { set sum_x [expr {$sum_x + [lindex [centre $iterm] 0]}] }
  set mean_x [expr {$sum_x / [llength $iterms]}]
  set node root
  dict for {name place} $nodes {
    if {abs([lindex $place 0] - $mean_x) < abs([lindex [dict get $nodes $node] 0] - $mean_x)} { set node $name }
  }
  lassign [dict get $nodes $node] x net
  trunk_buffer clk_tap_$group BUFx4f_ASAP7_75t_L $x $spine_y $net clk_tap_${group}_out
  set tap_net [$block findNet clk_tap_${group}_out]
  foreach iterm $iterms { $iterm connect $tap_net }
  if {[llength $iterms] > 1} { lappend tree_nets clk_tap_${group}_out }
  puts [format "clock_trunk: %-14s %4d sinks from %s" $group [llength $iterms] $node]
}

# The gated nets (link payloads, counters) and reg_clk need their own trees
# too. The builder then buffers only the listed nets and leaves the trunk as
# drawn.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
lappend tree_nets reg_clk
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [join $tree_nets " "]]
puts "clock_trunk: trees below [llength $tree_nets] nets"
