# HCU timing ECO, second round, on the routed result of the first

source $::env(SCRIPTS_DIR)/load.tcl
# The first round's routed database, named from this variant's results
load_design $::env(HCU_ECO_SOURCE)/6_final.odb $::env(HCU_ECO_SOURCE)/6_final.sdc
source [file join [file dirname [info script]] final_prepare.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Take out fill and decap, so that new and resized cells find room
remove_fillers

# Annotate every corner with the first round's extraction of its routed
# wires, corner by corner. On run R7 this view read setup -27.46 ps at SS
# (-1.497 ns in all) and hold -5.17 ps at FF, where sign-off read -27.5 ps,
# -1.50 ns and -5.2 ps, so the repair below sees sign-off's figures. The
# first round repaired on a placement estimate of the nets that it changed
# and ended at setup -2.1 ps and hold +15.0 ps. The estimate goes first, for
# the nets that this round changes.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/$::env(HCU_ECO_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set test_inputs [get_ports {scan_en test_mode}]
proc eco_report {stage} {
  set_case_analysis 0 $::test_inputs
  puts "eco2: $stage, functional mode"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  unset_case_analysis $::test_inputs
  puts "eco2: $stage, scan_en and test_mode free"
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "before repair"

# Record each net's pins, masters and places, to find the nets that the
# round touches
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

# No incremental global route runs in this round. Started after the leaf
# split, on a trial, not saved, setup repair stopped after 90 moves with
# GRT-0703 (no segment connects to the pin position) at -8.8 ps; started
# before it, on a second trial, after 110 moves at -8.7 ps. The first
# round's repair on R7's base layout did not meet it; its cause here is not
# known. One difference is that the first round's routing gave 542 nets
# guides from a global route of their own. Every net that this round
# changes loses its guides as well as its wires below, and eco_route.tcl
# routes those nets globally before the detailed route, as it did for the
# first round's 542.

# Split the tree leaves that the first round's gate copies loaded
source [file join [file dirname [info script]] eco_leaf.tcl]

# Annotate again from the extraction, edited for the split. Read back as
# it is, the extraction gives a split leaf the wire and load of all its old
# pins: on a trial of this round, not saved, clknet_leaf_105_clk read 88.5
# fF for 14 loads after its split, its gate copies were clocked 37 ps late
# at FF and the worst hold path read -33.0 ps. The first round read its
# extraction back in full after its own clock edits, which is how its view
# missed the late leaves that sign-off found on R7.
# So the split leaves are left out of it and estimated, with the new leaf
# nets, on M4 and M5 as the tree stages estimate clock wires. The session
# gives a net that the SPEF leaves out no wire at all unless it is
# estimated after the SPEF is read: on a trial, not saved, the split leaves
# read pin loads only.
# The tree nets above the split leaves keep their extraction, and each new
# leaf buffer's input is joined to it at the input of the leaf buffer that
# it stands beside. On a second trial, not saved, those upper nets were
# estimated too, as single clock wires: clkbuf_leaf_35_clk, which was not
# split, then read 71.0 ps at FF where its neighbours read 20 ps, and the
# worst hold path -42.5 ps. On a third, the copy's input had no wire: the
# copy eco_leaf_split_20 switched 36 ps before clkbuf_leaf_46_clk beside
# it, whose input reads 24.5 ps of routed wire, and the worst hold path
# read -18.3 ps.
set listing [file join $::env(RESULTS_DIR) eco2_split_leaves.txt]
set channel [open $listing w]
puts $channel [join $leaf_split_nets \n]
close $channel
set joins [file join $::env(RESULTS_DIR) eco2_leaf_inputs.txt]
set channel [open $joins w]
foreach join $leaf_copy_inputs {
  puts $channel [join $join { }]
}
close $channel
set edited_spef [file join $::env(RESULTS_DIR) eco2_split.spef]
puts [exec python3 [file join [file dirname [info script]] spef_drop_nets.py] $spef $edited_spef $listing $joins]
set_wire_rc -clock -layers {M4 M5}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $edited_spef
}
foreach name [concat $leaf_split_nets $leaf_copy_nets] {
  est::estimate_parasitic_net [get_nets $name]
}
puts "eco2: [llength $leaf_split_nets] split leaves and [llength $leaf_copy_nets] new leaves estimated, [llength $leaf_copy_inputs] new leaf inputs joined to the extraction"
report_net -digits 2 [lindex $leaf_split_nets 0]
report_net -digits 2 [lindex $leaf_copy_nets 0]
eco_report "after the leaf split"

# Repair as the first round does: slew, setup with the test inputs held at
# 0, then slew on the nets that setup loaded, then hold with the test
# inputs free. The view here is the extracted one for all but the nets that
# this round changes, so the margins are the base flow's after the tree
# (hold 10 ps) and a slew margin of 20%. The first round's 40% covered a
# view in which every net it had changed was estimated; on this view, a
# trial at 40%, not saved, found 235 nets over 60% of the limit, put 111
# buffers on them, where sign-off's worst slew on R7 was 266.7 ps against
# 320 ps, 17% under the limit.
set slew_margin 20
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
set_case_analysis 0 $test_inputs
if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 800 -skip_gate_cloning -verbose} message]} {
  puts "eco2: setup repair stopped: $message"
}
unset_case_analysis $test_inputs
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
eco_report "after repair"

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

