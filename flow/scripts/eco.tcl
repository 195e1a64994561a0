# HCU timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
# The routed database of the base flow, named from this variant's results
load_design $::env(HCU_ECO_SOURCE)/6_final.odb $::env(HCU_ECO_SOURCE)/6_final.sdc
source [file join [file dirname [info script]] final_prepare.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Take out fill and decap, so that new and resized cells find room
remove_fillers

# Rename each net that has the name of an instance. The tree's free-running
# leaves give a buffer and its output net the same name, which a Verilog
# netlist cannot hold. Renaming happens before the nets are recorded, so
# their wires stay.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename "${name}_net"
  incr renamed
}
puts "eco: $renamed nets renamed apart from instances"

# Annotate every corner with the base flow's extraction of the routed
# wires. Read once, the parasitics reach only the first corner, and
# fast-corner hold is off. The placement estimate goes first, because the
# repair estimates the nets that it changes, and without an estimate it
# gives them no wire at all.
# Do not extract here: extract_parasitics stores the wire of every routed
# net again in its own RC order, and the router of eco_route.tcl then reads
# the untouched nets as different shapes. The base SPEF comes from the same
# wires and rules and gives every net the same total capacitance.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/$::env(HCU_ECO_SOURCE)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Record each net's pins, masters and places, to find the nets that the
# repair touches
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

# Move the port registers that are clocked too far from the mean arrival
# onto a nearer leaf of their own branch. The moved pins lose their share of
# the extracted leaf wire until the routed result is extracted again.
source [file join [file dirname [info script]] eco_clock.tcl]

# Estimate and annotate again, because the repair refuses parasitics that
# the clock edits left out of step
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Start the incremental global route after the clock edits. The edited
# clock nets keep the base flow's guides, which eco_route.tcl clears and
# routes again.
global_route -start_incremental

# Repair slew and capacitance, then setup and hold at both corners. The
# margins cover the difference between this estimate and sign-off's
# extraction. In run R5 the repair ended at -1.1 ps of setup and +10.0 ps of
# hold, and sign-off read -22.0 ps and -0.08 ps.
# The slew margin is 40%. At 15% the repair left 9 test enables of the
# router receiver's clock-gate clones on the scan_en tree over the limit on
# its own view, and sign-off read them at up to 345.7 ps (run R6). A trial
# on R6's layout, not saved, cleared every slew miss at 40%, with 517
# buffers in 551 nets and 262 cells resized.
set slew_margin 40
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose

# Hold scan_en and test_mode at 0 for setup repair, as the functional mode
# does. Left free, scan_en reaches the test enable of every clock gate, and in
# run R5 the repair spent its moves on those paths, which neither mode times,
# and cloned a buffer onto the scan_en tree over 100 um from its driver. Cloning
# stays off, because a clone's input wire is known only from the placement
# estimate.
# On R2's database setup repair stops with GRT-0703 after 1,077 moves,
# wherever the incremental route starts. The moves made up to then stand,
# so the error is reported and the ECO goes on.
set test_inputs [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_inputs
if {[catch {repair_timing -setup -setup_margin 20 -repair_tns 100 -max_iterations 800 -skip_gate_cloning -verbose} message]} {
  puts "eco: setup repair stopped: $message"
}
unset_case_analysis $test_inputs

# Repair slew again on the nets that setup repair loaded, with the test
# inputs free, since a constant net has no transition. Hold repair then
# covers the shift paths too.
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
repair_timing -hold -hold_margin 15 -setup_margin 0 -verbose

# Report the repaired slack as the functional mode times it
set_case_analysis 0 $test_inputs
puts "eco: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis $test_inputs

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

# Remove the wires of every net whose pins changed or moved, so that the
# router connects them again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] instances added, $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Compute pin access for every cell, the new ones included, before fill.
# eco_route.tcl routes with it (-no_pin_access). The router's own pin access
# on the filled result of R5 stopped on a scan flop's SE pin without an
# access point (DRT-1231).
pin_access

# Save the repaired and legalized database. eco_route.tcl routes it in a
# session of its own, because the router alone takes most of the memory.
write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
