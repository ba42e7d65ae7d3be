source [file join [file dirname [info script]] plan.tcl]

# PARTITIONS, LINE STORE AND LINK FIFOS
set plan [top_plan]
foreach group {lanes rams fifos} {
  dict for {name spot} [dict get $plan $group] {
    lassign $spot x y orient
    place_macro -macro_name $name -orientation $orient \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
