# Scan netlist and chain trace

set work $::env(SCAN_WORK)
set core_chains 16
set chains 17
set failures 0

proc fail {item message} {
  global failures
  incr failures
  puts "scan_trace: FAIL $item $message"
}

# read the database
foreach file [list $::env(SCAN_ODB) $::env(SCAN_REPORT)] {
  if {![file exists $file]} {
    puts "scan_trace: FAIL input $file not found"
    exit 1
  }
}
puts "scan_trace: reading $::env(SCAN_ODB)"
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Apply a bad case to the database in memory
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  puts "scan_trace: applying case $::env(SCAN_CASE)"
  source $::env(SCAN_CASE)
}

# Follow a net through buffers and inverters to the scan inputs and scan
# outputs that it feeds. Each result is {kind name inversions}.
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set flip [expr {$kind eq "INV" ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + $flip}]]
        }
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop [$inst getName] $inversions]
    }
  }
  return $loads
}

# Trace a clock net back through buffers, inverters and clock gates to its
# port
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
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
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
set clock_roots {}

# count the scan flops by clock
set flop_clock {}
set clock_count {clk 0 reg_clk 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set root [expr {$net eq "NULL" ? "none" : [clock_root $net]}]
  dict set flop_clock [$inst getName] $root
  dict incr clock_count $root
}
puts "scan_trace: scan flops: [dict get $clock_count clk] on clk, [dict get $clock_count reg_clk] on reg_clk"
dict for {root count} $clock_count {
  if {$root ni {clk reg_clk}} {
    fail clocks "$count scan flops are clocked from $root"
  }
}

# Find the synchronizer first stages and keep them off the chains
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {\.stage1\$} [$inst getName]]} continue
  lappend first_stages [$inst getName]
  set output [$inst findITerm QN]
  set loads [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [scan_loads [$output getNet] 0]}]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    fail first_stage "[$inst getName] is a scan flop"
  } elseif {[llength $loads]} {
    fail first_stage "[$inst getName] feeds [lindex $loads 0 1]"
  } else {
    puts "scan_trace: pass first stage [$inst getName], a [[$inst getMaster] getName] that feeds no scan input or scan output"
  }
}
if {[llength $first_stages] == 0} {
  fail first_stage "no synchronizer first stage found by name"
}

# read the flow's chain report
set report_length {}
set channel [open $::env(SCAN_REPORT)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> chain clock length]} {
    dict set report_length $chain $length
  }
}
close $channel
if {[dict size $report_length] != $chains} {
  puts "scan_trace: FAIL report $::env(SCAN_REPORT) lists [dict size $report_length] chains, not $chains"
  exit 1
}

# Trace every chain from scan_in to scan_out
set seen {}
set traced_count {clk 0 reg_clk 0}
set table [open $work/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain < $core_chains ? "clk" : "reg_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set inverters 0
  set first ""
  set last ""
  set end ""
  set problem ""
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    set problem "scan_in\[$chain\] is not connected"
  } else {
    set net [$port getNet]
    while {$problem eq ""} {
      set loads [scan_loads $net 0]
      if {[llength $loads] != 1} {
        set from [expr {$last eq "" ? "scan_in\[$chain\]" : "QN of $last"}]
        set problem "$from reaches [llength $loads] scan inputs or scan outputs, not one"
        break
      }
      lassign [lindex $loads 0] kind name steps
      incr inverters $steps
      if {$kind eq "port"} {
        set end $name
        break
      }
      if {[dict exists $seen $name]} {
        set problem "$name is reached twice"
        break
      }
      dict set seen $name $chain
      if {[dict get $flop_clock $name] ne $clock} {
        set problem "$name is clocked from [dict get $flop_clock $name], not $clock"
        break
      }
      if {$first eq ""} {
        set first $name
      }
      set last $name
      incr length
      set net [[[$block findInst $name] findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "QN of $name is not connected"
      }
    }
  }
  dict incr traced_count $clock $length

  # check the chain
  if {$problem eq "" && $end ne "scan_out\[$chain\]"} {
    set problem "ends at $end, not scan_out\[$chain\]"
  }
  if {$problem eq "" && $length == 0} {
    set problem "has no flops"
  }
  if {$problem eq "" && [regexp {\.stage1\$} $last]} {
    set problem "ends on the synchronizer first stage $last"
  }
  if {$problem eq "" && $length != [dict get $report_length $chain]} {
    set problem "has $length flops, the flow's chain report lists [dict get $report_length $chain]"
  }
  if {$problem ne ""} {
    fail "chain $chain" $problem
    set length 0
  } else {
    puts [format "scan_trace: pass chain %-2d %-7s %5d flops, %d inverters, last %s" \
      $chain $clock $length $inverters $last]
  }
  puts $table "$chain $clock [dict get $report_length $chain] $length $inverters $last"
}
close $table

# every scan flop sits on a chain of its clock
foreach clock {clk reg_clk} {
  set traced [dict get $traced_count $clock]
  set total [dict get $clock_count $clock]
  if {$traced != $total} {
    fail "coverage $clock" "chains hold $traced of the $total scan flops on $clock"
  } else {
    puts "scan_trace: pass coverage $clock, chains hold all $total scan flops"
  }
}

# Write the netlist without physical-only cells, which have no signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/hcu_scan.v
puts "scan_trace: wrote $work/hcu_scan.v without [llength $physical] physical-only cell types"
puts "scan_trace: $failures failures"
