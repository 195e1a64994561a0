# Clock arrival at the port registers

set measure port_register_skew
source [file dirname [info script]]/load.tcl

# The port budgets count from the mean clock arrival over all registers
# (at_mean_arrival in the functional constraints), so a port register that
# is clocked away from that mean loses part of its inside budget. The
# arrivals across one interface's registers may spread over at most 10% of
# the clock period (88.9 ps on clk). Centred on the mean, the registers at
# either end then give up about 45 ps, a tenth of the smallest inside
# budget (417 ps on the south edge). The specification sets no skew target,
# so this bar is the project's own. The offset of each interface's mean
# from the clock's mean is reported beside it.
set spread_share 0.10

set file [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : "build/flow/results/asap7/hcu/base/6_final.odb"}]
set block [read_design $file]
read_libraries slow
set built [clock_tree_built $block]

# Find the flip-flops that drive the nets through logic alone
proc flops_driving {nets} {
  set flops {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_flop $master]} {
      dict set flops [$inst getName] $inst
      continue
    }
    if {[is_stop $master] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return $flops
}

# Collect the port registers of each interface. reg_clk is a clock, and
# reg_rst_n is an asynchronous reset bounded by a maximum delay, so neither
# has a port budget at the mean arrival. Ports that reach no register are
# unused or driven by a tie cell.
set interfaces {link west link_ router east rtr_ node south node_ register north reg_}
set members {}
foreach {interface edge prefix} $interfaces {
  set capture {}
  set launch {}
  set inputs 0
  set outputs 0
  set unregistered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $prefix* $name] || $name in {reg_clk reg_rst_n}} continue
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      incr inputs
      set found [expr {$net eq "NULL" ? {} : [flops_fed_by [list $net]]}]
      set capture [dict merge $capture $found]
    } else {
      incr outputs
      set found [expr {$net eq "NULL" ? {} : [flops_driving [list $net]]}]
      set launch [dict merge $launch $found]
    }
    if {![dict size $found]} {
      incr unregistered
    }
  }
  dict set members $interface [dict merge $capture $launch]
  say [format "%-8s %-5s %4d inputs to %4d registers, %4d outputs from %4d registers, %3d ports reach none" \
    $interface $edge $inputs [dict size $capture] $outputs [dict size $launch] $unregistered]
  if {![dict size $capture] || ![dict size $launch]} {
    verdict 0 none "no capture or no launch registers found on the $interface interface"
  }
}
if {!$built} {
  verdict 0 none "clock tree not built, so the clocks are ideal and have no arrivals to compare"
}
read_constraints $built
set parasitics [read_parasitics $block]

# Take the arrival of the rising clock edge at a pin, early or late, over
# its clock tags
proc clock_arrival {vertex side} {
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {![llength $found] || ($side eq "max" ? $time > [lindex $found 1] : $time < [lindex $found 1])} {
        set found [list $clock $time]
      }
    }
  }
  $paths finish
  return $found
}

# Take each register's arrival at SS as the midpoint of its early and late
# arrival, which is what the port budgets count from. Every flip-flop in
# the design is rising-edge triggered.
sta::find_timing
set arrivals {}
set clock_sums {}
set clock_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  if {![regexp {^(DFFH|SDFH)} [$master getName]]} {
    verdict 0 none "[$inst getName] is a [$master getName], which this script does not time"
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL"} {
    verdict 0 none "no timing pin for [$inst getName]/CLK"
  }
  set vertex [lindex [$pin vertices] 0]
  set late [clock_arrival $vertex max]
  set early [clock_arrival $vertex min]
  if {![llength $late] || ![llength $early]} continue
  set clock [lindex $late 0]
  set arrival [expr {([lindex $late 1] + [lindex $early 1]) / 2}]
  dict set arrivals [$inst getName] [list $clock $arrival]
  dict incr clock_counts $clock
  dict set clock_sums $clock [expr {([dict exists $clock_sums $clock] ? [dict get $clock_sums $clock] : 0.0) + $arrival}]
}
dict for {clock count} $clock_counts {
  set mean [expr {[dict get $clock_sums $clock] / $count}]
  dict set clock_means $clock $mean
  say [format "%-8s %6d registers, mean arrival %.1f ps" $clock $count $mean]
}

# Spread and offset of each interface at SS
say "interface clock     registers   min ps   mean ps   max ps   spread ps   bar ps   offset ps"
set misses {}
foreach {interface edge prefix} $interfaces {
  set times {}
  set clocks {}
  dict for {name inst} [dict get $members $interface] {
    if {![dict exists $arrivals $name]} {
      verdict 0 none "$name on the $interface interface has no clock arrival"
    }
    lassign [dict get $arrivals $name] clock arrival
    dict set clocks $clock 1
    lappend times $arrival
  }
  if {[dict size $clocks] != 1} {
    verdict 0 none "the $interface interface's registers are on clocks [dict keys $clocks]"
  }
  set clock [lindex [dict keys $clocks] 0]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {$high - $low}]
  set limit [expr {$spread_share * [get_property [get_clocks $clock] period]}]
  set offset [expr {$mean - [dict get $clock_means $clock]}]
  say [format "%-9s %-9s %9d %8.1f %9.1f %8.1f %11.1f %8.1f %11.1f" $interface $clock [llength $times] \
    $low $mean $high $spread $limit $offset]
  if {![info exists widest] || $spread > [lindex $widest 1]} {
    set widest [list $interface $spread]
  }
  if {$spread > $limit} {
    lappend misses [format "%s spread %.1f ps over %.1f ps" $interface $spread $limit]
  }
}

set figure [format "largest spread %.1f ps (%s) at SS, parasitics from %s" [lindex $widest 1] [lindex $widest 0] $parasitics]
verdict [expr {![llength $misses]}] $figure [join $misses {; }]
