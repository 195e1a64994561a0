# HCU timing ECO routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]

# Refuse wires that were extracted in place. extract_parasitics stores the
# wire of every routed net again in its own RC order, and the router reads
# those wires back as different shapes: in run R3 it reported 1.9 million
# markers on nets that the ECO had not touched.
foreach net [$block getNets] {
  if {[llength [$net getRSegs]]} {
    error "eco: net [$net getName] carries extracted parasitics, so its wires were rewritten; write 6_0_eco.odb without extract_parasitics"
  }
}

# Take the wires off every signal net and route the block again from its
# guides, the base flow's for the untouched nets and the incremental global
# route's for the changed ones. Routing only the changed nets, with the
# others held as special wiring, left 80 rule hits and a short in run R5,
# because the router checks held wiring as fixed metal and misses the
# end-of-line and corner spacing between the two. With the wires loaded as
# routed nets instead, the router reworks the whole block anyway (run R3 and
# a trial on R5's result).
# The clock nets that eco_clock.tcl edited lost their wires but kept the
# base flow's guides, because it edits them before the incremental global
# route starts. Their guides no longer fit their pins: in run R6 the router
# stopped on two leaf drivers that no guide visited (DRT-0222). They are
# routed globally again, with the nets that have no guides at all.
set open {}
set unguided {}
set unwired 0
set clock_edits 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  } elseif {[$net getSigType] eq "CLOCK" && [llength [$net getGuides]]} {
    $net clearGuides
    incr clock_edits
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend open $net
  if {![llength [$net getGuides]]} {
    lappend unguided $net
  }
}
puts "eco: wires taken off $unwired nets, [llength $open] nets to route, guides taken off $clock_edits edited clock nets"

# Route globally the nets without guides. Setup repair can also leave a net
# behind its GRT-0703 stop, and the detailed router does not route a net
# without guides.
if {[llength $unguided]} {
  puts "eco: routing [llength $unguided] nets without guides globally"
  foreach net $unguided {
    grt::add_net_to_route $net
  }
  global_route
  foreach net $unguided {
    if {![llength [$net getGuides]]} {
      error "eco: net [$net getName] has no global route"
    }
  }
}

# Route with the pin access of eco.tcl, which was computed on the legalized
# cells before fill
detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(HCU_ECO_ROUTE_ITERATIONS) -verbose 1

set unrouted 0
foreach net $open {
  if {[$net getWire] eq "NULL"} {
    puts "eco: [$net getName] is still without wires"
    incr unrouted
  }
}
if {$unrouted} {
  error "eco: $unrouted nets were left without wires"
}
puts "eco: routed [llength $open] nets"

# Put fill and decap back, and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_final.sdc
