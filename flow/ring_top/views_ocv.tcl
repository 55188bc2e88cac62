source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# OCV IN THE VIEW'S CHECK ARCS
# A session of its own for each corner, after flow/ring_top/views.tcl has
# written that corner's model (flow/lib/views_ocv.tcl), with the same
# Liberty: the platform's of this corner and the tile's view of it.
# First run on a placed top against the placed tile's abstract, where
# 8,608 arcs at FF and at SS equalled the view at derate 1.0; the routed
# top's views are its first real use.
define_corners $corner
set libs $::env(SLOW_LIB_FILES)
if {$corner eq "fast"} {
  set libs $::env(FAST_LIB_FILES)
} elseif {$corner eq "typical"} {
  set libs [string map {_SS_ _TT_ ring_stop_slow.lib ring_stop_typical.lib} $libs]
}
foreach lib $libs {
  if {![file exists $lib]} { error "views_ocv: no Liberty $lib" }
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::views_ideal_ports 1
source $::env(RING_TOP_VIEWS_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. lib views_ocv.tcl]
# The two resets are bounded by set_max_delay -ignore_clock_latency with no
# hold check (constraints/ring_top/ports.sdc), which the model gives as
# setup arcs of its own that timing from the clock edge cannot reproduce;
# their arcs stay as written.
views_ocv_apply $views/ring_top_$corner.lib {rst_n reg_rst_n}
