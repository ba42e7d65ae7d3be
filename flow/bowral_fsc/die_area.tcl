source [file join [file dirname [info script]] plan.tcl]

# DIE AND CORE
set plan [top_plan]
set ::env(DIE_AREA) [lmap value [dict get $plan die] {ord::dbu_to_microns $value}]
set ::env(CORE_AREA) [lmap value [dict get $plan core] {ord::dbu_to_microns $value}]
puts "Die area $::env(DIE_AREA), core area $::env(CORE_AREA)"
