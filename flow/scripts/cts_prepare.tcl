# HCU clock tree preparation

# Estimate clock wires on M4 and M5, where the router puts the tree's
# branches. The platform's figure is three times their resistance.
set_wire_rc -clock -layers {M4 M5}

# Take the register files' clock pins off the clock net. The tree builder
# puts macros on a tree of their own, clocked well ahead of the flops, so
# cts_finish.tcl hangs each macro on the register tree through its own
# buffer once the tree is built.
set block [ord::get_db_block]
set ::hcu_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 961 "cts_prepare: [$inst getName]/$pin has no clock net"
    }
    lappend ::hcu_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
if {![llength $::hcu_macro_clocks]} {
  utl::error FLW 962 "cts_prepare: no macro clock pins found"
}
puts "cts_prepare: [llength $::hcu_macro_clocks] macro clock pins taken off the clock net"

# Clock gates at their flip-flops
#
# Each clock gate is cloned so that every clone drives at most 32 flops
# spread over at most 45 um (width plus height), through a leaf buffer, from
# the middle of its group. A gate's clock pin then leads its flops by its
# own delay and the buffer's, and the tree is built on the port nets only,
# with the gates as its sinks.
set gate_group 32
set micron [$block getDbUnitsPerMicron]
set gate_span [expr {45 * $micron}]

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split pins by location into about equal groups of at most size pins and
# span in width plus height
proc split_pins {pins size span} {
  set count [llength $pins]
  set parts [expr {($count + $size - 1) / $size}]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {$parts <= 1 && $count > 1 && [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $span} {
    set parts 2
  }
  if {$parts <= 1} {
    return [list $pins]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    set pa [lindex [pin_location $a] $axis]
    set pb [lindex [pin_location $b] $axis]
    expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
  }} $axis] $pins]
  set left_parts [expr {$parts / 2}]
  set cut [expr {($count * $left_parts + $parts / 2) / $parts}]
  return [concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_pins [lrange $sorted $cut end] $size $span]]
}

proc centroid {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# The gate drives only its leaf buffer. Driving 32 flops itself, even an
# ICGx8DC gave 175 ps of clock-pin slew at SS through the global routes'
# clock wires (run R4).
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  utl::error FLW 963 "cts_prepare: no clock gates found"
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_pins $sinks $gate_group $gate_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
      set net $gated_net
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    lassign [centroid $group] x y
    $clone swapMaster $gate_master
    $clone setLocation [expr {$x - [$gate_master getWidth] / 2}] $y
    $clone setPlacementStatus PLACED

    # drive the group from a buffer beside the gate
    set driver [odb::dbInst_create $block $leaf_master "[$clone getName]_leaf"]
    set gate_net [odb::dbNet_create $block "[$net getName]_gate"]
    $gate_net setSigType CLOCK
    [$clone findITerm GCLK] disconnect
    [$clone findITerm GCLK] connect $gate_net
    [$driver findITerm A] connect $gate_net
    [$driver findITerm Y] connect $net
    $driver setLocation [expr {$x + [$gate_master getWidth]}] $y
    $driver setPlacementStatus PLACED
    incr index
  }
}
puts "cts_prepare: [llength $gates] clock gates, $clones clones added, at most $gate_group flops each"

# Free-running flip-flops on leaf buffers
#
# Group the free-running flip-flops in the same way and hang each group on
# a leaf buffer behind a small one, so that the tree reaches them through
# two cells like the gated ones and needs no delay chain to balance them.
set first_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set leaves 0
foreach port {clk reg_clk} {
  set port_net [$block findNet $port]
  if {$port_net eq "NULL"} {
    utl::error FLW 964 "cts_prepare: no net $port"
  }
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDFH|DFFH)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach group [split_pins $sinks $gate_group $gate_span] {
    set first [odb::dbInst_create $block $first_master "clock_leaf_${port}_${index}_first"]
    set first_net [odb::dbNet_create $block "clock_leaf_${port}_${index}_first_net"]
    $first_net setSigType CLOCK
    [$first findITerm A] connect $port_net
    [$first findITerm Y] connect $first_net
    set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_${port}_$index"]
    set net [odb::dbNet_create $block "clock_leaf_${port}_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $first_net
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centroid $group] x y
    $buffer setLocation [expr {$x - [$leaf_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    $first setLocation [expr {$x - [$leaf_master getWidth] / 2 - [$first_master getWidth]}] $y
    $first setPlacementStatus PLACED
    incr index
    incr leaves
  }
}
puts "cts_prepare: $leaves leaf buffers for the free-running flip-flops"

# Repair the enable nets, which now fan out to every clone of their gate
# (up to 47 across the block); left to timing repair after the tree they
# gave -899 ps of setup at the gates.
estimate_parasitics -placement
repair_design_helper

# Legalize the clones and leaves before the tree is built. Placed at the
# middle of their groups, two of them can land on one spot, and the tree
# builder then left one clone's clock pin unconnected.
detailed_placement
