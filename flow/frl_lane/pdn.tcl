source [file join [file dirname [info script]] bands.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# M6 supply pins, one strap centred in each of the first two bands of a triple, so the third stays free.
set bands [m6_bands]
set band [expr {[lindex $bands 0 1] - [lindex $bands 0 0]}]
set strap 0.288
set first [expr {([lindex $bands 0 0] + $band / 2 - [[[ord::get_db_block] getCoreArea] yMin]) % (3 * $band)}]
add_pdn_stripe -grid core -layer M6 -width $strap \
  -spacing [expr {[ord::dbu_to_microns $band] - $strap}] \
  -pitch [ord::dbu_to_microns [expr {3 * $band}]] \
  -offset [ord::dbu_to_microns $first]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SKEW RAM GRID
# The RAM rails are on M4; the core M5 straps pass over it and land on them.
define_pdn_grid -name ram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid ram -layers {M4 M5}
