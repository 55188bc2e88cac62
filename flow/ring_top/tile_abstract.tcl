# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow clock-to-output, which hides hold at the top.
set corner $::env(TILE_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
define_corners $corner
foreach lib $::env($libraries) {
  read_liberty -corner $corner $lib
}
read_db $::env(TILE_ODB)

# TILE CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc (about
# 25 ps), so the tile's set_driving_cell is skipped while its SDC is read.
rename set_driving_cell tile_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
rename set_driving_cell {}
rename tile_set_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The placed tile has no clock tree, so its clock stays ideal and the arcs
# count from the clk pin.
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $::env(ABSTRACT_DIR)
set lib $::env(ABSTRACT_DIR)/ring_stop_$corner.lib
write_timing_model -scene $corner -library_name ring_stop_$corner -cell_name ring_stop $lib

# The model still gives clk a clock tree path of about 480 ps, the delay of
# the bare clk net, while its arcs count from an ideal clock. OpenSTA takes
# that path off every output arc at the top (ring_out[256] came out at
# -338 ps), so the two timing groups are removed.
set file [open $lib]
set lines [split [read $file] \n]
close $file
set kept {}
set group {}
set removed 0
foreach line $lines {
  if {[string trim $line] eq "timing() \{"} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group $line
    if {[string trim $line] eq "\}" && [string length $line] - [string length [string trimleft $line]] == 6} {
      if {[string match "*_clock_tree_path;*" [join $group]]} {
        incr removed
      } else {
        lappend kept {*}$group
      }
      set group {}
    }
  } else {
    lappend kept $line
  }
}
if {$removed != 2} { error "tile_abstract.tcl: found $removed clock tree paths in $lib, not 2" }
set file [open $lib w]
puts -nonewline $file [join $kept \n]
close $file
if {$::env(TILE_LEF_OUT)} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ring_stop.lef
}
