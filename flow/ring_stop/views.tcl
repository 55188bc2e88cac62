source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# ONE CORNER
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(RING_STOP_VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -library_name ring_stop_$corner -cell_name ring_stop $views/ring_stop_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ring_stop.lef
  write_sdc -no_timestamp $views/ring_stop.sdc
}
