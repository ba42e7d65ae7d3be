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

# LAYER ADJUSTMENTS
# The platform takes a quarter of every layer's capacity. The top's channels between the SRAM columns then kept
# 34 overflows after the repair's incremental reroute, while detailed routing of the same top had room to spare, so
# the layers above M3, where no cell pin lies, keep more of theirs.
foreach {layer adjustment} {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
