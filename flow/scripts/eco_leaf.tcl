# HCU tree leaf split, second ECO round

# The first round's leaf split gives each group of a split gate a copy of
# the gate, on the gate's own clock input, so the tree leaf above the gate
# takes one load for each copy. The tree builder clustered 16 sinks to a
# leaf buffer; the port register moves add up to four more. In run R7 the
# copies took 26 tree leaves over 17 loads, up to 37, and the two slack
# misses of sign-off come from two of them: clknet_leaf_119_clk, at 28 loads
# and 69.3 fF, clocks u_node_rx's header select 40 ps after the leaf of the
# tag matcher that it feeds (setup -27.5 ps at SS), and clknet_leaf_56_clk,
# at 22 loads and 62.9 fF, clocks u_link_tx's output gate 57 ps after the
# replicator's hold gate at FF (hold -5.2 ps on the scan hops).
# Each leaf buffer of the tree whose net has more loads than the bar is
# split: its loads are cut in halves along the longer side of their spread
# until no group has more than the tree's cluster size, the group nearest
# the driver stays on it, and every other group gets a copy of the leaf
# buffer, on the same input, placed beside it. Beside the buffer, the
# copy's input takes the tree's routed wire to that place, which the
# extraction holds; only the copy's own leaf wire is new. Placed at its
# group's centre, on a trial of this round, not saved, a copy's input had
# no wire in the extraction: on the worst hold path at FF, -18.3 ps, the
# copy eco_leaf_split_20 switched 36 ps before clkbuf_leaf_46_clk, whose
# loads it had taken, and hold repair then put in 116 buffers.
set leaf_load_bar 17
set leaf_cluster_size 16

set block [ord::get_db_block]

# Cut a list of {iterm x y} in halves along the longer side until every
# group has at most size members
proc leaf_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -integer -index $axis $loads]
  set half [expr {[llength $ordered] / 2}]
  return [concat [leaf_groups [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [leaf_groups [lrange $ordered $half end] $size]]
}

# The tree's leaf buffers, by the tree builder's names
set heavy {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > $leaf_load_bar} {
    lappend heavy [list $inst $input $output $loads]
  }
}

set leaf_splits 0
set leaf_copies 0
set leaf_split_nets {}
set leaf_copy_nets {}
set leaf_copy_inputs {}
foreach leaf $heavy {
  lassign $leaf buffer input output loads
  set net [$output getNet]
  set located [lmap iterm $loads {list $iterm {*}[[$iterm getInst] getLocation]}]
  set groups [leaf_groups $located $leaf_cluster_size]

  # Keep the group whose centre is nearest the driver
  lassign [$buffer getLocation] buffer_x buffer_y
  set centres {}
  set nearest 0
  set nearest_distance -1
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres [list $x $y]
  }

  set index 0
  set sizes {}
  foreach group $groups centre $centres {
    lappend sizes [llength $group]
    if {$index == $nearest} {
      incr index
      continue
    }
    incr index
    set name "eco_leaf_split_$leaf_copies"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    lappend leaf_copy_nets "${name}_net"
    set input_pin [[$input getMTerm] getName]
    lappend leaf_copy_inputs [list [[$input getNet] getName] $name:$input_pin [$buffer getName]:$input_pin]
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $buffer_x $buffer_y
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
  lappend leaf_split_nets [$net getName]
  puts "eco_leaf: [$net getName] split, [llength $loads] loads into groups of [join $sizes { }]"
  incr leaf_splits
}
puts "eco_leaf: $leaf_splits tree leaves over $leaf_load_bar loads split, $leaf_copies leaf buffers added"
