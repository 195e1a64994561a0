# HCU global-route congestion map

# Write the routing usage over capacity of every global-route cell, summed
# over the signal layers M2 to M7, as rows of x, y, usage and capacity.
read_db $::env(HCU_MAP_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 991 "congestion_map: the database holds no global-route grid"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [[$block getTech] findLayer $name]
}

set output [open $::env(HCU_MAP_CSV) w]
puts $output "x_um,y_um,usage,capacity"
set total_usage 0
set total_capacity 0
set overflow 0
for {set column 0} {$column < [llength $xs]} {incr column} {
  for {set row 0} {$row < [llength $ys]} {incr row} {
    set usage 0
    set capacity 0
    foreach layer $layers {
      set layer_usage [$grid getUsage $layer $column $row]
      set layer_capacity [$grid getCapacity $layer $column $row]
      set usage [expr {$usage + $layer_usage}]
      set capacity [expr {$capacity + $layer_capacity}]
      if {$layer_usage > $layer_capacity} {
        incr overflow
      }
    }
    set total_usage [expr {$total_usage + $usage}]
    set total_capacity [expr {$total_capacity + $capacity}]
    puts $output [format "%.2f,%.2f,%.0f,%.0f" [expr {[lindex $xs $column] / $micron}] \
      [expr {[lindex $ys $row] / $micron}] $usage $capacity]
  }
}
close $output
if {$total_capacity == 0} {
  utl::error FLW 992 "congestion_map: the global-route grid has no capacity recorded"
}
puts [format "congestion_map: %d x %d cells, usage %.1f%% of capacity, %d layer cells over capacity" \
  [llength $xs] [llength $ys] [expr {100.0 * $total_usage / $total_capacity}] $overflow]
