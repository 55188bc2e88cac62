# NETLIST READER
# One statement at a time: port declarations, wires, assigns and cell
# instances with named connections. Any other statement stops the script, so
# that a construct that is not understood never drops a link.
set modules [dict create]

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
  return $text
}

proc split_bits {text} {
  set text [string trim $text]
  if {[string index $text 0] ne "\{"} { return [list [net_name $text]] }
  set bits {}
  foreach part [split [string range $text 1 end-1] ","] {
    lappend bits [net_name $part]
  }
  return $bits
}

proc read_netlist {path} {
  global modules
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text

  # Statements end at a semicolon. OpenROAD escapes names that hold brackets
  # or slashes, and a semicolon inside one would split a statement.
  if {[regexp {\\[^\s;]*;} $text name]} { error "$path: escaped name with a semicolon: $name" }
  set statements [split $text ";"]

  set module ""
  foreach statement $statements {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} continue
    if {[string match "endmodule*" $statement]} {
      set statement [string trim [string range $statement 9 end]]
      set module ""
      if {$statement eq ""} continue
    }
    if {[regexp {^module (\S+)} $statement -> name]} {
      set module $name
      dict set modules $module ports {}
      dict set modules $module insts {}
      dict set modules $module assigns {}
      continue
    }
    if {$module eq ""} { error "$path: statement outside a module: [string range $statement 0 80]" }
    if {[regexp {^(input|output|inout) (?:\[(\d+):(\d+)\] )?(.+)$} $statement -> direction msb lsb names]} {
      foreach name [split $names ","] {
        set name [net_name $name]
        if {$msb eq ""} {
          dict set modules $module ports $name [list $direction {}]
        } else {
          set bits {}
          for {set bit $msb} {$msb >= $lsb ? $bit >= $lsb : $bit <= $lsb} {incr bit [expr {$msb >= $lsb ? -1 : 1}]} {
            lappend bits "$name\[$bit\]"
          }
          dict set modules $module ports $name [list $direction $bits]
        }
      }
      continue
    }
    if {[regexp {^wire } $statement]} continue
    if {[regexp {^assign (.+?) = (.+)$} $statement -> left right]} {
      dict lappend modules $module assigns [list [split_bits $left] [split_bits $right]]
      continue
    }
    if {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> cell inst body]} {
      set pins {}
      set body [string trim $body]
      while {$body ne ""} {
        if {![regexp {^\.(\\\S+ |[^\s(]+) ?\(((?:\\\S+ |[^()])*)\) ?,? ?(.*)$} $body -> pin net body]} {
          error "$path: connection not understood in $inst: [string range $body 0 80]"
        }
        set net [string trim $net]
        if {$net eq ""} continue
        dict set pins [net_name $pin] [split_bits $net]
      }
      dict set modules $module insts [net_name $inst] [list $cell $pins]
      continue
    }
    error "$path: statement not understood: [string range $statement 0 80]"
  }
}

# CONNECTIVITY
# Output pins of the kit's cells. Pins of a block come from its ports.
set cell_outputs {Y QN Q GCLK CON SN H L}

proc is_block {cell} {
  global modules
  return [dict exists $modules $cell]
}

proc pin_direction {cell pin} {
  global modules cell_outputs
  if {[is_block $cell]} {
    regsub {\[\d+\]$} $pin "" base
    if {![dict exists $modules $cell ports $base]} { error "$cell has no port $pin" }
    return [lindex [dict get $modules $cell ports $base] 0]
  }
  return [expr {$pin in $cell_outputs ? "output" : "input"}]
}

# Bus pins of a block are connected bit by bit, most significant first.
proc pin_bits {cell pin count} {
  global modules
  if {![is_block $cell] || [regexp {\[\d+\]$} $pin]} { return [list $pin] }
  set bits [lindex [dict get $modules $cell ports $pin] 1]
  if {![llength $bits]} { return [list $pin] }
  if {[llength $bits] != $count} { error "$cell port $pin has [llength $bits] bits, connected to $count" }
  return $bits
}

proc build_graph {module} {
  global modules loads drivers
  set loads [dict create]
  set drivers [dict create]
  dict for {inst entry} [dict get $modules $module insts] {
    lassign $entry cell pins
    dict for {pin nets} $pins {
      foreach bit [pin_bits $cell $pin [llength $nets]] net $nets {
        if {[regexp {^\d+'b[01xz]$} $net]} continue
        if {[pin_direction $cell $bit] eq "output"} {
          dict set drivers $net [list $inst $bit]
        } else {
          dict lappend loads $net [list $inst $bit]
        }
      }
    }
  }
  # An assign is a buffer without a cell.
  foreach assign [dict get $modules $module assigns] {
    lassign $assign left right
    foreach target $left source $right {
      dict lappend loads $source [list "" $target]
    }
  }
}

proc cell_of {module inst} {
  global modules
  return [lindex [dict get $modules $module insts $inst] 0]
}

proc pin_net {module inst pin} {
  global modules
  set pins [lindex [dict get $modules $module insts $inst] 1]
  if {[dict exists $pins $pin]} { return [lindex [dict get $pins $pin] 0] }
  regexp {^(.+)\[(\d+)\]$} $pin -> base bit
  if {[info exists base] && [dict exists $pins $base]} {
    set cell [cell_of $module $inst]
    set nets [dict get $pins $base]
    set index [lsearch -exact [pin_bits $cell $base [llength $nets]] $pin]
    return [lindex $nets $index]
  }
  return ""
}

proc is_scan_flop {cell} { return [string match SDF* $cell] }
proc is_buffer {cell} { return [regexp {^(BUF|HB)} $cell] }
proc is_inverter {cell} { return [regexp {^INV} $cell] }

# CLOCK OF A FLOP
# Back from the CLK pin through the tree's buffers, inverters and clock gates
# to a port of the module.
proc clock_port {module net} {
  global modules drivers
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $modules $module ports $net] || [regexp {^(.+)\[\d+\]$} $net -> base] && [dict exists $modules $module ports $base]} {
      return $net
    }
    if {![dict exists $drivers $net]} { return "" }
    lassign [dict get $drivers $net] inst pin
    set cell [cell_of $module $inst]
    if {[string match ICG* $cell]} {
      set net [pin_net $module $inst CLK]
    } elseif {[is_buffer $cell] || [is_inverter $cell]} {
      set net [pin_net $module $inst A]
    } else {
      return ""
    }
  }
  return ""
}

# EDITS
# The failing cases change one connection in the netlist's own text, so that
# the rest of the file stays exactly as the flow wrote it.
proc statement_range {text inst} {
  set escaped [regexp {[^A-Za-z0-9_]} $inst]
  set key [expr {$escaped ? " \\$inst " : " $inst ("}]
  set start [string first $key $text]
  if {$start < 0} { error "instance $inst not found" }
  if {[string first $key $text [expr {$start + 1}]] >= 0} { error "instance $inst found twice" }
  set finish [string first ";" $text $start]
  return [list $start $finish]
}

proc pin_indices {text inst pin} {
  lassign [statement_range $text $inst] start finish
  set pattern [string map [list PIN $pin] {\.PIN\(((?:\\\S+ |[^()])*)\)}]
  if {![regexp -indices -start $start $pattern $text -> net] || [lindex $net 1] > $finish} {
    error "$inst has no pin $pin"
  }
  return $net
}

proc pin_text {text inst pin} {
  return [string range $text {*}[pin_indices $text $inst $pin]]
}

proc set_pin_text {text inst pin net} {
  lassign [pin_indices $text $inst $pin] first last
  return [string replace $text $first $last $net]
}
