source /opt/signoff/sdc.tcl

# Slack, clock arrival and area of a stage at each corner, written to
# REPORTS_DIR/STAGE_timing.txt with a summary on the log.
proc stage_report {stage} {
  set report $::env(REPORTS_DIR)/${stage}_timing.txt
  set summary {}

  # CLOCK ARRIVAL
  # Insertion is counted from the clk pin to each register's clock pin, as
  # the mean of its early and late arrival, and skew is the spread of those.
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend arrivals $corner $time }
    }
  }

  sta::redirect_file_begin $report
  puts "# $stage"
  report_design_area
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set setup_tns [sta::total_negative_slack -max -corner $corner]
    set hold_tns [sta::total_negative_slack -min -corner $corner]
    set line [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
      $corner $setup $setup_tns $hold $hold_tns]
    if {[dict exists $arrivals $corner]} {
      set times [dict get $arrivals $corner]
      set earliest [expr {1e12 * [tcl::mathfunc::min {*}$times]}]
      set latest [expr {1e12 * [tcl::mathfunc::max {*}$times]}]
      append line [format ", clock insertion %.1f to %.1f, skew %.1f (%d registers)" \
        $earliest $latest [expr {$latest - $earliest}] [llength $times]]
    }
    lappend summary $line
    puts "\n$line"
  }

  puts "\nsetup, worst paths"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  puts "\nhold, worst paths"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -digits 1
  puts "\nclock gate enables"
  report_checks -path_delay max -group_path_count 5 -format end -digits 1 -to [get_pins -hierarchical */ENA]
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  foreach line $summary { puts "stage_report $stage $line" }
  puts "stage_report: $report"
}
