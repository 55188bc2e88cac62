source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_balance.tcl]

# Slack, clock arrival and area of a stage at each corner, written to
# REPORTS_DIR/STAGE_timing.txt with a summary on the log. Clock arrival is
# given apart for the tiles' clk pins and for the top's own registers, as
# the mean of each pin's early and late arrival from the clk port.
proc stage_report {stage} {
  set report $::env(REPORTS_DIR)/${stage}_timing.txt
  set summary {}

  set tiles {}
  set registers {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
      dict for {corner time} $corners {
        if {$macro} { dict lappend tiles $corner $time } else { dict lappend registers $corner $time }
      }
    }
  }

  sta::redirect_file_begin $report
  puts "# $stage"
  report_design_area
  foreach corner $::env(CORNERS) {
    set line [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    foreach {name arrivals} [list "tile clk pins" $tiles "top registers" $registers] {
      if {![dict exists $arrivals $corner]} continue
      set times [dict get $arrivals $corner]
      set earliest [expr {1e12 * [tcl::mathfunc::min {*}$times]}]
      set latest [expr {1e12 * [tcl::mathfunc::max {*}$times]}]
      append line [format ", %s %.1f to %.1f ps (%d)" $name $earliest $latest [llength $times]]
    }
    lappend summary $line
    puts "\n$line"
  }

  puts "\nclock insertion from the clk port, by tap group"
  set clock_lines [clock_report]
  foreach line $clock_lines { puts $line }

  puts "\nsetup, worst paths"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  puts "\nhold, worst paths"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -digits 1
  puts "\nlink clock gate enables"
  report_checks -path_delay max -group_path_count 8 -format end -digits 1 -to [get_pins u_link*/u_payload_gate/*/ENA]
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  foreach line $summary { puts "stage_report $stage $line" }
  foreach line [lsearch -all -inline $clock_lines "*every register*"] { puts "stage_report $stage $line" }
  puts "stage_report: $report"
}
