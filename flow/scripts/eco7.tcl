# HCU hold ECO on the last Vt round's routed result
#
# The Vt round (eco4.tcl) slows the data cells of the paths under its hold
# target by one Vt, and leaves flip-flops alone. On the area round's routed
# layout it stopped short: in run R19 the last Vt round read hold -4.0 ps
# at FF on the routed extraction, slowed the four LVT data cells that it
# found, and stopped at -1.6 ps, since the worst path (the scan input of
# u_link_tx.tx_flit[452], from u_rtr_rx.g_vc[0].g_entry[0].value[444]
# through hold29539) had only RVT data cells left. This round slows the
# launching flip-flops of the paths under the target by one Vt. It swaps
# cells for their twins of another Vt only, whose layouts share the
# footprint and the pins, so no wire moves and the routed extraction stays
# exact; the final report extracts the layout again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HCU_ECO_SOURCE)/6_final.odb $::env(HCU_ECO_SOURCE)/6_final.sdc
source [file join [file dirname [info script]] final_prepare.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/$::env(HCU_ECO_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Setup is read in functional mode, with the test inputs at 0, as the Vt
# round reads it; hold is read with them free, so that the shift paths
# are held too.
set test_inputs [get_ports {scan_en test_mode}]
proc figures {} {
  set_case_analysis 0 $::test_inputs
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  unset_case_analysis $::test_inputs
  set free_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  return [list $setup $tns $hold $free_hold]
}
proc report_figures {stage} {
  puts [format "eco7: %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, hold with the test inputs free %.1f ps" \
    $stage {*}[figures]]
}
proc swap_vt {inst vt} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  regsub {_(R|L|SL)$} [$master getName] _$vt twin
  replace_cell $inst $twin
}
report_figures "before swaps"

# Hold endpoints under the target, in ps (the libraries' time unit), with
# the test inputs free. The target is the Vt round's: 2 ps over sign-off's
# bar, since the final report extracts the layout again.
set hold_target 2.0
# A path's pins run from its endpoint back through the launching clock
# path (the clocks are propagated); the launching flip-flop is the one
# whose output is on the path.
proc launch_flops {target} {
  set flops {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $target -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
      if {[regexp {^(DFF|SDF)[A-Za-z0-9]+_ASAP7_75t_(L|SL)$} $master]} {
        dict set flops [[sta::sta_to_db_inst $inst] getName] $inst
      }
    }
  }
  return $flops
}

# A flip-flop's slower clock-to-output delays every path that it starts,
# so hold can only improve; a swap is kept if the worst setup slack does
# not fall, the total negative slack falls by no more than 0.1 ps and
# neither hold figure falls.
set moves 0
for {set round 1} {$round <= 5} {incr round} {
  set flops [launch_flops $hold_target]
  if {![dict size $flops]} break
  lassign [figures] setup tns hold free_hold
  set kept 0
  dict for {name inst} $flops {
    regexp {_(R|L|SL)$} [[[sta::sta_to_db_inst $inst] getMaster] getName] -> vt
    set twin [dict get {SL L L R} $vt]
    swap_vt $inst $twin
    lassign [figures] new_setup new_tns new_hold new_free_hold
    if {$new_setup >= $setup && $new_tns >= $tns - 0.1 && $new_hold >= $hold && $new_free_hold >= $free_hold} {
      puts [format "eco7: %s %s to %s: setup %.1f ps, hold %.1f ps, hold with the test inputs free %.1f ps" \
        $name $vt $twin $new_setup $new_hold $new_free_hold]
      lassign [list $new_setup $new_tns $new_hold $new_free_hold] setup tns hold free_hold
      incr kept
    } else {
      swap_vt $inst $vt
    }
  }
  incr moves $kept
  puts [format "eco7: round %d, %d of %d launching flip-flops slowed: setup %.1f ps, TNS %.1f ps, hold %.1f ps, hold with the test inputs free %.1f ps" \
    $round $kept [dict size $flops] $setup $tns $hold $free_hold]
  if {!$kept || min($hold, $free_hold) >= $hold_target} break
}
report_figures "after swaps"
puts "eco7: $moves flip-flops slowed for hold"
if {min([lindex [figures] 2], [lindex [figures] 3]) < 0.0} {
  puts "eco7: hold is still under 0 ps in this view"
}
set_case_analysis 0 $test_inputs
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
unset_case_analysis $test_inputs
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators

# Write the layout for the final report, which extracts it again
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(RESULTS_DIR)/$::env(HCU_ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/$name
}
