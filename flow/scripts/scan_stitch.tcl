# HCU scan chain stitching

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_chains 16

# Trace a clock net back through buffers, inverters and clock gates to its
# port, so that each flop is put on a chain of its own clock. ORFS sources
# this hook inside a procedure, so the memo of traced nets is global.
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set root unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set inputs [list [$driver findITerm CLK]]
    }
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      set root [clock_root [[lindex $inputs 0] getNet]]
    }
  }
  dict set clock_roots $name $root
  return $root
}
set ::clock_roots {}

# Sort the scan flops by clock
set flops {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    utl::error FLW 931 "scan_stitch: [$inst getName] is clocked from $root, not clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}

# Cut the clk flops into equal vertical strips, one chain each, and chain
# 16 takes the reg_clk flops. Within a chain the order snakes down the strip
# in bands four rows high, so that each hop is short.
set band [expr {round(1.08 * $micron)}]
set core_flops [lsort -integer -index 0 [dict get $flops clk]]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [dict get $flops reg_clk]

set ordered {}
foreach members $chains {
  set rows {}
  foreach member $members {
    lassign $member x y inst
    dict lappend rows [expr {-($y / $band)}] $member
  }
  set order {}
  set direction -increasing
  foreach row [lsort -integer [dict keys $rows]] {
    lappend order {*}[lsort -integer $direction -index 0 [dict get $rows $row]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  lappend ordered [lmap member $order {lindex $member 2}]
}

# Connect each chain: scan_in to the first SI, every QN to the next SI, and
# the last QN to scan_out. SDFH has only QN, so the data inverts at each
# stage.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %8s  %s" chain clock flops "first ... last"]
set chain 0
foreach members $ordered {
  if {![llength $members]} {
    utl::error FLW 932 "scan_stitch: chain $chain has no flops"
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName].scan_qn"]
      $output connect $net
    }
  }

  # Move scan_out off its constant driver onto the last QN, and remove the
  # tie cells and buffers that drove it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }

  set clock [expr {$chain < $core_chains ? "clk" : "reg_clk"}]
  puts $report [format "%-6d %-6s %8d  %s ... %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $report
puts "scan_stitch: [llength $ordered] chains stitched, [llength $core_flops] flops on clk and [llength [dict get $flops reg_clk]] on reg_clk"
