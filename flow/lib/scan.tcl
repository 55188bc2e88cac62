# SCAN FLOP SWAP
# The flow's scan_replace fails on this kit, so every DFFHQN is replaced by
# the SDFH of the same drive and Vt here. Both have only QN, so the function
# is unchanged. SI stays open until the chains are stitched after placement.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      if {[regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} {
        error "[$inst getName] is a [$master getName], which has no scan twin"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan_swap: $swapped flops replaced by SDFH"
  return $swapped
}

# CHAIN ORDER
# Serpentine over rows of the placement, west to east in one row and east
# to west in the next.
proc scan_serpentine {flops rising} {
  set row_height 0.27
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {int(floor($y / $row_height))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order [expr {$rising ? "-increasing" : "-decreasing"}]
  set sorted [lsort $order -integer -index 0 [lsort $order -real -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

proc scan_location {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst
}

# CHAIN STITCHING
# chains: a clock name and the scan port bits of its chains. The flops of one
# clock are cut into columns of equal count, west to east, one chain each.
# A chain climbs the west half of its column and comes back down the east
# half, so both of its ends lie on the south edge with the scan ports.
proc scan_stitch {chains report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report "chain clock flops head tail"
  foreach {clock bits} $chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [scan_location $inst]
      }
    }
    if {![llength $flops]} { error "scan_stitch: no scan flops on clock $clock" }
    set flops [lsort -real -index 0 $flops]
    set size [expr {int(ceil(double([llength $flops]) / [llength $bits]))}]

    set first 0
    foreach bit $bits {
      set column [lrange $flops $first [expr {$first + $size - 1}]]
      incr first $size
      set half [expr {[llength $column] / 2}]
      set chain [concat \
        [scan_serpentine [lrange $column 0 [expr {$half - 1}]] 1] \
        [scan_serpentine [lrange $column $half end] 0]]
      scan_connect $block $bit $chain
      puts $report [format "%d %s %d %s %s" $bit $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
  }
  close $report
}

proc scan_connect {block bit chain} {
  set head [$block findBTerm "scan_in\[$bit\]"]
  set tail [$block findBTerm "scan_out\[$bit\]"]
  set net [$head getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $head connect $net
  }

  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low until stitching. Drop the tie cell with its net.
  set tied [$tail getNet]
  $tail disconnect
  $tail connect $net
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
  }
}
