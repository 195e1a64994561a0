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
