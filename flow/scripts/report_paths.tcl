# HCU placed timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

# Time functional mode as sign-off does, with scan_en and test_mode held
unset -nocomplain ::env(HCU_TEST_FREE)
read_sdc $::env(HCU_SDC_DIR)/func.sdc
estimate_parasitics -placement

# Collect a pin of every flip-flop whose name matches
proc register_pins {block pattern pin} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    if {[regexp $pattern [$inst getName]]} {
      lappend pins {*}[get_pins -quiet "[$inst getName]/$pin"]
    }
  }
  return $pins
}

# Find the flip-flops whose D input a net reaches through logic alone
proc flops_fed_by {nets} {
  set flops {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Look up a value that may not be in a dictionary yet
proc value_or_zero {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}

# The forwarding loop runs from each lane's sum register through the
# forwarding mux and the adder back into the same register. The sum
# registers are the flops that the lanes' take_sum selects reach, which
# keeps the search independent of how synthesis names them. Stage A ends at
# the registered grant and entry in the tag matcher.
set select_pattern {^u_accum\.g_lane\\?\[\d+\\?\]\.u_lane\.take_sum\$}
set stage_a_pattern {^u_tag_match\.(m_\w+|turn|err_zero|err_class)(\\?\[|\$)}
set selects {}
foreach inst [$block getInsts] {
  if {[regexp $select_pattern [$inst getName]]} {
    lappend selects [[$inst findITerm QN] getNet]
  }
}
set loop_from {}
set loop_to {}
foreach inst [flops_fed_by $selects] {
  lappend loop_from {*}[get_pins -quiet "[$inst getName]/CLK"]
  lappend loop_to {*}[get_pins -quiet "[$inst getName]/D"]
}
set stage_a_to [concat [register_pins $block $stage_a_pattern D] [register_pins $block $stage_a_pattern SI]]
puts "report_paths: [llength $loop_to] forwarding loop registers, [llength $stage_a_to] stage A endpoints"
if {![llength $loop_to] || ![llength $stage_a_to]} {
  utl::error FLW 951 "report_paths: no forwarding loop or stage A registers found"
}

sta::redirect_file_begin $reports/3_paths.txt
puts "Placed timing at SS (corner slow), functional mode, 5% OCV, 27 ps setup uncertainty"
puts "\n== setup, worst slack and total negative slack"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "\n== hold at both corners, before clock tree and hold repair"
report_worst_slack -min -digits 1

puts "\n== forwarding loop (sum register, forwarding mux, 32-bit adder, sum register)"
report_checks -path_delay max -corner slow -from $loop_from -to $loop_to \
  -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -from $loop_from -to $loop_to \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1

puts "\n== every path into the sum registers (SRAM read, forwards and operand)"
report_checks -path_delay max -corner slow -to $loop_to \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1

puts "\n== stage A (round-robin choice, tag compare, hit and allocate)"
report_checks -path_delay max -corner slow -to $stage_a_to \
  -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -to $stage_a_to \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1

puts "\n== 20 worst setup endpoints"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 1
puts "\n== worst setup path"
report_checks -path_delay max -corner slow -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
sta::redirect_file_end

# Keep the slacks of the placement estimate, before global routing
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
regexp {worst slack max (\S+)\s+tns max (\S+)\s+worst slack min (\S+)} [sta::redirect_string_end] -> wns tns hold

# Count cells by threshold voltage; SLVT may hold at most 28% of them
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]

# Map cell density in 10 um bins, for the limit of 65% in any region
set bin [expr {10 * $micron}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set density {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set column [expr {([$box xMin] - [$core xMin]) / $bin}]
  set row [expr {([$box yMin] - [$core yMin]) / $bin}]
  dict set density $column,$row [expr {[value_or_zero $density $column,$row] + double([$box getDX]) * [$box getDY]}]
}
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x0 [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
      set x1 [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
      set y0 [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
      set y1 [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
      if {$x1 > $x0 && $y1 > $y0} {
        dict set blocked $column,$row [expr {[value_or_zero $blocked $column,$row] + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
}
set worst 0.0
set crowded 0
set usable 0
dict for {key area} $density {
  set free [expr {double($bin) * $bin - [value_or_zero $blocked $key]}]
  if {$free < 0.25 * $bin * $bin} continue
  set fill [expr {$area / $free}]
  dict set density $key $fill
  set worst [expr {max($worst, $fill)}]
  incr usable
  if {$fill > 0.65} {
    incr crowded
  }
}

# Route globally for the congestion map; the result is not saved
source $::env(FASTROUTE_TCL)
set congestion $reports/3_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion -verbose

# Draw the density, the macros and the overflowing global-route cells
set scale 4.0
set svg [open $reports/3_place.svg w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} \
  [expr {$scale * [$core dx] / $micron}] [expr {$scale * [$core dy] / $micron}]]
proc rectangle {svg scale core micron x0 y0 x1 y1 style} {
  puts $svg [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" style="%s"/>} \
    [expr {$scale * ($x0 - [$core xMin]) / $micron}] [expr {$scale * ([$core yMax] - $y1) / $micron}] \
    [expr {$scale * ($x1 - $x0) / $micron}] [expr {$scale * ($y1 - $y0) / $micron}] $style]
}
dict for {key fill} $density {
  lassign [split $key ,] column row
  set x0 [expr {[$core xMin] + $column * $bin}]
  set y0 [expr {[$core yMin] + $row * $bin}]
  set shade [expr {int(255 * (1 - min($fill, 1.0)))}]
  rectangle $svg $scale $core $micron $x0 $y0 [expr {$x0 + $bin}] [expr {$y0 + $bin}] \
    "fill:rgb($shade,$shade,255)"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    rectangle $svg $scale $core $micron [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      "fill:gray;stroke:black"
  }
}
set overflows 0
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach {all x0 y0 x1 y1} [regexp -all -inline {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} [read $file]] {
    rectangle $svg $scale $core $micron [expr {$x0 * $micron}] [expr {$y0 * $micron}] \
      [expr {$x1 * $micron}] [expr {$y1 * $micron}] "fill:red;fill-opacity:0.5"
    incr overflows
  }
  close $file
}
puts $svg "</svg>"
close $svg

# Summary
set file [open $reports/3_summary.txt w]
puts $file "setup WNS at SS   $wns ps"
puts $file "setup TNS at SS   $tns ps"
puts $file "hold before CTS   $hold ps"
puts $file [format "cells             %d (SLVT %d, %.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $file [format "density           worst 10 um bin %.0f%%, %d of %d bins above 65%%" \
  [expr {100 * $worst}] $crowded $usable]
puts $file "congestion        $overflows overflowing global-route regions in 3_congestion.rpt"
close $file
puts [exec cat $reports/3_summary.txt]
puts "report_paths: paths in 3_paths.txt, picture in 3_place.svg"
