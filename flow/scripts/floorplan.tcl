# HCU core size

# Sum the synthesized cell area. Each DFFHQN counts as the SDFH of like
# drive that replaces it after the floorplan, so the utilization is the scan
# netlist's.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the outline fixed at RTL freeze
# The core was sized then for the target utilization and aspect ratio, and
# its height is a multiple of 8 rows (2.16 um, also 45 M4 tracks) and its
# width of 8 sites (0.432 um, also 9 M5 tracks), so that the north edge lies
# on a row boundary and on the macros' pin grid. Later netlists keep it.
set width $::env(HCU_CORE_WIDTH)
set height $::env(HCU_CORE_HEIGHT)

set margin $::env(HCU_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "floorplan: %d flip-flops counted as scan flops" $flops]
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
  $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  [expr {$height / $width}]]
puts "floorplan: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
