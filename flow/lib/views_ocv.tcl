# OCV IN THE CHECK ARCS OF A TIMING VIEW
# write_timing_model gives a view's setup_rising and hold_rising arcs from
# nominal delays: the level's 5% derates (clocks.sdc) are left out, and so is
# its clock uncertainty. On the r10 tile at FF, ring_in[26] into
# u_eject/spare[26] needs its data 199.9 ps after the clk pin with the
# derates (209.4 ps of late clock, 4.5 ps of hold, 14.0 ps of early data)
# and the view said 189.2 ps, the same path at derate 1.0 (199.4 + 4.5 -
# 14.7). The level above adds its own derates to the view's delay arcs, but
# not to its check arcs, so it read the tile's inputs as 10 to 30 ps safer
# than flat timing did; that is the gap between the top's sign-off hold
# (+13.1 ps at FF) and the flat run's (-1.3 ps) in r10
# (runs/flat_timing.rst, Fifth attempt).
#
# views_ocv_apply rewrites each such arc of the view with the derated figure.
# The session has the level's database, parasitics and one corner's
# Liberty loaded, and its views SDC read without the port budgets. Every
# input with a check arc is timed from its clock port's own edge (input
# delay 0, no reference pin, no uncertainty), as write_timing_model times
# it: a hold arc is then minus the input's worst hold slack, a setup arc the
# period minus its worst setup slack. This is done first at derate 1.0,
# where it must give the view's own value to within 0.05 ps on every arc
# (else the view is left as it was and the session stops), and with the
# SDC's derates, whose figures go into the view.

# {pin {related {type {rise|fall value}}}} of a Liberty cell's check arcs.
proc views_ocv_checks {lines} {
  set checks {}
  set pin ""
  set related ""
  set type ""
  set rf ""
  foreach line $lines {
    set text [string trim $line]
    if {[regexp {^pin\("(.+)"\) \{$} $text -> pin]} {
      set related ""
      set type ""
    } elseif {[regexp {^timing\(\) \{$} $text]} {
      set related ""
      set type ""
    } elseif {[regexp {^related_pin : "(.+)";$} $text -> related]} {
    } elseif {[regexp {^timing_type : (\S+);$} $text -> type]} {
    } elseif {[regexp {^(rise|fall)_constraint\((\S+)\) \{$} $text -> rf template]} {
      if {$type in {setup_rising hold_rising} && $template ne "scalar"} {
        error "views_ocv: $pin $type $rf is a table ($template), not a scalar"
      }
    } elseif {$rf ne "" && [regexp {^values\("(-?[0-9.]+)"\);$} $text -> value]} {
      if {$type in {setup_rising hold_rising}} {
        dict set checks $pin $related $type $rf $value
      }
      set rf ""
    } elseif {$type in {setup_rising hold_rising} && [string match "values(*" $text]} {
      error "views_ocv: unparsed line '$text' in $pin $type"
    }
  }
  return $checks
}

# {pin {type {rise|fall value}}} from the inputs' slacks, in ps, or "" where
# no path is timed.
proc views_ocv_derive {pins period} {
  set derived {}
  foreach name $pins {
    set port [get_ports $name]
    foreach rf {rise fall} {
      set hold [get_property $port slack_min_$rf]
      set setup [get_property $port slack_max_$rf]
      dict set derived $name hold_rising $rf [expr {[string is double -strict $hold] ? -$hold : ""}]
      dict set derived $name setup_rising $rf [expr {[string is double -strict $setup] ? $period - $setup : ""}]
    }
  }
  return $derived
}

proc views_ocv_apply {lib} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set checks [views_ocv_checks $lines]
  if {![dict size $checks]} { error "views_ocv: no check arc in $lib" }

  # One clock port per input, and one clock on each clock port.
  set pins_of {}
  dict for {pin relations} $checks {
    if {[dict size $relations] != 1} { error "views_ocv: $pin has check arcs to [dict keys $relations]" }
    dict lappend pins_of [lindex [dict keys $relations] 0] $pin
  }
  set period_of {}
  dict for {clock_port pins} $pins_of {
    set found {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq $clock_port} { lappend found $clock }
      }
    }
    if {[llength $found] != 1} { error "views_ocv: [llength $found] clocks on $clock_port" }
    set clock [lindex $found 0]
    dict set period_of $clock_port [get_property $clock period]
    set_input_delay 0 -clock $clock [get_ports $pins]
    set_clock_uncertainty 0 $clock
  }

  # The SDC's derates first, then none.
  set derated {}
  dict for {clock_port pins} $pins_of {
    set derated [dict merge $derated [views_ocv_derive $pins [dict get $period_of $clock_port]]]
  }
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  set nominal {}
  dict for {clock_port pins} $pins_of {
    set nominal [dict merge $nominal [views_ocv_derive $pins [dict get $period_of $clock_port]]]
  }

  # Every arc at derate 1.0 is the view's own; the derated one is never
  # smaller.
  set arcs 0
  set wrong {}
  set largest {setup_rising {0.0 {}} hold_rising {0.0 {}}}
  dict for {pin relations} $checks {
    dict for {related types} $relations {
      dict for {type rfs} $types {
        dict for {rf value} $rfs {
          incr arcs
          set at [dict get $nominal $pin $type $rf]
          set with [dict get $derated $pin $type $rf]
          if {$at eq "" || $with eq "" || abs($at - $value) > 0.05 || $with < $value - 0.05} {
            lappend wrong "$pin $type $rf: view $value, derate 1.0 gives '$at', derated '$with'"
            continue
          }
          if {$with - $value > [lindex [dict get $largest $type] 0]} {
            dict set largest $type [list [expr {$with - $value}] "$pin $rf"]
          }
        }
      }
    }
  }
  if {[llength $wrong]} {
    puts [join [lrange $wrong 0 19] \n]
    error "views_ocv: [llength $wrong] of $arcs check arcs of $lib do not match the view at derate 1.0"
  }

  # REWRITE
  set out {}
  set pin ""
  set type ""
  set rf ""
  set rewritten 0
  foreach line $lines {
    set text [string trim $line]
    if {[regexp {^pin\("(.+)"\) \{$} $text -> pin]} {
      set type ""
    } elseif {[regexp {^timing\(\) \{$} $text]} {
      set type ""
    } elseif {[regexp {^timing_type : (\S+);$} $text -> type]} {
    } elseif {[regexp {^(rise|fall)_constraint\(scalar\) \{$} $text -> rf]} {
    } elseif {$rf ne "" && $type in {setup_rising hold_rising} && [regexp {^(\s*)values\("(-?[0-9.]+)"\);$} $line -> indent value]} {
      set line [format {%svalues("%.5f");} $indent [dict get $derated $pin $type $rf]]
      incr rewritten
      set rf ""
    }
    lappend out $line
  }
  if {$rewritten != $arcs} { error "views_ocv: rewrote $rewritten arcs of $arcs" }
  set file [open $lib w]
  puts -nonewline $file [join $out \n]
  close $file
  foreach type {setup_rising hold_rising} {
    lassign [dict get $largest $type] by where
    puts [format "views_ocv: %s: %d arcs at derate 1.0 equal the view; with the derates the largest change is +%.1f ps (%s)" \
      $type $arcs $by $where]
  }
  puts "views_ocv: $arcs check arcs of $lib rewritten with the SDC's derates"
}
