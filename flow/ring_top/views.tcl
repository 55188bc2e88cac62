source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# ONE CORNER
# The platform's Liberty and the tile's view of this corner only: with
# several corners loaded, every model got the slow clock-to-output. The
# typical list is the slow one with each file's TT twin.
define_corners $corner
set libs $::env(SLOW_LIB_FILES)
if {$corner eq "fast"} {
  set libs $::env(FAST_LIB_FILES)
} elseif {$corner eq "typical"} {
  set libs [string map {_SS_ _TT_ ring_stop_slow.lib ring_stop_typical.lib} $libs]
}
foreach lib $libs {
  if {![file exists $lib]} { error "views: no Liberty $lib" }
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(RING_TOP_VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -library_name ring_top_$corner -cell_name ring_top $views/ring_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ring_top.lef
  write_sdc -no_timestamp $views/ring_top.sdc
}
