source [file join [file dirname [info script]] .. lib scan.tcl]

# SCAN REORDER
# The chains are stitched by location at global placement, where the flops
# of the queue entries, the ejection entries and the free branch lie
# interleaved, so nine hops in ten went from one clock gate's branch to
# another's. Such a hop shares only the clk pin with its neighbour, and its
# hold carries the OCV of the whole tree (6,876 hold misses and 6,563 hold
# buffers after the tree). Once the tree is built, the chains are reordered
# to walk one gated branch at a time, leaf buffer by leaf buffer. They keep
# their ports, their count and their lengths.

# The gate (or clk) at the top of a flop's branch, and its leaf driver.
proc scan_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [[$net getFirstOutput] getInst]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list clk [$leaf getName]] }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [list [$cell getName] [$leaf getName]]
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

proc scan_reorder {report_file} {
  set block [ord::get_db_block]

  # CHAIN ENDS
  # Each end is its port's buffer, or the port itself where it has none.
  set heads {}
  set tails {}
  for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set load [lindex [$net getITerms] 0]
    if {[[$load getMTerm] getName] ne "SI"} {
      set net [[[$load getInst] getFirstOutput] getNet]
    }
    lappend heads $net
    set port [$block findBTerm "scan_out\[$bit\]"]
    set driver [[$port getNet] getFirstOutput]
    if {[string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      lappend tails $port
    } else {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { lappend tails $iterm }
      }
    }
  }

  # FLOPS BY BRANCH AND LEAF
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_branch $inst] gate leaf
    lappend gates $gate
    lappend leaves($gate) $leaf
    lappend flops($gate,$leaf) [scan_location $inst]
  }

  # Leaves follow each other in serpentine over bands of 5.4 um, and the
  # flops of a leaf in serpentine over rows.
  set order {}
  foreach gate [lsort -unique $gates] {
    set keyed {}
    foreach leaf [lsort -unique $leaves($gate)] {
      set x 0.0
      set y 0.0
      foreach flop $flops($gate,$leaf) {
        set x [expr {$x + [lindex $flop 0]}]
        set y [expr {$y + [lindex $flop 1]}]
      }
      set count [llength $flops($gate,$leaf)]
      lappend keyed [list [expr {$x / $count}] [expr {$y / $count * 0.05}] $leaf]
    }
    foreach leaf [scan_serpentine $keyed 1] {
      lappend order {*}[scan_serpentine $flops($gate,$leaf) 1]
    }
  }

  # RECONNECT
  set length [expr {int(ceil(double([llength $order]) / [llength $heads]))}]
  set report [open $report_file w]
  puts $report "chain flops branches head tail"
  set first 0
  foreach head $heads tail $tails {
    set members [lrange $order $first [expr {$first + $length - 1}]]
    set net $head
    set branches {}
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      lappend branches [lindex [scan_branch $inst] 0]
    }
    $tail disconnect
    $tail connect $net
    puts $report [format "%d %d %d %s %s" [expr {$first / $length}] [llength $members] \
      [llength [lsort -unique $branches]] [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr first $length
  }
  close $report

  # Nets and buffers that served only the old order.
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    set cell [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
      incr removed
    } else {
      [lindex $iterms 0] disconnect
    }
    odb::dbNet_destroy $net
  }
  puts "scan_reorder: [llength $order] flops in [llength $heads] chains of $length, $removed buffers removed"
}
