source [file join [file dirname [info script]] plan.tcl]

# SDI REGION
# The SDI side of the status report talks to the formatters only, but the placer drew its registers west towards
# the core side's status, which spread the SDI tree over 250 um. Its cells are kept in the east strip with the
# formatters and the link FIFOs' read side.
set plan [top_plan]
set block [ord::get_db_block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set region [odb::dbRegion_create $block sdi_side]
odb::dbBox_create $region [dict get $plan store_east] $core_y0 $core_x1 $core_y1
set group [odb::dbGroup_create $region sdi_side]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_status.u_sdi.*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::report "SDI region: $members cells east of [ord::dbu_to_microns [dict get $plan store_east]] um"
