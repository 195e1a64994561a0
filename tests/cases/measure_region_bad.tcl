# Planned floorplan with one overfull bin

set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(MEASURE_CASE_ODB)
puts "measure_region_bad: building $output"

# Read the kit and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog [file dirname [info script]]/measure_region_bad.v
link_design hcu

# Make the plan's 133 x 199 um core
initialize_floorplan -die_area {0 0 137.32 203.32} -core_area {2.16 2.16 135.16 201.16} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $micron}]
set bottom [expr {double([$core yMin]) / $micron}]
set top [expr {double([$core yMax]) / $micron}]

# Stand the macros in two columns flush with the north edge, as planned
foreach inst [$block getInsts] {
  regexp {macro\\?\[(\d+)\\?\]} [$inst getName] -> index
  set y [expr {$top - ($index % 4 + 1) * 33.6}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list [expr {$left + 46.1}] $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$left + 78.5}] $y] -orientation R0
  }
}

# Pack the bin at (20, 100) um of the west band with buffers, six to a row
# in 36 rows, which covers about 94% of it
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set width [$master getWidth]
set height [$master getHeight]
set x0 [expr {round(($left + 20) * $micron)}]
set y0 [expr {round(($bottom + 100) * $micron)}]
for {set row 0} {$row < 36} {incr row} {
  for {set column 0} {$column < 6} {incr column} {
    set inst [odb::dbInst_create $block $master "packed_${row}_$column"]
    $inst setLocation [expr {$x0 + $column * $width}] [expr {$y0 + $row * $height}]
    $inst setPlacementStatus PLACED
  }
}

file mkdir [file dirname $output]
write_db $output
puts "measure_region_bad: 8 macros and [expr {[llength [$block getInsts]] - 8}] buffers placed"
