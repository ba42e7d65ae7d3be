# {low high reserved} in database units, bottom to top, for M6_BAND_TRACKS tracks a band.
proc m6_bands {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {$::env(M6_BAND_TRACKS) * [[[ord::get_db_tech] findLayer M6] getPitch]}]
  if {[$die dy] % (3 * $width) != 0} {
    error "die height [$die dy] is not a whole number of M6 band triples of [expr {3 * $width}]"
  }
  set bands {}
  set index 0
  for {set low [$die yMin]} {$low < [$die yMax]} {incr low $width} {
    lappend bands [list $low [expr {$low + $width}] [expr {$index % 3 == 2}]]
    incr index
  }
  return $bands
}
