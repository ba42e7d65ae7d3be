source [file join [file dirname [info script]] plan.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID AND MESH
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# The top's M6 straps continue the partitions' supply bands, so none lies in a reserved band.
set plan [top_plan]
set core_y [lindex [dict get $plan core] 1]
set m6_pitch [dict get $plan m6_pitch]
set m6_width 0.288
set m6_gap [expr {([dict get $plan m6_vss] - [dict get $plan m6_vdd]) % $m6_pitch}]
if {2 * $m6_gap <= $m6_pitch} {
  set m6_first_net POWER
  set m6_first [dict get $plan m6_vdd]
} else {
  set m6_first_net GROUND
  set m6_first [dict get $plan m6_vss]
  set m6_gap [expr {$m6_pitch - $m6_gap}]
}
set m6_first [expr {($m6_first - $core_y) % $m6_pitch}]
if {$m6_first < [ord::microns_to_dbu $m6_width]} {
  incr m6_first $m6_pitch
}
add_pdn_stripe -grid core -layer M6 -width $m6_width -starts_with $m6_first_net \
  -spacing [expr {[ord::dbu_to_microns $m6_gap] - $m6_width}] \
  -pitch [ord::dbu_to_microns $m6_pitch] \
  -offset [expr {[ord::dbu_to_microns $m6_first] - $m6_width / 2}]

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays stand 34 nm apart against a 45 nm rule; a wider cut pitch keeps them legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
# Stock V8 arrays break the via spacing in the layout; a wider cut pitch keeps them legal.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# SRAM and FIFO rails are on M4 under the core M5 straps; the partitions' M6 pins take the M7 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

# A link FIFO draws its 1 mW through the few vias where one pair of core M5 straps crosses its 6 um, and it
# dropped 2.3% (VDD) and 2.6% (VSS) where the rest of the top stayed under 0.9%. Its own M5, M6 and M7 straps
# carry the current up to the M8 mesh; the M5 ones keep clear of the pin edge. The core M7 straps repeat every
# 10.8 um a net, so a FIFO's 8 um grid need not hold one of each, and without its own M7 a FIFO's VDD was left
# unconnected.
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid fifos -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 2.0
add_pdn_stripe -grid fifos -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid fifos -layer M7 -width 0.544 -spacing 1.0 -pitch 3.088 -offset 1.0
add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid fifos -layers {M7 M8}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells frl_lane -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08
