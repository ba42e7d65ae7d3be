# CLOCK NET RULES
# The tree builder gives its root nets a non-default rule, and the incremental reroute after repair stopped on one
# of them (GRT-0183, heap underflow in 3D maze routing). The clock nets route with the default rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::report "Non-default rules taken off $cleared nets"
