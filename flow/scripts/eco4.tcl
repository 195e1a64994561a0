# HCU threshold-voltage ECO on the last timing round's routed result

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HCU_ECO_SOURCE)/6_final.odb $::env(HCU_ECO_SOURCE)/6_final.sdc
source [file join [file dirname [info script]] final_prepare.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Time every corner on the last timing round's own extraction. This round only
# swaps cells for their twins of another threshold voltage, whose layouts
# share the footprint and the pins, so no wire moves and the extraction
# stays exact. No net is estimated, so the view is sign-off's throughout.
# The round reads the second round's layout (see flow/flow.mk).
set spef $::env(RESULTS_DIR)/$::env(HCU_ECO_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs

# Find the clock network from the clock ports through buffers and gates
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
puts "eco4: [dict size $clock_cells] cells in the clock network"

proc figures {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
proc report_figures {stage} {
  lassign [figures] setup tns hold
  unset_case_analysis $::test_inputs
  set free_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set_case_analysis 0 $::test_inputs
  puts [format "eco4: %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, hold with the test inputs free %.1f ps" \
    $stage $setup $tns $hold $free_hold]
}
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [format "%d SLVT of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
proc swap_vt {inst vt} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  regsub {_(R|L|SL)$} [$master getName] _$vt twin
  replace_cell $inst $twin
}
report_figures "before swaps"
puts "eco4: before swaps, [slvt_share]"

# Swap the LVT data cells and flip-flops of every path within the margin
# for SLVT, until no such path has one left. The clock network is left to
# the next step, because a faster clock buffer moves every flip-flop below it.
# Margins are in ps, the libraries' time unit, which find_timing_paths
# takes for -slack_max. Up to commit 4361157 they were written in seconds
# (3e-12), so the round took only the failing paths (margin 0) and its
# hold step only paths under 0 ps.
set setup_margin 3.0
proc path_cells {margin} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [[sta::sta_to_db_inst $inst] getName]
      if {[dict exists $::clock_cells $name]} continue
      if {[string match *_ASAP7_75t_L [[[sta::sta_to_db_inst $inst] getMaster] getName]]} {
        dict set cells $name $inst
      }
    }
  }
  return $cells
}
for {set round 1} {$round <= 20} {incr round} {
  set cells [path_cells $setup_margin]
  if {![dict size $cells]} break
  dict for {name inst} $cells {
    swap_vt $inst SL
  }
  puts [format "eco4: data swap round %d, %d cells: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    $round [dict size $cells] {*}[figures]]
}
report_figures "after the data swaps"

# Skew the clock by threshold voltage where a path still fails: the leaf
# buffer and the gate or buffer above it at either end of the path are
# tried one Vt slower and one faster, RVT being the slowest, and once that
# finds no more moves, the next buffer up as well. Each move is
# kept only if total negative slack falls without the worst setup slack
# falling and hold stays above the floor, since a leaf clocks both ends of
# other paths. The slow corner's slew at the moved cell is held to the
# clock-pin limit that sign-off applies at TT.
set hold_floor 4.0
set clock_slew_limit 60.0
proc free_hold {} {
  unset_case_analysis $::test_inputs
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set_case_analysis 0 $::test_inputs
  return $hold
}
proc output_slew {inst} {
  set slew 0.0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}
proc clock_feed {inst depth} {
  set feed {}
  while {[llength $feed] < $depth} {
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[regexp {^(BUF|INV|HB)} $master] ? "A" : "CLK"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $::clock_cells [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    lappend feed [$inst getName]
  }
  return $feed
}
proc leaf_candidates {margin depth} {
  set moves {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    set clock_insts {}
    set flops {}
    foreach pin [concat [[$path_end target_clk_path] pins] [[$path_end path] pins]] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set name [[sta::sta_to_db_inst $inst] getName]
      if {[dict exists $::clock_cells $name]} {
        dict set clock_insts $name $inst
      } elseif {[regexp {DFF|^SDF} [[[sta::sta_to_db_inst $inst] getMaster] getName]]} {
        dict set flops $name [sta::sta_to_db_inst $inst]
      }
    }
    # A path that ends at a clock gate's enable is captured by the gate:
    # the gate itself (whose Vt sets its setup time) and the buffers above
    # it are candidates, as a flip-flop's leaf and gate are
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      if {[string match ICG* [[$db_inst getMaster] getName]] && [get_property $pin lib_pin_name] in {ENA SE}} {
        dict set moves [$db_inst getName] $inst
        dict set flops [$db_inst getName] $db_inst
      }
    }
    dict for {flop inst} $flops {
      foreach name [clock_feed $inst $depth] {
        if {[dict exists $clock_insts $name]} {
          dict set moves $name [dict get $clock_insts $name]
        }
      }
    }
  }
  return $moves
}
set slower {SL L L R R R}
set faster {R L L SL SL SL}
set clock_moves 0
foreach depth {2 3} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set accepted {}
    lassign [figures] setup tns hold
    set free_floor [expr {min([free_hold], $hold_floor)}]
    dict for {name inst} [leaf_candidates $setup_margin $depth] {
      foreach direction {slower faster} {
        regexp {_(R|L|SL)$} [[[sta::sta_to_db_inst $inst] getMaster] getName] -> vt
        set twin [dict get [set $direction] $vt]
        if {$twin eq $vt} continue
        swap_vt $inst $twin
        lassign [figures] new_setup new_tns new_hold
        if {$new_tns > $tns + 0.1 && $new_setup >= $setup && $new_hold >= min($hold, $hold_floor)
            && [output_slew $inst] <= $clock_slew_limit} {
          puts [format "eco4: clock %s %s to %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $name $vt $twin $new_setup $new_tns $new_hold]
          lassign [list $new_setup $new_tns $new_hold] setup tns hold
          lappend accepted [list $inst $vt]
          break
        }
        swap_vt $inst $vt
      }
    }

    # Take back the pass's last moves while hold with the test inputs free
    # is under the floor, or under its figure before the pass where that
    # was already lower
    while {[llength $accepted] && [free_hold] < $free_floor} {
      lassign [lindex $accepted end] inst vt
      swap_vt $inst $vt
      set accepted [lrange $accepted 0 end-1]
      puts "eco4: clock move on [[sta::sta_to_db_inst $inst] getName] taken back for hold with the test inputs free"
    }
    incr clock_moves [llength $accepted]
    report_figures "clock pass $pass at depth $depth, [llength $accepted] moves"
    if {![llength $accepted]} break
  }
}

