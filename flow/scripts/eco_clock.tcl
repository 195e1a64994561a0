# HCU port register clock ECO

# The port budgets count from the mean clock arrival over all registers, and
# a port register may be clocked at most 5% of the period (44.45 ps) from
# that mean. A register beyond 30 ps is moved to the leaf net of its own
# clock branch, below the same clock gate, whose registers arrive nearest
# the mean. The 14 ps left cover the new wire and the rerouted leaf.
set clock_offset_bar 30.0
set leaf_reach 30.0
# A leaf takes at most four more registers, so that its own arrival and
# slew stay near what the tree gave it.
set leaf_additions 4

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Report whether a master is a flip-flop of the core clock
proc clock_flop {master} {
  regexp {^(SDFH|DFFH)} [$master getName]
}

# Return the clock gate above a clock net, without the suffix of its
# clone, or the clock port for a free-running branch
proc clock_branch {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [regsub {(_clone_[0-9]+|_eco_copy_[0-9]+)+$} [$inst getName] {}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Collect the flip-flops that a port reaches through logic, or that reach
# a port, stopping at flip-flops and macros
proc port_flops {block} {
  set flops {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(link|rtr|node)_} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {$input} {
        set next {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend next [$iterm getInst]
          }
        }
      } else {
        set driver [$net getFirstOutput]
        set next [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      }
      foreach inst $next {
        set master [$inst getMaster]
        if {[clock_flop $master]} {
          dict set flops [$inst getName] $inst
          continue
        }
        if {[$master isBlock]} continue
        foreach iterm [$inst getITerms] {
          set pin_net [$iterm getNet]
          if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} continue
          if {($input && [$iterm isOutputSignal]) || (!$input && [$iterm isInputSignal])} {
            lappend nets $pin_net
          }
        }
      }
    }
  }
  return $flops
}

# Return the signal input pin of a buffer
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Registers whose clock pins the constraints take as port references
set reference_pins {}
set sdc_file [open [file join $::env(RESULTS_DIR) $::env(HCU_ECO_SOURCE) 6_final.sdc]]
foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc_file]] {
  dict set reference_pins $pin 1
}
close $sdc_file

