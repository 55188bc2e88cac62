# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# CORE GRID
# M1 and M2 rails join M7 straps directly, since M3 to M6 over the tiles
# belong to them and between the tiles carry the ring links and port nets.
# A VDD and VSS pair of M7 straps every 5.4 um puts at least one of each
# over every 12 um channel, and an M8 mesh every 10.8 um carries the
# current from the M9 straps under the bump columns.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# M9 UNDER THE BUMPS
# The bump columns stand at x = 20 + 40i um, VDD on even and VSS on odd i.
# Each column gets two 1.6 um straps (the layer's widest is 2 um), 5.4 um
# apart and centred under its bumps. pdngen dropped a second strap that
# stood 1.1 um from the first.
set pitch $::env(BUMP_PITCH)
set strap 1.6
# pdngen takes a strap's offset to its centre line, from the core's edge.
foreach shift {-2.7 2.7} {
  set centre [expr {$pitch / 2.0 + $shift - $core_x}]
  add_pdn_stripe -grid core -layer M9 -width $strap -pitch [expr {2 * $pitch}] -offset $centre -nets VDD
  add_pdn_stripe -grid core -layer M9 -width $strap -pitch [expr {2 * $pitch}] -offset [expr {$centre + $pitch}] -nets VSS
}

# Cut pitches keep the via arrays apart by the 45 nm that the deck wants
# between V6 and between V7 cuts, and clear of the gds check on V8. The
# stacks from the M2 rails to M7 need it too: without it the first routed
# top had 65,020 V6 spacing markers in the sign-off deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -macro -cells ring_stop -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
