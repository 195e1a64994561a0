# HCU area round on the threshold-voltage round's routed result
#
# The plan holds every floorplan region to 65% of its free area (review
# finding R9). The base layout leaves the area south of the channel at
# 64.6%, and the first timing round takes it to 66.0% with hold buffers,
# wire and slew buffers and clock-split buffers (run R13). This round gives
# area back in the regions over its target, without adding a cell: it
# takes out hold buffers whose paths keep the hold target without them,
# then sizes down data cells on paths with setup to spare. The wires of
# every net that changes are taken off, and eco_route.tcl routes the block
# again, as after the timing rounds. The Vt round then reads the routed
# result (flow/flow.mk).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HCU_ECO_SOURCE)/6_final.odb $::env(HCU_ECO_SOURCE)/6_final.sdc
source [file join [file dirname [info script]] final_prepare.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Take out fill and decap; the final report fills the layout again
remove_fillers

# Every corner on the source layout's own extraction. A resized cell keeps
# its nets and their extracted wires, so the view stays sign-off's but for
# the pin shapes. A net that a removed buffer merges is estimated.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/$::env(HCU_ECO_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The test inputs stay free throughout, so that slack at a pin covers the
# shift paths as well as the functional ones: hold of both modes is read
# at once, and setup is read on more paths than sign-off's functional
# mode times (the clock-gate test enables on scan_en among them), which
# can only keep a change out.
set test_inputs [get_ports {scan_en test_mode}]
proc figures {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
proc eco_report {stage} {
  set_case_analysis 0 $::test_inputs
  lassign [figures] setup tns hold
  unset_case_analysis $::test_inputs
  lassign [figures] free_setup free_tns free_hold
  puts [format "eco5: %s: functional mode setup %.1f ps, TNS %.1f ps, hold %.1f ps; test inputs free: setup %.1f ps, hold %.1f ps" \
    $stage $setup $tns $hold $free_setup $free_hold]
}
eco_report "before the round"

# Record each net's pins and places and each cell's master, to find the
# nets that the round touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# The clock network, from the clock ports through buffers, inverters and
# gates; none of it changes here
set clock_cells {}
set nets {}
foreach port {clk reg_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
set visited {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "eco5: [dict size $clock_cells] cells in the clock network"

# Regions of the plan, as make measure maps them onto the built core
# (the same mapping as eco3.tcl)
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
# Free area of each region, and its cell area with fill and decap left
# out, as make measure counts them
set region_free {}
dict for {region boxes} $regions {
  set free 0.0
  foreach region_box $boxes {
    lassign $region_box x0 y0 x1 y1
    set free [expr {$free + double($x1 - $x0) * ($y1 - $y0)}]
    foreach obstacle $obstacles {
      set free [expr {$free - [overlap $region_box $obstacle]}]
    }
  }
  dict set region_free $region $free
}
proc region_used {} {
  global block regions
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
  return $used
}
# The region whose boxes hold most of a cell, or none
proc cell_region {inst} {
  global regions
  set box [inst_box $inst]
  set best ""
  set most 0.0
  dict for {region boxes} $regions {
    foreach region_box $boxes {
      set shared [overlap $box $region_box]
      if {$shared > $most} {
        set most $shared
        set best $region
      }
    }
  }
  return $best
}
proc report_regions {stage used} {
  dict for {region area} $used {
    puts [format "eco5: %s, %s %.2f%%" $stage $region [expr {100.0 * $area / [dict get $::region_free $region]}]]
  }
}
set used [region_used]
report_regions "before the round" $used

# Work on the regions over the plan's bar, until each is under the target,
# a point under the bar, since routing the changed nets again moves their
# slack. The regions under the bar are left as they are.
set region_bar 65.0
set region_target 64.0
set square [expr {double([$block getDbUnitsPerMicron]) * [$block getDbUnitsPerMicron]}]
proc over_target {region} {
  return [expr {100.0 * [dict get $::used $region] / [dict get $::region_free $region] > $::region_target}]
}
set work_regions {}
dict for {region area} $used {
  if {100.0 * $area / [dict get $region_free $region] > $region_bar} {
    lappend work_regions $region
  }
}
puts "eco5: regions over the plan's $region_bar%, worked to $region_target%: [join $work_regions {, }]"
if {![llength $work_regions]} {
  puts "eco5: no region is over the bar, and the round changes nothing"
}

# Hold endpoints under a slack in ps, the libraries' time unit, which
# find_timing_paths takes for -slack_max, with the test inputs free
proc hold_endpoints_under {slack} {
  return [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack]]
}

# Bars of each change. A net that a removed buffer merges loses its wires
# and guides and is routed again from a global route of its own; R9's
# changed nets read
# 5.1 ps better estimated than routed on average, with a spread of 12.9 ps,
# so setup keeps 30 ps at every pin whose paths the change touches. Hold
# keeps 5 ps there, the margin that the second round's routed hold
# buffers needed over sign-off (R13 read +0.4 ps where the rounds'
# view read the same). The slowest slew on a resized cell's output nets,
# at any corner, is held to 75% of the 320 ps limit, as repair_design's
# slew margin is 20% to 40% in the timing rounds.
set setup_bar 30.0
set hold_bar 5.0
set slew_bar [expr {0.75 * 320.0}]

proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}
# Output pins of the drivers of an instance's inputs
proc driver_pins {sinst} {
  set pins {}
  foreach pin [get_pins -of_objects $sinst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend pins $driver
    }
  }
  return $pins
}
proc output_pins {sinst} {
  return [get_pins -of_objects $sinst -filter "direction == output"]
}

# A resized cell keeps the global route of its nets, so that they are
# routed again on the layers of the wires that this round's view reads.
# Given a global route of their own instead, the nets of the cells that
# run R18 sized down went from the upper layers to M2 and M3: net20865,
# behind wire20883 (BUFx24 to BUFx4), went from 188 um with 112 um on M5
# to 195 um with 132 um on M3, and its slew at SS from 207.6 ps in the
# round's view to 345.0 ps routed. A twin is kept only if each of its pins
# meets a guide of its net on the pin's layer, so that the detailed router
# can reach it in the old guides. Guides are cells of 0.57 um, so a pin of
# 0.22 um often crosses into a cell that is not a guide: of the first
# 64,946 cell pins of R17's Vt round (eco4), 41,596 lie inside one M1
# guide and 64,930 meet one.
proc iterm_in_guides {iterm} {
  set net [$iterm getNet]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  set pin [$iterm getBBox]
  foreach guide [$net getGuides] {
    if {![dict exists $layers [[$guide getLayer] getName]]} continue
    set box [$guide getBox]
    if {[$box xMin] <= [$pin xMax] && [$box yMin] <= [$pin yMax]
        && [$box xMax] >= [$pin xMin] && [$box yMax] >= [$pin yMin]} {
      return 1
    }
  }
  return 0
}
proc pins_in_guides {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![iterm_in_guides $iterm]} {
      return 0
    }
  }
  return 1
}

