source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set views_mode $::env(VIEW_MODE)
# Func views keep the names that the top reads, shift views carry the mode.
set name [expr {$views_mode eq "func" ? "ring_stop" : "ring_stop_$views_mode"}]

# ONE CORNER
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so a
# shift view would leave every gated register, and the outputs they drive,
# without arcs. The gates' SE pins are held at 0 instead, which times them
# as open gates, as they are while the chains shift. This comes ahead of
# the SDC, whose budgets count from the registers' mean clock arrival.
set gate_enables {}
if {$views_mode eq "shift"} {
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  if {![llength $gate_enables]} { error "views: no clock gate found for mode shift" }
  set_case_analysis 0 $gate_enables
}
set ::clock_tree_built 1
source $::env(RING_STOP_VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
write_timing_model -library_name ${name}_$corner -cell_name ring_stop $views/${name}_$corner.lib
if {$corner eq "slow"} {
  if {$views_mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/ring_stop.lef
  }
  # The mode's own constraints, without the gates' SE held at 0.
  if {[llength $gate_enables]} { unset_case_analysis $gate_enables }
  write_sdc -no_timestamp $views/$name.sdc
}
if {$views_mode ne "func"} {
  source [file join [file dirname [info script]] .. lib views_arcs.tcl]
  views_check_outputs $views/${name}_$corner.lib $views/ring_stop_$corner.lib
}
