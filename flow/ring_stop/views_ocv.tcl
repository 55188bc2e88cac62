source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# OCV IN THE VIEW'S CHECK ARCS
# A session of its own for each corner, after flow/ring_stop/views.tcl has
# written that corner's model (flow/lib/views_ocv.tcl). The views SDC is
# read without the port budgets, whose reference pins OpenSTA can neither
# replace nor remove.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::views_ideal_ports 1
source $::env(RING_STOP_VIEWS_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. lib views_ocv.tcl]
views_ocv_apply $views/ring_stop_$corner.lib
