# HCU scan chain reorder after the clock tree

# The chains were stitched by location, before the tree existed, so that
# neighbours on a chain often sit on different gated branches and a shift
# hop sees their skew as a hold miss (30,776 hold endpoints after the tree,
# most of them scan inputs). Each chain keeps its flops, and its order is
# regrouped so that flops on one leaf clock net follow each other. The
# groups keep the order of their members along the old chain, which was a
# snake through the chain's strip.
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

  # group the flops by leaf clock net, in order of first appearance
  set groups {}
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $groups]]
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
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
      incr moved
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[$out_port getNet] ne $net} {
    $out_port disconnect
    $out_port connect $net
  }
  puts [format "scan_reorder: chain %d, %d flops on %d leaf clock nets, %d clock changes along the chain" \
    $chain [llength $order] [dict size $groups] $hops]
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
puts "scan_reorder: $chain chains reordered, $moved scan inputs moved, $buffers idle buffers removed"
