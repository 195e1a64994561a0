# HCU scan chain order after the clock tree

# Follow a net through buffers to the scan inputs and scan outputs that it
# feeds. Returns the flops and ports found, and the buffers on the way.
proc scan_loads {net} {
  set found {}
  set buffers {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lassign [scan_loads [$output getNet]] more more_buffers
        if {[llength $more]} {
          lappend found {*}$more
          lappend buffers $inst {*}$more_buffers
        }
      }
    }
  }
  return [list $found $buffers]
}

# Order segments into a short path. Each segment is {x_in y_in x_out y_out}
# (a flop has both ends at its location) and may be walked either way. An
# end of the path is a point {x y}, or {} when it is free. A pinned first or
# last segment stays in place but may still be turned round. Returns
# {index reversed} for each segment in path order.
proc scan_path {start end segments {pinned {0 0}}} {
  set count [llength $segments]
  if {!$count} {
    return {}
  }
  lassign $pinned pin_first pin_last

  # build a nearest-neighbour path
  set left {}
  for {set i 0} {$i < $count} {incr i} {
    lappend left $i
  }
  set order {}
  if {$pin_last} {
    set left [lrange $left 0 end-1]
  }
  if {$pin_first || ![llength $start]} {
    if {$pin_first} {
      set i 0
    } else {
      # a free start begins at the segment farthest from the middle
      set sum_x 0
      set sum_y 0
      foreach segment $segments {
        incr sum_x [lindex $segment 0]
        incr sum_y [lindex $segment 1]
      }
      set mid_x [expr {$sum_x / $count}]
      set mid_y [expr {$sum_y / $count}]
      set best -1
      foreach j $left {
        lassign [lindex $segments $j] x y
        set d [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
        if {$d > $best} {
          set best $d
          set i $j
        }
      }
    }
    lappend order [list $i 0]
    set left [lsearch -all -inline -not -exact $left $i]
    lassign [lindex $segments $i] in_x in_y x y
  } else {
    lassign $start x y
  }
  while {[llength $left]} {
    set best -1
    set pick 0
    set k 0
    foreach i $left {
      lassign [lindex $segments $i] in_x in_y out_x out_y
      set d_in [expr {abs($in_x - $x) + abs($in_y - $y)}]
      set d_out [expr {abs($out_x - $x) + abs($out_y - $y)}]
      if {$best < 0 || min($d_in, $d_out) < $best} {
        set best [expr {min($d_in, $d_out)}]
        set pick $k
        set reversed [expr {$d_out < $d_in}]
      }
      incr k
    }
    set i [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order [list $i $reversed]
    lassign [lindex $segments $i] in_x in_y out_x out_y
    if {$reversed} {
      set x $in_x
      set y $in_y
    } else {
      set x $out_x
      set y $out_y
    }
  }
  if {$pin_last} {
    lappend order [list [expr {$count - 1}] 0]
  }

  # Improve it with 2-opt. Position 0 holds the start and position count+1
  # the end, and a reversed run of segments has each segment turned round.
  set in_xs {0}
  set in_ys {0}
  set out_xs [list [lindex $start 0]]
  set out_ys [list [lindex $start 1]]
  foreach item $order {
    lassign $item i reversed
    lassign [lindex $segments $i] in_x in_y out_x out_y
    if {$reversed} {
      lassign [list $out_x $out_y $in_x $in_y] in_x in_y out_x out_y
    }
    lappend in_xs $in_x
    lappend in_ys $in_y
    lappend out_xs $out_x
    lappend out_ys $out_y
  }
  lappend in_xs [lindex $end 0]
  lappend in_ys [lindex $end 1]
  lappend out_xs 0
  lappend out_ys 0
  set free_start [expr {![llength $start]}]
  set free_end [expr {![llength $end]}]
  set improved 1
  set passes 0
  while {$improved && $passes < 100} {
    set improved 0
    incr passes

    # reverse a run of segments (2-opt)
    for {set a 0} {$a < $count} {incr a} {
      set b [expr {$a + 1}]
      set ax [lindex $out_xs $a]
      set ay [lindex $out_ys $a]
      set bx [lindex $in_xs $b]
      set by [lindex $in_ys $b]
      set open_a [expr {$a == 0 && $free_start}]
      set ab [expr {$open_a ? 0 : abs($ax - $bx) + abs($ay - $by)}]
      for {set c $b} {$c <= $count} {incr c} {
        if {$pin_first && $a == 0 && $c > 1} break
        if {$pin_last && $c == $count && $a < $count - 1} continue
        set d [expr {$c + 1}]
        set cx [lindex $out_xs $c]
        set cy [lindex $out_ys $c]
        set dx [lindex $in_xs $d]
        set dy [lindex $in_ys $d]
        set open_d [expr {$d == $count + 1 && $free_end}]
        set before [expr {$ab + ($open_d ? 0 : abs($cx - $dx) + abs($cy - $dy))}]
        set after [expr {($open_a ? 0 : abs($ax - $cx) + abs($ay - $cy)) + ($open_d ? 0 : abs($bx - $dx) + abs($by - $dy))}]
        if {$after < $before} {
          set run_in_xs [lreverse [lrange $out_xs $b $c]]
          set run_in_ys [lreverse [lrange $out_ys $b $c]]
          set out_xs [lreplace $out_xs $b $c {*}[lreverse [lrange $in_xs $b $c]]]
          set out_ys [lreplace $out_ys $b $c {*}[lreverse [lrange $in_ys $b $c]]]
          set in_xs [lreplace $in_xs $b $c {*}$run_in_xs]
          set in_ys [lreplace $in_ys $b $c {*}$run_in_ys]
          set run {}
          foreach item [lreverse [lrange $order [expr {$b - 1}] [expr {$c - 1}]]] {
            lappend run [list [lindex $item 0] [expr {![lindex $item 1]}]]
          }
          set order [lreplace $order [expr {$b - 1}] [expr {$c - 1}] {*}$run]
          set bx [lindex $in_xs $b]
          set by [lindex $in_ys $b]
          set ab [expr {$open_a ? 0 : abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }

    # Move a run of one to three segments elsewhere, either way round
    # (or-opt). Only paths with both ends fixed take these moves.
    if {$free_start || $free_end} continue
    for {set length 1} {$length <= 3} {incr length} {
      for {set p 1} {$p + $length - 1 <= $count} {incr p} {
        set e [expr {$p + $length - 1}]
        if {($pin_first && $p == 1) || ($pin_last && $e == $count)} continue
        set px [lindex $in_xs $p]
        set py [lindex $in_ys $p]
        set ex [lindex $out_xs $e]
        set ey [lindex $out_ys $e]
        set before_x [lindex $out_xs [expr {$p - 1}]]
        set before_y [lindex $out_ys [expr {$p - 1}]]
        set after_x [lindex $in_xs [expr {$e + 1}]]
        set after_y [lindex $in_ys [expr {$e + 1}]]
        set saving [expr {abs($before_x - $px) + abs($before_y - $py) + abs($ex - $after_x) + abs($ey - $after_y) - abs($before_x - $after_x) - abs($before_y - $after_y)}]
        if {$saving <= 0} continue
        set best_cost $saving
        set best_q -1
        for {set q 0} {$q <= $count} {incr q} {
          if {$q >= $p - 1 && $q <= $e} continue
          if {($pin_first && $q == 0) || ($pin_last && $q == $count)} continue
          set qx [lindex $out_xs $q]
          set qy [lindex $out_ys $q]
          set rx [lindex $in_xs [expr {$q + 1}]]
          set ry [lindex $in_ys [expr {$q + 1}]]
          set base [expr {abs($qx - $rx) + abs($qy - $ry)}]
          set forward [expr {abs($qx - $px) + abs($qy - $py) + abs($ex - $rx) + abs($ey - $ry) - $base}]
          set backward [expr {abs($qx - $ex) + abs($qy - $ey) + abs($px - $rx) + abs($py - $ry) - $base}]
          if {$forward < $best_cost} {
            set best_cost $forward
            set best_q $q
            set best_reversed 0
          }
          if {$backward < $best_cost} {
            set best_cost $backward
            set best_q $q
            set best_reversed 1
          }
        }
        if {$best_q < 0} continue

        # cut the run out and put it back after position best_q
        set run_order [lrange $order [expr {$p - 1}] [expr {$e - 1}]]
        if {$best_reversed} {
          set run_in_xs [lreverse [lrange $out_xs $p $e]]
          set run_in_ys [lreverse [lrange $out_ys $p $e]]
          set run_out_xs [lreverse [lrange $in_xs $p $e]]
          set run_out_ys [lreverse [lrange $in_ys $p $e]]
          set run_order [lmap item [lreverse $run_order] {list [lindex $item 0] [expr {![lindex $item 1]}]}]
        } else {
          set run_in_xs [lrange $in_xs $p $e]
          set run_in_ys [lrange $in_ys $p $e]
          set run_out_xs [lrange $out_xs $p $e]
          set run_out_ys [lrange $out_ys $p $e]
        }
        set at [expr {$best_q > $e ? $best_q - $length + 1 : $best_q + 1}]
        foreach name {in_xs in_ys out_xs out_ys} {
          set $name [linsert [lreplace [set $name] $p $e] $at {*}[set run_$name]]
        }
        set order [linsert [lreplace $order [expr {$p - 1}] [expr {$e - 1}]] [expr {$at - 1}] {*}$run_order]
        set improved 1
      }
    }
  }
  return $order
}

# Return the Manhattan length of a path through points {x y}
proc scan_length {points} {
  set length 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point next_x next_y
    incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return $length
}

# Return the scan wire of an order in DBU, its hops between leaf clock nets
# and its longest hop
proc scan_measure {order} {
  set wire 0
  set crossings 0
  set longest 0
  set previous ""
  foreach inst $order {
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne ""} {
      set hop [expr {abs($x - $px) + abs($y - $py)}]
      incr wire $hop
      set longest [expr {max($longest, $hop)}]
      if {$clock ne $previous_clock} {
        incr crossings
      }
    }
    set previous $inst
    set previous_clock $clock
    set px $x
    set py $y
  }
  return [list $wire $crossings $longest]
}

# Trace a chain from its scan input. Returns the flops in order, the flop
# or port that feeds each flop's SI, and the buffers on the scan paths.
proc scan_trace {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set members {}
  set feeder {}
  set buffers {}
  set net [$port getNet]
  set source $port
  while {1} {
    if {$net eq "NULL"} {
      utl::error FLW 945 "scan_reorder: chain $chain stops at [$source getName], whose output is unconnected"
    }
    lassign [scan_loads $net] next path_buffers
    lappend buffers {*}$path_buffers
    if {[llength $next] != 1} {
      utl::error FLW 942 "scan_reorder: chain $chain reaches [llength $next] scan inputs or outputs after [llength $members] flops"
    }
    set next [lindex $next 0]
    if {[$next getName] eq "scan_out\[$chain\]"} break
    if {[string match {scan_out*} [$next getName]]} {
      utl::error FLW 946 "scan_reorder: chain $chain ends at [$next getName]"
    }
    if {[dict exists $feeder $next]} {
      utl::error FLW 947 "scan_reorder: chain $chain reaches [$next getName] twice"
    }
    lappend members $next
    dict set feeder $next $source
    set source $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $members $feeder $buffers]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# A hop longer than this gets a buffer at its source, so that the scan wire
# does not load the flop's functional output.
set hop_limit [expr {20 * $micron}]
set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$hop_master eq "NULL"} {
  utl::error FLW 944 "scan_reorder: no BUFx2_ASAP7_75t_L"
}

array unset chain_order
set chain 0
set moved 0
set stale_buffers {}
set totals {0 0 0 0}
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  lassign [scan_trace $block $chain] members feeder buffers
  lappend stale_buffers {*}$buffers
  if {![llength $members]} {
    utl::error FLW 941 "scan_reorder: chain $chain has no flops"
  }

  # Group the flops by the net on their CLK pin. The first and last flops
  # stay, because their hops to the scan ports are timed against the port
  # budgets and the last must not be a synchronizer stage.
  set first [lindex $members 0]
  set last [lindex $members end]
  set groups [dict create]
  foreach inst [lrange $members 1 end-1] {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }

  # Order each group on its own, with both ends free
  set segments {}
  foreach clock [dict keys $groups] {
    set insts [dict get $groups $clock]
    set points [lmap inst $insts {$inst getLocation}]
    set path [lmap item [scan_path {} {} [lmap point $points {concat $point $point}]] {lindex $insts [lindex $item 0]}]
    dict set groups $clock $path
    dict set segments $clock [concat [[lindex $path 0] getLocation] [[lindex $path end] getLocation]]
  }

  # Order the groups as segments from the first flop to the last. The first
  # flop's group leads and the last flop's group closes the chain, so that
  # their hops to the end flops stay on one leaf net.
  set head [[$first findITerm CLK] getNet]
  set tail [[$last findITerm CLK] getNet]
  if {![dict exists $groups $head]} {
    set head ""
  }
  if {$tail eq $head || ![dict exists $groups $tail]} {
    set tail ""
  }
  set clocks {}
  foreach clock [dict keys $groups] {
    if {$clock ne $head && $clock ne $tail} {
      lappend clocks $clock
    }
  }
  if {$head ne ""} {
    set clocks [linsert $clocks 0 $head]
  }
  if {$tail ne ""} {
    lappend clocks $tail
  }
  set tour {}
  foreach item [scan_path [$first getLocation] [$last getLocation] [lmap clock $clocks {dict get $segments $clock}] \
      [list [expr {$head ne ""}] [expr {$tail ne ""}]]] {
    lassign $item i reversed
    set path [dict get $groups [lindex $clocks $i]]
    lappend tour [expr {$reversed ? [lreverse $path] : $path}]
  }

  # Order each group again between its neighbours in the tour, where that
  # is shorter
  set point [$first getLocation]
  for {set k 0} {$k < [llength $tour]} {incr k} {
    set path [lindex $tour $k]
    set next [expr {$k + 1 < [llength $tour] ? [lindex $tour [expr {$k + 1}] 0] : $last}]
    set next_point [$next getLocation]
    set points [lmap inst $path {$inst getLocation}]
    set other [lmap item [scan_path $point $next_point [lmap point $points {concat $point $point}]] {lindex $path [lindex $item 0]}]
    set other_points [lmap inst $other {$inst getLocation}]
    if {[scan_length [list $point {*}$other_points $next_point]] < [scan_length [list $point {*}$points $next_point]]} {
      lset tour $k $other
      set path $other
    }
    set point [[lindex $path end] getLocation]
  }
  set order [list $first {*}[concat {*}$tour]]
  if {[llength $members] > 1} {
    lappend order $last
  }
  if {[lsort $order] ne [lsort $members]} {
    utl::error FLW 943 "scan_reorder: chain $chain has [llength $members] flops but the new order has [llength $order] of them"
  }

  # Connect each SI whose predecessor changed straight to that predecessor's
  # QN, and leave unchanged hops with their buffers
  for {set k 1} {$k < [llength $order]} {incr k} {
    set inst [lindex $order $k]
    set previous [lindex $order [expr {$k - 1}]]
    if {[dict get $feeder $inst] eq $previous} continue
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
    incr moved
  }

  # Report the chain before and after
  lassign [scan_measure $members] wire_before crossings_before longest_before
  lassign [scan_measure $order] wire_after crossings_after longest_after
  set totals [lmap total $totals figure [list $wire_before $wire_after $crossings_before $crossings_after] {expr {$total + $figure}}]
  puts [format "scan_reorder: chain %d, %d flops in %d clock groups, scan wire %.0f um, %d hops between leaf nets, longest hop %.1f um (before %.0f um, %d, %.1f um)" \
    $chain [llength $order] [dict size $groups] [expr {double($wire_after) / $micron}] $crossings_after \
    [expr {double($longest_after) / $micron}] [expr {double($wire_before) / $micron}] $crossings_before \
    [expr {double($longest_before) / $micron}]]
  set chain_order($chain) $order
  incr chain
}

# Remove buffers of the old scan paths that lost their last load
set removed 0
set pending [lsort -unique $stale_buffers]
while {[llength $pending]} {
  set kept {}
  set changed 0
  foreach inst $pending {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
  set pending [expr {$changed ? $kept : {}}]
}

# Buffer every long hop that its flop drives directly
set hop_buffers 0
for {set chain 0} {[info exists chain_order($chain)]} {incr chain} {
  set previous ""
  foreach inst $chain_order($chain) {
    if {$previous ne ""} {
      lassign [$previous getLocation] ax ay
      lassign [$inst getLocation] bx by
      set net [[$previous findITerm QN] getNet]
      set si [$inst findITerm SI]
      if {abs($ax - $bx) + abs($ay - $by) > $hop_limit && [$si getNet] eq $net} {
        set index $hop_buffers
        while {[$block findInst "scan_hop_${chain}_$index"] ne "NULL" || [$block findNet "scan_hop_${chain}_${index}_net"] ne "NULL"} {
          incr index
        }
        set name "scan_hop_${chain}_$index"
        set buffer [odb::dbInst_create $block $hop_master $name]
        $buffer setLocation $ax $ay
        $buffer setPlacementStatus PLACED
        set hop_net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $hop_net
        $si disconnect
        $si connect $hop_net
        incr hop_buffers
      }
    }
    set previous $inst
  }
}

# Trace every chain again and check it against its new order
for {set chain 0} {[info exists chain_order($chain)]} {incr chain} {
  if {[lindex [scan_trace $block $chain] 0] ne $chain_order($chain)} {
    utl::error FLW 948 "scan_reorder: chain $chain does not trace in its new order"
  }
}
lassign $totals wire_before wire_after crossings_before crossings_after
puts [format "scan_reorder: %d chains, scan wire %.0f um (before %.0f um), %d hops between leaf nets (before %d)" \
  $chain [expr {double($wire_after) / $micron}] [expr {double($wire_before) / $micron}] $crossings_after $crossings_before]
puts "scan_reorder: $moved scan inputs moved, $hop_buffers buffers on hops over 20 um, $removed idle buffers removed"