# The tree nets above the split leaves keep their wires and guides, so that
# eco_route.tcl routes them again along their old guides, and the timing
# that this round repaired on, their extraction, still holds. Each guide
# that reaches the old leaf buffer's input is widened to the copy's input
# beside it. In a first run of this round (run R8) these nets lost their
# guides and were routed globally anew: clknet_4_12__leaf_clk went from
# 181 um to 88 um of wire, the replicator's hold register below it was
# clocked 44 ps earlier at FF than on R7, and sign-off read -28.4 ps of
# hold there and -43.0 ps of setup.
# A guide reaches the old input when it lies within one routing cell of
# its centre: an input pin can stand across the edge of the cell whose
# guides serve it (clkbuf_leaf_0_clk's by 75 nm).
set guide_reach [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
set upper_nets {}
set widened 0
foreach join $leaf_copy_inputs {
  lassign $join upper copy_pin old_pin
  dict set upper_nets $upper 1
  set net [$block findNet $upper]
  lassign [split $copy_pin :] copy_name copy_term
  lassign [split $old_pin :] old_name old_term
  set copy_box [[[$block findInst $copy_name] findITerm $copy_term] getBBox]
  set old_box [[[$block findInst $old_name] findITerm $old_term] getBBox]
  set x [expr {([$old_box xMin] + [$old_box xMax]) / 2}]
  set y [expr {([$old_box yMin] + [$old_box yMax]) / 2}]
  set reached 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set off_x [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set off_y [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$off_x + $off_y > $guide_reach} continue
    set wide [odb::Rect]
    $wide init [expr {min([$box xMin], [$copy_box xMin], [$old_box xMin])}] \
      [expr {min([$box yMin], [$copy_box yMin], [$old_box yMin])}] \
      [expr {max([$box xMax], [$copy_box xMax], [$old_box xMax])}] \
      [expr {max([$box yMax], [$copy_box yMax], [$old_box yMax])}]
    odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $wide [$guide isCongested]
    incr reached
  }
  if {!$reached} {
    utl::error FLW 993 "eco2: no guide of $upper reaches $old_pin, so $copy_pin could not be routed along them"
  }
  incr widened $reached
}
puts "eco2: [dict size $upper_nets] tree nets above the split leaves keep their guides, $widened guides widened to [llength $leaf_copy_inputs] new leaf inputs"

# Remove the wires and guides of every other net whose pins changed or
# moved, so that eco_route.tcl routes it again, globally and then in detail
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  if {[dict exists $upper_nets $name]} continue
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
puts "eco2: [expr {[llength [$block getInsts]] - [dict size $old_insts] + $removed}] instances added, $removed removed, $touched nets to route again"

# Pin access for every cell before fill, which eco_route.tcl routes with
pin_access

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
