source [file join [file dirname [info script]] stage_report.tcl]

# The stock report reads the SPEF once for every corner. Each corner reads
# it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report 6_final
