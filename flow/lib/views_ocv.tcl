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
# views_ocv_apply rewrites the arcs of the types named in VIEWS_OCV_TYPES
# (VIEWS_OCV in flow/ring_stop/backend.mk) with the derated figure.
# The session has the level's database, parasitics and one corner's
# Liberty loaded, and its views SDC read without the port budgets. Every
# input with a check arc is timed from its clock port's own edge (input
# delay 0, no reference pin, no uncertainty), as write_timing_model times
# it: a hold arc is then minus the input's worst hold slack, a setup arc the
# period minus its worst setup slack. This is done first at derate 1.0,
# where it must give the view's own value to within 0.05 ps on every arc
# (else the view is left as it was and the session stops), and with the
# SDC's derates, whose figures go into the view.

# An input whose paths are bounded by an exception of its own (a top's
# reset, set_max_delay -ignore_clock_latency with no hold check) is not
# timed so; views_ocv_apply leaves those named in its second argument as
# they were, and says so.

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
# no path is timed. An input with check arcs to one clock takes its worst
# slack over every path; one with arcs to several takes it over the paths
# into registers of the given clock.
proc views_ocv_slack {port rf kind clock} {
  if {$clock eq ""} {
    set slack [get_property $port slack_[dict get {max max min min} $kind]_$rf]
    return [expr {[string is double -strict $slack] ? $slack : ""}]
  }
  set worst ""
  foreach path [find_timing_paths -${rf}_from $port -to $clock -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

proc views_ocv_derive {pins period clock} {
  set derived {}
  foreach name $pins {
    set port [get_ports $name]
    foreach rf {rise fall} {
      set hold [views_ocv_slack $port $rf min $clock]
      set setup [views_ocv_slack $port $rf max $clock]
      dict set derived $name hold_rising $rf [expr {$hold ne "" ? -$hold : ""}]
      dict set derived $name setup_rising $rf [expr {$setup ne "" ? $period - $setup : ""}]
    }
  }
  return $derived
}

proc views_ocv_apply {lib {kept {}}} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set checks [views_ocv_checks $lines]
  if {![dict size $checks]} { error "views_ocv: no check arc in $lib" }
  foreach pin $kept {
    if {![dict exists $checks $pin]} { error "views_ocv: $pin, to be kept as written, has no check arc in $lib" }
    set checks [dict remove $checks $pin]
    puts "views_ocv: $pin keeps its arcs as write_timing_model gave them"
  }

  # The clock on each clock port, and the inputs with arcs to several.
  set clock_of {}
  set period_of {}
  set ports_of {}
  dict for {pin relations} $checks {
    foreach clock_port [dict keys $relations] {
      if {![dict exists $clock_of $clock_port]} {
        set found {}
        foreach clock [all_clocks] {
          foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $clock_port} { lappend found $clock }
          }
        }
        if {[llength $found] != 1} { error "views_ocv: [llength $found] clocks on $clock_port" }
        dict set clock_of $clock_port [lindex $found 0]
        dict set period_of $clock_port [get_property [lindex $found 0] period]
      }
      dict lappend ports_of $clock_port $pin
    }
  }
  set single {}
  set several {}
  dict for {pin relations} $checks {
    if {[dict size $relations] == 1} { lappend single $pin } else { lappend several $pin }
  }
  foreach clock [all_clocks] { set_clock_uncertainty 0 $clock }

  # The SDC's derates first, then none. Each clock in turn is the only one
  # that the inputs count from.
  set derived {}
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
      }
    }
    set result {}
    dict for {clock_port pins} $ports_of {
      set clock [dict get $clock_of $clock_port]
      set_input_delay 0 -clock $clock [get_ports $pins]
      set alone {}
      set shared {}
      foreach pin $pins { if {$pin in $several} { lappend shared $pin } else { lappend alone $pin } }
      set period [dict get $period_of $clock_port]
      dict for {pin types} [views_ocv_derive $alone $period ""] { dict set result $pin $clock_port $types }
      dict for {pin types} [views_ocv_derive $shared $period $clock] { dict set result $pin $clock_port $types }
      if {[llength $shared]} { unset_input_delay -clock $clock [get_ports $shared] }
    }
    dict set derived $pass $result
  }
  set derated [dict get $derived derated]
  set nominal [dict get $derived nominal]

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
          set at [dict get $nominal $pin $related $type $rf]
          set with [dict get $derated $pin $related $type $rf]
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
  # Only the arc types in VIEWS_OCV_TYPES: hold_rising, setup_rising or
  # both (VIEWS_OCV in flow/ring_stop/backend.mk).
  set types $::env(VIEWS_OCV_TYPES)
  if {![llength $types] || [llength [lsearch -all -inline -not -regexp $types {^(setup|hold)_rising$}]]} {
    error "views_ocv: VIEWS_OCV_TYPES is '$types', not hold_rising and/or setup_rising"
  }
  set out {}
  set pin ""
  set related ""
  set type ""
  set rf ""
  set rewritten 0
  foreach line $lines {
    set text [string trim $line]
    if {[regexp {^pin\("(.+)"\) \{$} $text -> pin]} {
      set type ""
    } elseif {[regexp {^timing\(\) \{$} $text]} {
      set type ""
    } elseif {[regexp {^related_pin : "(.+)";$} $text -> related]} {
    } elseif {[regexp {^timing_type : (\S+);$} $text -> type]} {
    } elseif {[regexp {^(rise|fall)_constraint\(scalar\) \{$} $text -> rf]} {
    } elseif {$rf ne "" && $type in {setup_rising hold_rising} && [regexp {^(\s*)values\("(-?[0-9.]+)"\);$} $line -> indent value]} {
      if {$pin ni $kept && $type in $types} {
        set line [format {%svalues("%.5f");} $indent [dict get $derated $pin $related $type $rf]]
        incr rewritten
      }
      set rf ""
    }
    lappend out $line
  }
  set expected 0
  dict for {pin relations} $checks {
    dict for {related kinds} $relations {
      dict for {type rfs} $kinds { if {$type in $types} { incr expected [dict size $rfs] } }
    }
  }
  if {$rewritten != $expected} { error "views_ocv: rewrote $rewritten arcs of $expected" }
  set file [open $lib w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "views_ocv: all $arcs check arcs at derate 1.0 equal the view"
  foreach type {setup_rising hold_rising} {
    lassign [dict get $largest $type] by where
    puts [format "views_ocv: %s: with the derates the largest change is +%.1f ps (%s)" $type $by $where]
  }
  puts "views_ocv: $rewritten $types arcs of $lib rewritten with the SDC's derates"
}
