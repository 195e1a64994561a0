# HCU timing ECO, third round, on the routed result of the second

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HCU_ECO_SOURCE)/6_final.odb $::env(HCU_ECO_SOURCE)/6_final.sdc
source [file join [file dirname [info script]] final_prepare.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Take out fill and decap, so that new and resized cells find room
remove_fillers

# Annotate every corner with the second round's extraction. The estimate
# goes first, for the nets that this round changes, and each changed net is
# estimated again when it changes.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/$::env(HCU_ECO_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set test_inputs [get_ports {scan_en test_mode}]
proc eco_report {stage} {
  set_case_analysis 0 $::test_inputs
  puts "eco3: $stage, functional mode"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  unset_case_analysis $::test_inputs
  puts "eco3: $stage, scan_en and test_mode free"
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before repair"

# Estimate the nets that this round changes with more wire resistance and
# capacitance than the platform's averages (setRC.tcl), as the second
# round's changed nets showed once routed. Estimated with the averages, the
# 1,530 nets that the second round changed read setup -0.5 ps at SS on
# R7's extraction of the rest, where their routed extraction read -41.8 ps
# (run R9); with the resistance 1.5 times and the capacitance 1.2 times the
# averages, they read -39.5 ps. On the 188 endpoints that failed there, the
# estimate was then 5.1 ps optimistic on average, with a spread (standard
# deviation) of 12.9 ps, which the setup margin below covers.
set estimate_r_scale 1.5
set estimate_c_scale 1.2
set_wire_rc -signal -resistance [expr {3.23151e-02 * $estimate_r_scale}] \
  -capacitance [expr {1.73323e-01 * $estimate_c_scale}]

# Record each net's pins and places and each cell's master
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  dict set before [$net getName] [lsort $pins]
}
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Regions of the plan, as make measure maps them onto the built core
set core [$block getCoreArea]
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
lassign [lsort -integer [dict keys $column_edges]] left_column right_column
proc to_built {value planned built} {
  for {set i 1} {$i < [llength $planned] - 1} {incr i} {
    if {$value <= [lindex $planned $i]} break
  }
  set p0 [lindex $planned [expr {$i - 1}]]
  set p1 [lindex $planned $i]
  set b0 [lindex $built [expr {$i - 1}]]
  set b1 [lindex $built $i]
  return [expr {round($b0 + ($value - $p0) * ($b1 - $b0) / ($p1 - $p0))}]
}
set planned_x {0 46.1 54.5 78.5 86.9 133}
set built_x [list [$core xMin] $left_column [dict get $column_edges $left_column] \
  $right_column [dict get $column_edges $right_column] [$core xMax]]
set planned_y {0 64.6 199}
set built_y [list [$core yMin] $macro_bottom [$core yMax]]
set regions {}
foreach {region boxes} {
  "west band" {{0 64.6 46.1 193}}
  "east band" {{86.9 48.4 133 195}}
  "south band" {{0 0 133 35} {0 35 20 64.6} {86.9 35 133 48.4}}
  "south of the channel" {{20 35 86.9 64.6}}
} {
  dict set regions $region [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [to_built $x0 $planned_x $built_x] [to_built $y0 $planned_y $built_y] \
      [to_built $x1 $planned_x $built_x] [to_built $y1 $planned_y $built_y]
  }]
}
proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Report each region's cell area against its free area, fill and decap
# left out, as make measure counts them
proc region_utilization {} {
  global block regions obstacles
  set used {}
  foreach region [dict keys $regions] {
    dict set used $region 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [inst_box $inst]
    dict for {region boxes} $regions {
      foreach region_box $boxes {
        dict set used $region [expr {[dict get $used $region] + [overlap $box $region_box]}]
      }
    }
  }
  set figures {}
  dict for {region boxes} $regions {
    set free 0.0
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1
      set free [expr {$free + double($x1 - $x0) * ($y1 - $y0)}]
      foreach obstacle $obstacles {
        set free [expr {$free - [overlap $region_box $obstacle]}]
      }
    }
    dict set figures $region [expr {100.0 * [dict get $used $region] / $free}]
  }
  return $figures
}
proc report_regions {stage} {
  dict for {region figure} [region_utilization] {
    puts [format "eco3: %s, %s %.2f%%" $stage $region $figure]
  }
}
report_regions "before repair"

# Repair as the second round does: slew, setup with the test inputs held at
# 0, then slew on the nets that setup loaded, then hold with the test
# inputs free. The second round repaired hold to 10 ps and sign-off read
# +3.5 ps at FF, so this round keeps 15 ps.
set slew_margin 20
set setup_margin 25
set hold_margin 15
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
set_case_analysis 0 $test_inputs
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 800 -skip_gate_cloning -verbose} message]} {
  puts "eco3: setup repair stopped: $message"
}
unset_case_analysis $test_inputs
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
eco_report "after repair"
report_regions "after repair"

# Legalize only new and resized cells: lock every other cell where it is
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_insts $name]} continue
  lassign [dict get $old_insts $name] master status
  if {$master eq [[$inst getMaster] getName] && $status in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $old_insts [$inst getName]] 1]
}
check_placement
report_regions "after legalization"

# Remove the wires and guides of every net whose pins changed or moved, so
# that eco_route.tcl routes it again, globally and then in detail
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [lsort $pins]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  incr touched
}
set removed 0
dict for {name figures} $old_insts {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco3: [expr {[llength [$block getInsts]] - [dict size $old_insts] + $removed}] instances added, $removed removed, $touched nets to route again"

# Pin access for every cell before fill, which eco_route.tcl routes with
pin_access

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
