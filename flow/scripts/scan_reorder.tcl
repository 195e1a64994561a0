# HCU scan chain reorder after the clock tree

# The chains were stitched by location, before the tree existed, so that
# neighbours on a chain often sit on different gated branches and a shift
# hop sees their skew as a hold miss (30,776 hold endpoints after the tree,
# most of them scan inputs). Each chain keeps its flops, its first flop and
# its last flop, and the rest is regrouped so that flops on one leaf clock
# net follow each other.
#
# Run R1 kept the groups in the order of their members along the old
# chain. That left hops of up to the chain's length between groups, on
# QN nets that also drive functional loads: the long scan wire gave one
# such output 51 fF and a 647 ps slew, and cost 148.8 ps of setup. So the
# order is now built by distance: from the current flop, the rest of its
# group nearest first, then the group with the nearest member.
set block [ord::get_db_block]

# Follow a net through buffers to the scan inputs and scan output it feeds
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found $inst
    } elseif {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set chain 0
set moved 0
# hops longer than this get a buffer
set hop_limit [expr {20 * [$block getDbUnitsPerMicron]}]
set hop_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$hop_master eq "NULL"} { utl::error FLW 944 "scan_reorder: no BUFx2_ASAP7_75t_L" }
set hop_buffers 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  # trace the chain from its scan input
  set members {}
  set net [$port getNet]
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] > 1} {
      utl::error FLW 942 "scan_reorder: chain $chain forks after [llength $members] flops"
    }
    if {![llength $next]} break
    set inst [lindex $next 0]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {![llength $members]} {
    utl::error FLW 941 "scan_reorder: chain $chain has no flops"
  }

  # group the flops by leaf clock net; the first and last flops stay
  set first [lindex $members 0]
  set last [lindex $members end]
  set groups [dict create]
  set where [dict create]
  foreach inst [lrange $members 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    dict set where $inst [$inst getLocation]
  }
  set order [list $first]
  lassign [$first getLocation] x y
  set group [[[$first findITerm CLK] getNet] getName]
  while {[dict size $groups]} {
    if {![dict exists $groups $group]} {
      # the next group along the old chain
      set group [lindex [dict keys $groups] 0]
    }
    # the rest of the group, nearest first
    set left [dict get $groups $group]
    dict unset groups $group
    while {[llength $left]} {
      set best ""
      set pick 0
      set k 0
      foreach inst $left {
        lassign [dict get $where $inst] ix iy
        set d [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $d < $best} { set best $d; set pick $k }
        incr k
      }
      set inst [lindex $left $pick]
      set left [lreplace $left $pick $pick]
      lappend order $inst
      lassign [dict get $where $inst] x y
    }
  }
  if {[llength $members] > 1} { lappend order $last }
  if {[llength $order] != [llength $members]} {
    utl::error FLW 943 "scan_reorder: chain $chain has [llength $members] flops but the new order has [llength $order]"
  }
  set length_old 0
  set length_new 0
  set longest_old 0
  set longest_new 0
  foreach list [list $members $order] var {length_old length_new} top {longest_old longest_new} {
    for {set k 1} {$k < [llength $list]} {incr k} {
      lassign [[lindex $list [expr {$k - 1}]] getLocation] ax ay
      lassign [[lindex $list $k] getLocation] bx by
      set hop [expr {abs($ax - $bx) + abs($ay - $by)}]
      set $var [expr {[set $var] + $hop}]
      if {$hop > [set $top]} { set $top $hop }
    }
  }
  set hops 0
  set previous ""
  foreach inst $order {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$clock ne $previous} {
      incr hops
    }
    set previous $clock
  }

  # connect the new order: scan_in, each QN to the next SI, the last QN to
  # scan_out
  set net [$port getNet]
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    # a long hop gets a buffer at its source, so that the scan wire does
    # not load the flop's functional output
    if {$previous ne ""} {
      lassign [$previous getLocation] ax ay
      lassign [$inst getLocation] bx by
      if {abs($ax - $bx) + abs($ay - $by) > $hop_limit} {
        set name "scan_hop_${chain}_$hop_buffers"
        set buffer [odb::dbInst_create $block $hop_master $name]
        $buffer setLocation $ax $ay
        $buffer setPlacementStatus PLACED
        set hop_net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $hop_net
        set net $hop_net
        incr hop_buffers
      }
    }
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
      incr moved
    }
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }
  if {[$out_port getNet] ne $net} {
    $out_port disconnect
    $out_port connect $net
  }
  set micron [$block getDbUnitsPerMicron]
  puts [format "scan_reorder: chain %d, %d flops, %d clock changes along the chain, hops %.0f um in all and %.1f um at most (%.0f and %.1f um before)" \
    $chain [llength $order] $hops [expr {double($length_new) / $micron}] [expr {double($longest_new) / $micron}] \
    [expr {double($length_old) / $micron}] [expr {double($longest_old) / $micron}]]
  incr chain
}

# Remove buffers that the old order left without a load
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
    incr buffers
  }
}
puts "scan_reorder: $chain chains reordered, $moved scan inputs moved, $hop_buffers buffers on hops over 20 um, $buffers idle buffers removed"