# Swap again the data cells that the skewed clock left within the margin
for {set round 1} {$round <= 10} {incr round} {
  set cells [path_cells $setup_margin]
  if {![dict size $cells]} break
  dict for {name inst} $cells {
    swap_vt $inst SL
  }
  puts [format "eco4: second data swap round %d, %d cells: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    $round [dict size $cells] {*}[figures]]
}

# Slow the data cells of each path that is under the hold target by one
# Vt, SLVT to LVT and LVT to RVT. A slower data cell only delays the
# arrivals through it, so hold improves everywhere and only setup has to
# be watched: a swap is kept if the worst setup slack does not fall and the
# total negative slack falls by no more than 0.1 ps. Clock cells are left
# alone, and so are flip-flops, whose clock-to-output starts other paths.
# The target leaves 2 ps over sign-off's bar, since the final report and
# sign-off extract the layout again (R11: this view read hold 8.1 ps and
# sign-off 7.7 ps).
set hold_target 2.0
proc hold_cells {target} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [$pin instance]
      set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
      set name [[sta::sta_to_db_inst $inst] getName]
      if {[dict exists $::clock_cells $name] || [regexp {DFF|^SDF} $master]} continue
      if {[regexp {_(L|SL)$} $master]} {
        dict set cells $name $inst
      }
    }
  }
  return $cells
}
set hold_moves 0
for {set round 1} {$round <= 5} {incr round} {
  set cells [hold_cells $hold_target]
  if {![dict size $cells]} break
  set kept 0
  lassign [figures] setup tns hold
  dict for {name inst} $cells {
    regexp {_(R|L|SL)$} [[[sta::sta_to_db_inst $inst] getMaster] getName] -> vt
    set twin [dict get {SL L L R} $vt]
    swap_vt $inst $twin
    lassign [figures] new_setup new_tns new_hold
    if {$new_setup >= $setup && $new_tns >= $tns - 0.1 && $new_hold >= $hold} {
      lassign [list $new_setup $new_tns $new_hold] setup tns hold
      incr kept
    } else {
      swap_vt $inst $vt
    }
  }
  incr hold_moves $kept
  puts [format "eco4: hold round %d, %d of %d cells slowed: setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
    $round $kept [dict size $cells] $setup $tns $hold]
  if {!$kept || $hold >= $hold_target} break
}

report_figures "after swaps"
puts "eco4: after swaps, [slvt_share], $clock_moves clock moves, $hold_moves data cells slowed for hold"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
unset_case_analysis $test_inputs
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

# Write the layout for the final report, which extracts it again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(RESULTS_DIR)/$::env(HCU_ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/$name
}
