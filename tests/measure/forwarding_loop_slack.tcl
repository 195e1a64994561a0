# Setup slack of the forwarding loop

set measure forwarding_loop_slack
source [file dirname [info script]]/load.tcl

# The forwarding loop must close in one cycle with its slack reported
# separately (block implementation specification, Targets), so its setup
# slack at SS must be at least 0.
set bar 0.0

set file [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : "build/flow/results/asap7/hcu/base/6_final.odb"}]
set block [read_design $file]
read_libraries slow
set built [clock_tree_built $block]

# Find each lane's sum registers as the flip-flops that its take_sum select
# reaches. The loop runs from them through the forwarding mux and the adder
# back into them, and the search does not depend on the names that
# synthesis gives the sum registers.
set select_pattern {^u_accum\.g_lane\\?\[(\d+)\\?\]\.u_lane\.take_sum\$}
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp $select_pattern [$inst getName] -> lane]} {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      verdict 0 none "[$inst getName] has no connected QN"
    }
    set registers [flops_fed_by [list [$output getNet]]]
    if {![dict size $registers]} {
      verdict 0 none "the take_sum select of lane $lane reaches no register"
    }
    dict set lanes $lane [dict values $registers]
  }
}
if {![dict size $lanes]} {
  verdict 0 none "no take_sum select registers found, so the loop can't be traced"
}
set count 0
dict for {lane members} $lanes {
  incr count [llength $members]
}
say "[dict size $lanes] lanes, $count sum registers"

read_constraints $built
set parasitics [read_parasitics $block]

# Report the worst loop path of each lane at SS
say "lane   registers   worst slack ps   endpoints below 0"
set worst {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set members [dict get $lanes $lane]
  set from [lmap inst $members {sta::find_pin "[$inst getName]/CLK"}]
  set to [lmap inst $members {sta::find_pin "[$inst getName]/D"}]
  set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count [llength $to] \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    verdict 0 none "lane $lane has no timed path from a sum register back to a sum register"
  }
  set slack [get_property [lindex $ends 0] slack]
  set failing 0
  foreach end $ends {
    if {[get_property $end slack] < $bar} {
      incr failing
    }
  }
  say [format "%4d %11d %16.1f %19d" $lane [llength $members] $slack $failing]
  if {![llength $worst] || $slack < [lindex $worst 0]} {
    set worst [list $slack $lane [get_full_name [get_property [lindex $ends 0] startpoint]] \
      [get_full_name [get_property [lindex $ends 0] endpoint]]]
  }
}

# Show the worst path in full. Its ends are kept by name, because a later
# find_timing_paths frees the path objects of the earlier ones, and reading
# a freed one crashed OpenSTA (signal 11) on run R5's layout.
lassign $worst slack lane start finish
say "worst loop path, lane $lane:"
report_checks -path_delay max -from [get_pins $start] -to [get_pins $finish] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1

set figure [format "%.1f ps (lane %d) at SS, clocks %s, parasitics from %s" $slack $lane \
  [expr {$built ? "propagated" : "ideal"}] $parasitics]
verdict [expr {$slack >= $bar}] $figure "below the bar of [format %.0f $bar] ps"