# The slew bar holds at every pin of the cell's output nets: on a long net
# the far loads see more slew than the driver's own pin. In run R15 the
# bar was read at the driver's pin only, and sign-off (run R16) found nine
# clock-gate test enables over the 320 ps limit at SS (330.6 ps) below
# scan_en buffers that the round had sized down from BUFx24 to BUFx4 and
# from BUFx16f to BUFx2.
proc net_slew {pin} {
  set slew [get_property $pin slew_max]
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    foreach load [get_pins -quiet -of_objects $net] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
  }
  return $slew
}

# Hold buffers out. A hold buffer goes if, at each corner, the worst hold
# slack through it less its own delay at that corner keeps the hold bar,
# and the paths through its driver keep the setup bar, since the driver
# takes the buffer's loads. In run R17 the round read the worst slack over
# the corners (at FF) less the largest delay (at SS), which kept buffers
# such as hold22285: 20.2 ps at FF less 20.3 ps, where each corner reads
# 68.7 ps less 19.0 ps at SS and 20.2 ps less 9.7 ps at FF. The buffer's wire
# to its loads stays with the driver, which can only slow it and add hold.
# Two buffers on one path are never taken out together: each pass takes at
# most one of a chain, and the next pass reads the slack again.
proc buffer_delay {sinst} {
  set in [lindex [get_pins -of_objects $sinst -filter "direction == input"] 0]
  set out [lindex [output_pins $sinst] 0]
  set delay 0.0
  foreach corner $::env(CORNERS) {
    foreach min_max {-min -max} {
      foreach edge [get_timing_edges -from $in -to $out] {
        foreach value [get_property $edge delay_[string range $min_max 1 end]_rise] {
          set delay [expr {max($delay, $value)}]
        }
        foreach value [get_property $edge delay_[string range $min_max 1 end]_fall] {
          set delay [expr {max($delay, $value)}]
        }
      }
    }
  }
  return $delay
}
# Hold slack through a buffer once it is out, at each corner: each early
# path at its output (one for each tag, and so for each corner) less the
# buffer's delay on that path, the output's arrival less the input's on
# the same tag. The least over the tags is returned. A tag at the output
# with no twin at the input stops the round. The timing graph is read
# directly, because find_timing_paths -through leaves the pin constrained,
# and remove_buffers then refuses the buffer (RSZ-0097, seen in a scratch
# copy of this round in run R17).
proc hold_after_removal {in out} {
  set arrivals {}
  foreach rf {rise fall} {
    set paths [[lindex [$in vertices] 0] path_iterator $rf min]
    while {[$paths has_next]} {
      set path [$paths next]
      dict set arrivals $rf,[lindex [$path tag] 0] [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  set worst 1e6
  foreach rf {rise fall} {
    set paths [[lindex [$out vertices] 0] path_iterator $rf min]
    while {[$paths has_next]} {
      set path [$paths next]
      set slack [sta::time_sta_ui [$path slack]]
      if {$slack > 1e6} continue
      set key $rf,[lindex [$path tag] 0]
      if {![dict exists $arrivals $key]} {
        $paths finish
        error "eco5: tag [$path tag] at [get_full_name $out] has no twin at [get_full_name $in]"
      }
      set delay [expr {[sta::time_sta_ui [$path arrival]] - [dict get $arrivals $key]}]
      set worst [expr {min($worst, $slack - $delay)}]
    }
    $paths finish
  }
  return $worst
}
puts "eco5: [hold_endpoints_under $hold_bar] hold endpoints under $hold_bar ps before the round (test inputs free)"
set removed_buffers 0
set removed_area 0.0
set hold_after_worst 1e6
for {set pass 1} {$pass <= 3} {incr pass} {
  set chosen {}
  set near {}
  foreach sinst [get_cells hold*] {
    set inst [sta::sta_to_db_inst $sinst]
    set name [$inst getName]
    if {[dict exists $clock_cells $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set region [cell_region $inst]
    if {$region ni $work_regions || ![over_target $region] || [dict exists $near $name]} continue
    set out [lindex [output_pins $sinst] 0]
    set drivers [driver_pins $sinst]
    if {[llength $drivers] != 1} continue
    set delay [buffer_delay $sinst]
    if {$delay <= 0.0} {
      error "eco5: no delay read for $name"
    }
    set in [lindex [get_pins -of_objects $sinst -filter "direction == input"] 0]
    set hold_after [hold_after_removal $in $out]
    if {$hold_after < $hold_bar || [pin_slack [lindex $drivers 0] max] < $setup_bar} continue
    # keep its neighbours on the path out of this pass
    set driver_inst [[lindex $drivers 0] instance]
    dict set near [get_name $driver_inst] 1
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      dict set near [get_name [$load instance]] 1
    }
    if {[dict exists $chosen [get_name $driver_inst]]} continue
    dict set chosen $name [list $inst [get_full_name [lindex $drivers 0]] $region $delay [pin_slack $out min]]
  }
  if {![dict size $chosen]} break
  set names [dict keys $chosen]
  dict for {name entry} $chosen {
    lassign $entry inst driver_net region
    set area [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $square}]
    dict set used $region [expr {[dict get $used $region] - $area * $square}]
    set removed_area [expr {$removed_area + $area}]
  }
  # remove_buffers strips every buffer, the clock tree too, when its
  # argument is empty or matches no cell, and it takes the names as
  # separate arguments: a list given as one argument matched nothing on a
  # first run of this round, which stopped at the count check below
  if {![llength $names] || [llength [get_cells -quiet $names]] != [llength $names]} {
    error "eco5: the buffer list is empty or names cells that are not there"
  }
  set count [llength [$block getInsts]]
  remove_buffers {*}$names
  set gone [expr {$count - [llength [$block getInsts]]}]
  if {$gone != [llength $names]} {
    error "eco5: remove_buffers took out $gone cells for a list of [llength $names]"
  }
  # The driver's net now reaches the buffer's loads: estimate it
  set estimated 0
  dict for {name entry} $chosen {
    set driver [get_pins -quiet [lindex $entry 1]]
    set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
    if {$net eq ""} {
      puts "eco5: [lindex $entry 1], the driver of $name, has no net after the pass"
      continue
    }
    est::estimate_parasitic_net $net
    incr estimated
  }
  # Hold through each driver once its buffer is out, against the estimate
  set delays {}
  dict for {name entry} $chosen {
    lappend delays [lindex $entry 3]
    set hold_after_worst [expr {min($hold_after_worst, [pin_slack [get_pins [lindex $entry 1]] min])}]
  }
  set delays [lsort -real $delays]
  # The drivers now drive the buffers' loads; their nets' slew is reported,
  # and the round stops if it is over the bar
  set driver_slew 0.0
  dict for {name entry} $chosen {
    set driver_slew [expr {max($driver_slew, [net_slew [get_pins [lindex $entry 1]]])}]
  }
  puts [format "eco5: pass %d, worst slew on the drivers' nets %.1f ps" $pass $driver_slew]
  if {$driver_slew > $slew_bar} {
    error "eco5: a driver of a removed hold buffer has $driver_slew ps of slew on its net, over the bar of $slew_bar ps"
  }
  puts [format "eco5: pass %d, buffer delays %.1f to %.1f ps (median %.1f), worst hold through the drivers after it %.1f ps" \
    $pass [lindex $delays 0] [lindex $delays end] [lindex $delays [expr {[llength $delays] / 2}]] $hold_after_worst]
  if {$estimated != [dict size $chosen]} {
    error "eco5: [expr {[dict size $chosen] - $estimated}] drivers of the pass's buffers have no net"
  }
  incr removed_buffers [llength $names]
  puts [format "eco5: hold buffer pass %d, %d taken out: setup %.1f ps, TNS %.1f ps, hold %.1f ps (test inputs free)" \
    $pass [llength $names] {*}[figures]]
}
puts [format "eco5: %d hold buffers taken out, %.2f um2" $removed_buffers $removed_area]
puts "eco5: [hold_endpoints_under $hold_bar] hold endpoints under $hold_bar ps after the hold buffers (test inputs free)"
eco_report "after the hold buffers"

# Data cells sized down, in the regions still over the target. Each cell
# with a smaller twin of the same function and Vt is tried from the
# smallest twin up, and the first that keeps the setup and hold bars at its
# outputs and at its drivers (whose load falls) and the slew bar on its
# output nets is kept. The larger savings go first. Flip-flops, clock gates,
# the clock network and tap cells are left alone.
set twins {}
foreach lib_cell [get_lib_cells *] {
  set name [get_name $lib_cell]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> base vt]} continue
  if {[regexp {x1p|xp|^SDF|^ICG|^DFFHQx4} $name] || [dict exists $twins $base,$vt $name]} continue
  dict set twins $base,$vt $name [get_property $lib_cell area]
}
set candidates {}
foreach sinst [get_cells *] {
  set inst [sta::sta_to_db_inst $sinst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_cells $name] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master]} continue
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> base vt]} continue
  if {![dict exists $twins $base,$vt $master]} continue
  set region [cell_region $inst]
  if {$region ni $work_regions} continue
  set area [dict get $twins $base,$vt $master]
  set smaller {}
  dict for {twin twin_area} [dict get $twins $base,$vt] {
    if {$twin_area < $area - 1e-6} {
      lappend smaller [list $twin $twin_area]
    }
  }
  if {![llength $smaller]} continue
  set smaller [lsort -real -index 1 $smaller]
  lappend candidates [list $sinst $region $area $smaller [expr {$area - [lindex $smaller 0 1]}]]
}
set candidates [lsort -real -decreasing -index 4 $candidates]
puts "eco5: [llength $candidates] data cells with a smaller twin in the regions over the target"
# Output pins of the cells that an instance drives, where their output's
# slew follows their input's: the loads' own outputs, but for flip-flops
# and clock gates, whose outputs follow their clock
proc load_output_pins {sinst} {
  set pins {}
  foreach pin [output_pins $sinst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_inst [$load instance]
      if {[regexp {^(SDF|DFF|ICG)} [get_property $load_inst ref_name]]} continue
      foreach out [output_pins $load_inst] {
        lappend pins $out
      }
    }
  }
  return $pins
}
# The slew bar holds on the cell's output nets and on the output nets of
# the cells that it drives: a smaller cell slows its loads' input edges and
# so their output edges. In run R17 the round sized down wire32026 and
# wire32678, the two buffers in a row before net32660, each keeping the
# bar on its own output net, and sign-off read 337.8 ps at SS on net32660.
proc keeps_bars {sinst drivers} {
  foreach pin [output_pins $sinst] {
    if {[pin_slack $pin max] < $::setup_bar || [pin_slack $pin min] < $::hold_bar
        || [net_slew $pin] > $::slew_bar} {
      return 0
    }
  }
  foreach pin [load_output_pins $sinst] {
    if {[net_slew $pin] > $::slew_bar} {
      return 0
    }
  }
  foreach pin $drivers {
    if {[pin_slack $pin max] < $::setup_bar || [pin_slack $pin min] < $::hold_bar} {
      return 0
    }
  }
  return 1
}
set resized 0
set resized_area 0.0
foreach candidate $candidates {
  lassign $candidate sinst region area smaller
  if {![over_target $region]} continue
  set inst [sta::sta_to_db_inst $sinst]
  set master [[$inst getMaster] getName]
  set drivers [driver_pins $sinst]
  if {![keeps_bars $sinst $drivers]} continue
  foreach twin $smaller {
    lassign $twin twin_name twin_area
    replace_cell $sinst $twin_name
    if {[pins_in_guides $inst] && [keeps_bars $sinst $drivers]} {
      dict set used $region [expr {[dict get $used $region] - ($area - $twin_area) * $square}]
      set resized_area [expr {$resized_area + $area - $twin_area}]
      incr resized
      set master ""
      break
    }
  }
  if {$master ne ""} {
    replace_cell $sinst $master
  }
}
puts [format "eco5: %d data cells sized down, %.2f um2" $resized $resized_area]
eco_report "after sizing"

