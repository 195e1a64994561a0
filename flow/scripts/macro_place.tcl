# HCU macro placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the partial-sum macros. Macro m holds values 2m and 2m+1 and carries
# m as the last index in its instance name, which the database may escape.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 911 "macro_place: no index in macro name [$inst getName]"
  }
  dict set macros $index $inst
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 912 "macro_place: expected macros 0 to 7, found [lsort -integer [dict keys $macros]]"
}

# Place two abutted columns flush with the north edge of the core. Macros 0
# to 3 go on the left, mirrored so that their pins face east into the lane
# channel, and macros 4 to 7 on the right with their pins facing west.
set master [[dict get $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $micron}]
set macro_height [expr {double([$master getHeight]) / $micron}]
set channel $::env(HCU_LANE_CHANNEL)
set center [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set top [expr {double([$core yMax]) / $micron}]
set left [expr {$center - $channel / 2.0 - $macro_width}]
set right [expr {$center + $channel / 2.0}]

dict for {index inst} $macros {
  set row [expr {$index % 4}]
  set y [expr {$top - ($row + 1) * $macro_height}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $right $y] -orientation R0
  }
}

# Report where each macro went
dict for {index inst} [lsort -stride 2 -integer $macros] {
  set box [$inst getBBox]
  puts [format "macro_place: macro %d %s at (%.3f, %.3f) to (%.3f, %.3f) %s" $index [$inst getName] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}] [$inst getOrient]]
}
