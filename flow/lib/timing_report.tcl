source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/[file rootname $::env(REPORT_ODB)]_timing.txt
sta::redirect_file_begin $report

puts "# [file tail $::env(REPORT_ODB)], placement parasitics"
report_design_area

# SETUP
puts "\nsetup, slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

# HOLD
puts "\nhold, slow and fast corners"
report_worst_slack -min -digits 1
report_checks -path_delay min -corner slow -group_path_count 3 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format end -digits 1

# CLOCK GATES
puts "\nclock gate enables, slow corner"
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1 \
  -to [get_pins -hierarchical */ENA]

sta::redirect_file_end
puts "timing report: $report"
