# FLAT SETUP PATHS
# Sign-off times the top on the partition's views, where the core reset into the partitions ends at their
# core_rst_n pins under a bound that leaves out the clock (sdc/bowral_fsc.func.sdc). Timed flat, that reset is a
# path of the core clock into the partitions' registers, and once the top was routed it missed by 16.1 ps at SS.
# This run times both levels flat (scripts/flat_design.tcl) and lists each top-level cell on a path with less than
# ECO_FLAT_MARGIN_PS of setup slack whose threshold is not already the fastest; eco_flat.tcl swaps them to it. The
# partitions are hardened and are not touched.
source scripts/flat_design.tcl

set margin [setting ECO_FLAT_MARGIN_PS]
set list_file [setting ECO_FLAT_LIST]
set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin]
set cells [dict create]
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    # Cells inside a partition copy carry its instance name and a slash.
    if {[string first / $name] >= 0} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt] && [llength [get_lib_cells -quiet */${stem}SL]]} {
      dict set cells $name ${stem}SL
    }
  }
}
set out [open $list_file w]
dict for {name master} $cells {
  puts $out "$name $master"
}
close $out
puts [format "ECO flat: %d paths under %.1f ps (worst %s ps), %d top-level cells to the fastest threshold" \
  [llength $paths] $margin [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [dict size $cells]]