# The free-running flip-flops hang below the chain of delay buffers that
# the tree builder put in to balance them against the clock gates. Their
# estimate at the tree matched the gated flops, but the routed gated tree is
# faster than estimated and the delay cells are not, so the free-running
# flops, which launch most failing paths, are clocked late. Try leaving out
# up to three delay buffers above the branch and keep the count with the
# best worst setup slack.
set free_root ""
foreach inst [$block getInsts] {
  if {![clock_flop [$inst getMaster]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [clock_branch $net] ne "port clk"} continue
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    set above [[buffer_input $driver] getNet]
    set above_driver [$above getFirstOutput]
    if {$above_driver ne "NULL" && [string match delaybuf_* [[$above_driver getInst] getName]]} {
      set free_root $driver
      break
    }
    set net $above
  }
  break
}
# The planned tree hangs the free-running flops on leaf buffers at the
# gates' level and has no delay chain, so there is nothing to leave out.
if {$free_root eq ""} {
  puts "eco_clock: no delay chain above the free-running flip-flops, none left out"
} else {
  set root_input [buffer_input $free_root]
  set chain_nets [list [$root_input getNet]]
  while {[llength $chain_nets] < 4} {
    set driver [[lindex $chain_nets end] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    lappend chain_nets [[buffer_input [$driver getInst]] getNet]
  }
  set bypass_slack {}
  for {set skipped 0} {$skipped < [llength $chain_nets]} {incr skipped} {
    $root_input disconnect
    $root_input connect [lindex $chain_nets $skipped]
    set slack [expr {[sta::worst_slack_cmd max] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "eco_clock: %s on %s, %d delay buffers left out: setup %.1f ps, %.2f ns, hold %.1f ps" \
      [$free_root getName] [[lindex $chain_nets $skipped] getName] $skipped $slack $total $hold]
    dict set bypass_slack $skipped [list $slack $total]
  }
  # Leave out more buffers only for over 1 ps of worst slack, since each one
  # also moves the free-running port registers away from the mean and costs
  # hold
  set best_skipped 0
  dict for {skipped figures} $bypass_slack {
    lassign $figures slack total
    lassign [dict get $bypass_slack $best_skipped] best_slack best_total
    if {$slack > $best_slack + 1} {
      set best_skipped $skipped
    }
  }
  $root_input disconnect
  $root_input connect [lindex $chain_nets $best_skipped]

  # Remove the delay buffers that no longer drive anything
  for {set index 0} {$index < $best_skipped} {incr index} {
    set net [lindex $chain_nets $index]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} continue
    set inst [$driver getInst]
    puts "eco_clock: removing [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "eco_clock: [$free_root getName] on [[lindex $chain_nets $best_skipped] getName], $best_skipped delay buffers left out"
}

# Split each leaf, a buffer or a clock gate, whose clock pins see a slow
# transition. The limit is 60 ps at TT. In run R2 a leaf read 66.9 ps at TT
# and under 80 ps at SS, because a leaf's slew is mostly wire and scales
# little between corners, so the bar is read at SS. The sinks of
# a leaf over it are cut in halves along the longer side of their spread,
# at least once and until no group has more than eight. The group nearest
# the driver stays on it, and every other group gets a copy of the driver, on
# the same inputs, at its centre. In run R5 a single cut in halves left 24
# pins over the limit at TT (76.3 ps at most), on leaves whose remaining
# half still spanned 20 um and whose route to its far end made an 80 um
# detour.
# Where the leaf driver is a buffer behind a clock gate, each group gets a
# copy of the gate as well as of the buffer, so that the gate drives one
# buffer as the tree sized it. In run R6 the buffers alone were copied: the
# ICGx2 u_node_rx.u_port_gate.u_icg_clone_15 then drove four leaf buffers
# with 14.5 fF, sign-off read 91.6 ps of slew and 61.8 ps of delay on it,
# and the port register below it missed input hold by 15.0 ps at SS.
# The bar stands 5 ps under the limit, because a routed leaf can read slower
# than its estimate here: in run R6 two clock pins of the router receiver's
# entry 3 read 60.2 ps at TT after routing, over the limit that this step
# used as its bar.
set slew_bar 55.0
set slow_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![regexp {^(BUF|ICG)} [[$buffer getMaster] getName]]} continue
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![clock_flop [$inst getMaster]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max_rise]
    set worst [expr {max($worst, $slew)}]
    lappend sinks $iterm
  }
  if {$worst > $slew_bar && [llength $sinks] > 1} {
    lappend slow_leaves [list $net $buffer $sinks $worst]
  }
}
set group_size 8

# Cut a list of {iterm x y} in halves along the longer side until every
# group has at most group_size sinks
proc sink_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -integer -index $axis $sinks]
  set half [expr {[llength $ordered] / 2}]
  return [concat [sink_groups [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [sink_groups [lrange $ordered $half end] $size]]
}

set split 0
set copies 0
set gate_copies 0
foreach leaf $slow_leaves {
  lassign $leaf net buffer sinks worst
  set located [lmap iterm $sinks {list $iterm {*}[[$iterm getInst] getLocation]}]
  set groups [sink_groups $located [expr {min($group_size, ([llength $sinks] + 1) / 2)}]]

  # Keep the group whose centre is nearest the driver
  lassign [$buffer getLocation] buffer_x buffer_y
  set centres {}
  set nearest 0
  set nearest_distance -1
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres [list $x $y]
  }

  # The clock gate above a leaf buffer, which is copied with it
  set gate NULL
  if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
    set above [[buffer_input $buffer] getNet]
    set above_driver [expr {$above eq "NULL" ? "NULL" : [$above getFirstOutput]}]
    if {$above_driver ne "NULL" && [regexp {^ICG} [[[$above_driver getInst] getMaster] getName]]} {
      set gate [$above_driver getInst]
    }
  }

  # Add a copy of the driver at the centre of every other group
  set index 0
  foreach group $groups centre $centres {
    if {$index == $nearest} {
      incr index
      continue
    }
    incr index
    set name "eco_clock_split_$copies"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
      }
    }
    if {$gate ne "NULL"} {
      # A copy of the gate, on the gate's inputs, drives the buffer's copy
      set gate_copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_eco_copy_$copies"]
      set gate_net [odb::dbNet_create $block "[$gate getName]_eco_copy_${copies}_net"]
      $gate_net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$gate_copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
          [$gate_copy findITerm [[$iterm getMTerm] getName]] connect $gate_net
        }
      }
      [buffer_input $copy] disconnect
      [buffer_input $copy] connect $gate_net
      $gate_copy setLocation {*}$centre
      $gate_copy setPlacementStatus PLACED
      incr gate_copies
    }
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts [format "eco_clock: %s split into %d groups of %d sinks, worst clock slew %.1f ps at SS" \
    [$net getName] [llength $groups] [llength $sinks] $worst]
  incr split
}
puts "eco_clock: $split clock leaves split, $copies drivers added, $gate_copies of them with a copy of their clock gate"

