# Usage: openroad -no_splash -exit -db DATABASE scripts/check_placed.tcl
# Fails on an illegal or misplaced macro and on a supply pin left off its net.

set block [ord::get_db_block]
set misses 0

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![string equal [$inst getPlacementStatus] FIRM] && ![string equal [$inst getPlacementStatus] LOCKED]} {
    puts "macro $name is [$inst getPlacementStatus], not fixed"
    incr misses
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr misses
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$other getName] $name] > 0} {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        puts "macros $name and [$other getName] overlap"
        incr misses
      }
    }
  }
}
puts "macros checked: [llength $macros]"

# SUPPLY PINS
# Every power and ground pin of every instance must be on a supply net.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open_supply
        if {$open_supply <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
puts "supply pins off their net: $open_supply"
incr misses $open_supply

# Each supply net in one piece, with the macros and cells on it
foreach net [list VDD VSS] {
  if {[catch {check_power_grid -net $net} result]} {
    puts "supply net $net: $result"
    incr misses
  }
}

if {$misses > 0} {
  puts "check_placed: $misses misses"
  exit 1
}
puts "check_placed: all macros legal, all supplies connected"
