# HCU pin sides

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $micron}]
set die_right [expr {double([$die xMax]) / $micron}]

# Find the macro columns on the north edge
set macro_left $die_right
set macro_right $die_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_left [expr {min($macro_left, double([$box xMin]) / $micron)}]
  set macro_right [expr {max($macro_right, double([$box xMax]) / $micron)}]
}
set center [expr {($die_left + $die_right) / 2}]
set clearance 2.0

# flit ports on the west, east and south edges
set_io_pin_constraint -pin_names {link_*} -region left:*
set_io_pin_constraint -pin_names {rtr_*} -region right:*
set_io_pin_constraint -pin_names {node_*} -region bottom:*

# register port in the north-west corner, beside the left macro column
set_io_pin_constraint -pin_names {reg_*} \
  -region [format "top:%.3f-%.3f" [expr {$die_left + $clearance}] [expr {$macro_left - $clearance}]]

# reset and test pins in the north-east corner
set_io_pin_constraint -pin_names {rst_n scan_en test_mode scan_in* scan_out*} \
  -region [format "top:%.3f-%.3f" [expr {$macro_right + $clearance}] [expr {$die_right - $clearance}]]

# Put the core clock at the mouth of the lane channel, midway between the
# columns, so that the tree starts at the centre of the block.
set_io_pin_constraint -pin_names {clk} \
  -region [format "top:%.3f-%.3f" [expr {$center - 1}] [expr {$center + 1}]]

puts [format "io_place: macros span %.3f to %.3f um on the north edge" $macro_left $macro_right]
