# Typical corner, as sign-off measures power and drop there.
define_corners typical
foreach lib $::env(TC_NLDM_LIB_FILES) {
  read_liberty -corner typical $lib
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
read_sdc $::env(RESULTS_DIR)/$::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# FULL-LOAD ACTIVITY
# Until the gate-level workload gives activity, ring_in carries random
# payload in every slot (a bit toggles on half of the cycles), agent_in a
# new flit on a quarter of the cycles, the other functional inputs toggle
# on a tenth, and the scan and reset inputs hold. Activity propagates from
# there, and every gated clock is taken as running.
set_power_activity -input -activity 0.1
set_power_activity -input_ports [get_ports {ring_in[*]}] -activity 0.5
set_power_activity -input_ports [get_ports {agent_in_data[*]}] -activity 0.125
set_power_activity -input_ports [get_ports {scan_en scan_in[*] rst_n}] -activity 0
set report $::env(REPORTS_DIR)/[file rootname $::env(REPORT_ODB)]_ir.txt
sta::redirect_file_begin $report
puts "# [file tail $::env(REPORT_ODB)], typical corner, estimated full-load activity"
report_power -corner typical

# STATIC DROP
# Fed over the M6 supply pins, as sign-off feeds a block. The drop scales
# with the load, so the share at 1.25 times full load is 1.25 times this one.
set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply -corner typical
set_pdnsim_net_voltage -net VSS -voltage 0 -corner typical
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typical -source_type FULL
}
sta::redirect_file_end
puts "IR estimate: $report"
