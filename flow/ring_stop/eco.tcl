source $::env(SCRIPTS_DIR)/load.tcl

# ECO ON THE ROUTED TILE
# Edits the routed database of the base variant and globally reroutes what
# they touch. flow/ring_stop/eco_route.tcl then routes the touched nets in
# detail, in a session of its own.
set source $::env(ECO_SOURCE_DIR)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

proc eco_figures {tag} {
  puts [format "eco: %-7s setup %.1f ps (TNS %.1f) at SS, hold %.1f ps at FF" $tag \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
}
eco_figures before

set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set status_of([$inst getName]) [$inst getPlacementStatus]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { set net_of([$inst getName]/[[$iterm getMTerm] getName]) [$net getName] }
  }
}
global_route -start_incremental

# SELECT OF THE RING STAGE
# ring_in[258] reaches the 256 payload multiplexers of the ring stage
# register through a hold buffer of 83.5 ps at SS and a chain of three
# buffers of some 43 loads each, whose first wire crosses the tile with a
# 279 ps slew (runs/ring_stop/route.rst, Frozen RTL). The port's hold at FF
# keeps 9.3 ps with the smaller hold buffer, as much as the tile's worst
# hold, and the two first buffers of the chain are made stronger.
foreach {name master} {
  hold4138         HB2xp67_ASAP7_75t_L
  u_slot/place2031 BUFx12f_ASAP7_75t_L
  u_slot/place2026 BUFx12f_ASAP7_75t_L
} {
  if {[$block findInst $name] eq "NULL"} { error "eco: no cell $name" }
  replace_cell $name $master
}
eco_figures select

# CLOCK PIN SLEW
# One register of the skid buffer's spare entry stands some 50 um from the
# other eight sinks of its leaf net, and its clock pin saw 80.6 ps of slew
# at TT against 60 ps. A buffer halfway along the wire drives it alone.
set sink [get_cells {u_inject/spare_data[259]$_DFF_P_}]
if {$sink eq ""} { error "eco: no spare_data\[259\] register" }
set sink_inst [sta::sta_to_db_inst $sink]
set leaf [[$sink_inst findITerm CLK] getNet]
set driver NULL
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq "NULL"} { error "eco: no driver on [$leaf getName]" }
set x [expr {([[$driver getBBox] xMin] + [[$sink_inst getBBox] xMin]) / 2000.0}]
set y [expr {([[$driver getBBox] yMin] + [[$sink_inst getBBox] yMin]) / 2000.0}]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$leaf getName] \
  -load_pins [get_pins {u_inject/spare_data[259]$_DFF_P_/CLK}] -location [list $x $y] \
  -buffer_name eco_spare_clkbuf -net_name eco_spare_clk
eco_figures clock

# DATA SLEWS AND THE REST OF SETUP
# Twelve pins of queue 1 missed the 320 ps slew limit at SS by up to 4.9 ps,
# and a few more input paths missed setup by up to 15 ps. The nets that
# keep their wires keep the extracted parasitics.
repair_design -slew_margin 5
repair_timing -setup -setup_margin 5 -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_figures repair

# LEGALIZATION
# Only the new and resized cells move: every cell that was there before is
# locked while they are legalized.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[info exists status_of([$inst getName])]} {
    $inst setPlacementStatus $status_of([$inst getName])
  }
}
check_placement
puts "eco: [llength $changed] cells added or resized"

# GLOBAL REROUTE
# Every net on a changed cell, and every net whose pins changed, loses its
# wires and gets new guides.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set key [$inst getName]/[[$iterm getMTerm] getName]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    set was [expr {[info exists net_of($key)] ? $net_of($key) : ""}]
    if {$now ne $was && $now ne "" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets $now $net }
  }
}
set out [open $::env(RESULTS_DIR)/eco_nets.txt w]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $out $name
}
close $out
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental
eco_figures placed

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