# Latency of each register of clk at each corner, midway between early and
# late, and its mean: the figures that the port budgets count from, taken
# from the same procedure as the constraints (at_mean_arrival). They are
# measured after the splits, which move every leaf below a split gate. In run
# R5 the registers were placed before the splits, none was then over 35 ps,
# and sign-off found 8 over the limit at SS.
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
if {![dict size $clock_means]} {
  utl::error FLW 981 "eco_clock: clk has no propagated latency"
}
set arrivals {}
dict for {pin corners} $clock_pins {
  set times {}
  dict for {corner time} $corners {
    dict set times $corner [expr {$time * 1e12}]
  }
  # Key by the database's name, which escapes the brackets of a bus index
  # where the timer's name does not. Keyed by the timer's name, no indexed
  # register was found, and the ECO of run R5 moved none.
  dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $times
}
set mean {}
dict for {corner time} $clock_means {
  dict set mean $corner [expr {$time * 1e12}]
}

# Offset from the mean at the corner where it is largest, with its sign
proc clock_offset {times} {
  global mean
  set worst 0.0
  dict for {corner time} $times {
    set offset [expr {$time - [dict get $mean $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Group the leaf nets by clock branch, with the mean arrival of their
# registers and the place of their driver
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
  set sums {}
  set count 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $arrivals $name]} continue
    dict for {corner time} [dict get $arrivals $name] {
      if {[dict exists $sums $corner]} {
        set time [expr {[dict get $sums $corner] + $time}]
      }
      dict set sums $corner $time
    }
    incr count
  }
  if {!$count} continue
  set leaf_mean [dict map {corner sum} $sums {expr {$sum / $count}}]
  dict lappend leaves [clock_branch $net] [list $net $leaf_mean [[$driver getInst] getLocation]]
}

# Move each port register that is clocked too far from the mean
set moved 0
set kept {}
set added {}
set checked 0
set worst_offset 0.0
dict for {name inst} [port_flops $block] {
  if {![dict exists $arrivals $name]} continue
  incr checked
  if {[dict exists $reference_pins "[string map {\\\[ \[ \\\] \]} $name]/CLK"]} continue
  set offset [clock_offset [dict get $arrivals $name]]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
  }
  if {abs($offset) <= $clock_offset_bar} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set best ""
  set branch [clock_branch $net]
  foreach leaf [expr {[dict exists $leaves $branch] ? [dict get $leaves $branch] : {}}] {
    lassign $leaf leaf_net leaf_mean place
    if {$leaf_net eq $net} continue
    set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($micron)}]
    if {$distance > $leaf_reach} continue
    if {[dict exists $added [$leaf_net getName]] && [dict get $added [$leaf_net getName]] >= $leaf_additions} continue
    set leaf_offset [clock_offset $leaf_mean]
    if {$best eq "" || abs($leaf_offset) < abs($best_offset)} {
      set best $leaf_net
      set best_offset $leaf_offset
    }
  }
  if {$best eq "" || abs($best_offset) >= abs($offset) - 5} {
    lappend kept [format "%s %+.1f ps" $name $offset]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr added [$best getName]
  puts [format "eco_clock: %s from %s (%+.1f ps) to %s (leaf mean %+.1f ps)" \
    $name [$net getName] $offset [$best getName] $best_offset]
  incr moved
}
if {!$checked} {
  utl::error FLW 982 "eco_clock: no port register has a clock arrival"
}
puts [format "eco_clock: mean arrival %s ps, %d port registers, worst %+.1f ps from the mean, %d moved, %d left: %s" \
  [dict map {corner time} $mean {format %.1f $time}] $checked $worst_offset $moved [llength $kept] [join $kept {, }]]