puts "eco5: [hold_endpoints_under $hold_bar] hold endpoints under $hold_bar ps after sizing (test inputs free)"

# No cell grew or was added, so every cell stays where it is
check_placement
set used [region_used]
report_regions "after the round" $used
set_case_analysis 0 $test_inputs
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
unset_case_analysis $test_inputs
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

# Remove the wires of every net whose pins changed, so that eco_route.tcl
# routes it again. A net whose pins stay where they were, on cells that
# were at most resized, keeps its guides (each pin of a resized cell was
# found to meet one when the twin was chosen) and is routed in detail in
# them; any other changed net loses its guides too and is routed again
# globally, then in detail.
proc net_places {signature} {
  return [lmap pin $signature {lreplace $pin 1 1}]
}
set touched 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
  if {[dict exists $before $name] && [net_places [dict get $before $name]] eq [net_places [net_signature $net]]
      && [llength [$net getGuides]]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lindex [dict get $old_insts [$inst getName]] 0] eq [[$inst getMaster] getName]} continue
      if {![iterm_in_guides $iterm]} {
        error "eco5: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of net $name meets none of its guides"
      }
    }
    incr guided
    continue
  }
  $net clearGuides
}
puts "eco5: $guided of the $touched changed nets keep their guides"

set removed 0
dict for {name figures} $old_insts {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco5: [expr {[llength [$block getInsts]] - [dict size $old_insts] + $removed}] instances added, $removed removed, $resized resized, $touched nets to route again"

# Pin access for every cell before fill, which eco_route.tcl routes with
pin_access

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
