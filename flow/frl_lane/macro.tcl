# SKEW RAM
# The RAM stands at the core centre in R0, so its pin edge faces the lane half to the west.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 1} {
  error "expected one skew RAM, found [llength $macros] macros"
}
set ram [lindex $macros 0]

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set column [expr {round(([$core dx] - [[$ram getMaster] getWidth]) / 2.0 / [$site getWidth])}]
set row [expr {round(([$core dy] - [[$ram getMaster] getHeight]) / 2.0 / [$site getHeight])}]
set x [ord::dbu_to_microns [expr {[$core xMin] + $column * [$site getWidth]}]]
set y [ord::dbu_to_microns [expr {[$core yMin] + $row * [$site getHeight]}]]
place_macro -macro_name [$ram getName] -location [list $x $y] -orientation R0
