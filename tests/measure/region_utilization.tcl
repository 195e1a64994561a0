# Placement density by bin and by floorplan region

set measure region_utilization
source [file dirname [info script]]/load.tcl

# No 10 um bin may be filled above 85% of its free area. Above that,
# legalization has to move cells far from their global placement and the
# routing above the bin runs short of tracks. Bins with less than a quarter
# of their area free (slivers beside macros) are reported but not held to
# the bar, because a few cells swing their density.
set bar 85.0
set bin_size 10.0
set least_free 0.25

# No floorplan region may be filled above 65% of its free area, the plan's
# bound on the regions (review finding R9).
set region_bar 65.0

set file [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : "build/flow/results/asap7/hcu/base/6_final.odb"}]
set block [read_design $file]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Area shared by two boxes {x0 y0 x1 y1}
proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Map a planned coordinate onto the built core, piecewise linear between
# matching anchors
proc map {value planned built} {
  for {set i 1} {$i < [llength $planned]} {incr i} {
    if {$value <= [lindex $planned $i] || $i == [llength $planned] - 1} break
  }
  set p0 [lindex $planned [expr {$i - 1}]]
  set p1 [lindex $planned $i]
  set b0 [lindex $built [expr {$i - 1}]]
  set b1 [lindex $built $i]
  return [expr {round($b0 + ($value - $p0) * ($b1 - $b0) / ($p1 - $p0))}]
}

# Find the macros and the blockages
set obstacles {}
set column_edges {}
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set column_edges [$box xMin] [$box xMax]
  set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $column_edges] != 2} {
  verdict 0 none "expected the macros in two columns, found [dict size $column_edges] macro x positions"
}
lassign [lsort -integer [dict keys $column_edges]] left_column right_column
say [format "core %.2f x %.2f um, macro columns at x %.2f and %.2f um, macro bottom y %.2f um" \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}] \
  [expr {double($left_column - [$core xMin]) / $micron}] [expr {double($right_column - [$core xMin]) / $micron}] \
  [expr {double($macro_bottom - [$core yMin]) / $micron}]]

# The regions as the plan draws them on a 133 x 199 um core, in um from
# its south-west corner. The built core is larger than the plan's, so each
# extent is mapped through the macro columns' edges and the macro bottom.
set planned_x {0 46.1 54.5 78.5 86.9 133}
set built_x [list [$core xMin] $left_column [dict get $column_edges $left_column] \
  $right_column [dict get $column_edges $right_column] [$core xMax]]
set planned_y {0 64.6 199}
set built_y [list [$core yMin] $macro_bottom [$core yMax]]
set regions {
  "west band" 35 {{0 64.6 46.1 193}}
  "east band" 62 {{86.9 48.4 133 195}}
  "south band" 62 {{0 0 133 35} {0 35 20 64.6} {86.9 35 133 48.4}}
  "south of the channel" 62 {{20 35 86.9 64.6}}
  "lane channel" 40 {{54.5 64.6 78.5 199}}
  "north corners" 34 {{0 193 46.1 199} {86.9 195 133 199}}
  "macro columns" 100 {{46.1 64.6 54.5 199} {78.5 64.6 86.9 199}}
}
set region_boxes {}
foreach {region planned boxes} $regions {
  dict set region_boxes $region [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [map $x0 $planned_x $built_x] [map $y0 $planned_y $built_y] [map $x1 $planned_x $built_x] [map $y1 $planned_y $built_y]
  }]
}

# Add up cell area by bin and by region. Taps count, because they hold
# their sites like any cell. Fill and decap cells are left out, so a
# filled layout reads the same as before fill.
set bin [expr {round($bin_size * $micron)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set bin_cells {}
set region_cells {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} {
    verdict 0 none "[$inst getName] is not placed"
  }
  incr cells
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set last_row [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set x0 [expr {[$core xMin] + $column * $bin}]
      set y0 [expr {[$core yMin] + $row * $bin}]
      dict set bin_cells $column,$row [expr {([dict exists $bin_cells $column,$row] ? [dict get $bin_cells $column,$row] : 0.0) +
        [overlap $cell [list $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}]]]}]
    }
  }
  dict for {region boxes} $region_boxes {
    foreach region_box $boxes {
      set shared [overlap $cell $region_box]
      if {$shared > 0} {
        dict set region_cells $region [expr {([dict exists $region_cells $region] ? [dict get $region_cells $region] : 0.0) + $shared}]
      }
    }
  }
}
if {!$cells} {
  verdict 0 none "no placed standard cells in $file"
}
say "$cells standard cells counted, fill and decap left out"

# Fill of each bin over its free area
set fills {}
set slivers 0
set worst_sliver 0.0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    set box [list $x0 $y0 [expr {min($x0 + $bin, [$core xMax])}] [expr {min($y0 + $bin, [$core yMax])}]]
    set free [overlap $box $core_box]
    foreach obstacle $obstacles {
      set free [expr {$free - [overlap $box $obstacle]}]
    }
    set used [expr {[dict exists $bin_cells $column,$row] ? [dict get $bin_cells $column,$row] : 0.0}]
    if {$free < $least_free * $bin * $bin} {
      if {$used > 0} {
        incr slivers
        set worst_sliver [expr {max($worst_sliver, 100.0 * $used / max($free, 1.0))}]
      }
      continue
    }
    lappend fills [list [expr {100.0 * $used / $free}] $column $row]
  }
}
if {![llength $fills]} {
  verdict 0 none "no bin has enough free area to be measured"
}
set fills [lsort -real -decreasing -index 0 $fills]
say [format "%d bins of %.0f um held to the bar, %d slivers with cells (densest %.0f%%) not held" \
  [llength $fills] $bin_size $slivers $worst_sliver]
say "densest bins (x, y of the south-west corner in um from the core origin):"
foreach entry [lrange $fills 0 4] {
  lassign $entry fill column row
  say [format "  %5.1f%% at (%.0f, %.0f)" $fill [expr {$column * $bin_size}] [expr {$row * $bin_size}]]
}
set over 0
foreach entry $fills {
  if {[lindex $entry 0] > $bar} {
    incr over
  }
}

# Fill of each region over its free area, beside the plan's estimate
set regions_over {}
say "region                 cells um2   free um2   utilization   planned"
foreach {region planned boxes} $regions {
  set area 0.0
  set free 0.0
  foreach region_box [dict get $region_boxes $region] {
    set free [expr {$free + [overlap $region_box $core_box]}]
    foreach obstacle $obstacles {
      set free [expr {$free - [overlap $region_box $obstacle]}]
    }
  }
  set used [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0.0}]
  set square [expr {double($micron) * $micron}]
  if {$free < $square} {
    say [format "%-22s %9.0f   %8.0f   macros only   %3d%%" $region [expr {$used / $square}] [expr {$free / $square}] $planned]
  } else {
    say [format "%-22s %9.0f   %8.0f   %10.1f%%   %3d%%" $region [expr {$used / $square}] [expr {$free / $square}] \
      [expr {100.0 * $used / $free}] $planned]
    if {100.0 * $used / $free > $region_bar} {
      lappend regions_over $region
    }
  }
}

lassign [lindex $fills 0] worst column row
set figure [format "densest bin %.1f%% at (%.0f, %.0f) um" $worst [expr {$column * $bin_size}] [expr {$row * $bin_size}]]
verdict [expr {$over == 0 && ![llength $regions_over]}] $figure \
  [format "%d of %d bins above the bar of %.0f%%, regions above %.0f%%: %s" $over [llength $fills] $bar \
    $region_bar [expr {[llength $regions_over] ? [join $regions_over ", "] : "none"}]]
