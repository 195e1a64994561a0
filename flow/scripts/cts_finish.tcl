# HCU clock tree completion

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set_wire_rc -clock -layers {M4 M5}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Check that the tree reaches every clock gate and flip-flop
set unclocked {}
foreach inst [$block getInsts] {
  if {![regexp {^(ICG|SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  utl::error FLW 965 "cts_finish: [llength $unclocked] clock pins left unconnected by the tree: [lrange $unclocked 0 9]"
}
puts "cts_finish: after the tree, before the macros are hung on it"
report_worst_slack -max -digits 1

# Return the instance that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return the signal input of a buffer or inverter
proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Report whether a clock net reaches the clk port through buffers and
# inverters alone, without a clock gate
proc free_running {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "clk"}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[cell_input $driver] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# Latest arrival of the clock at a net's driver output, 0 at the port
proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
}

# Mean latest arrival over a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Sort the flip-flop clock pins of clk into gated and free-running
set gated_pins {}
set free_pins {}
set free_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set pin [get_pins "[$inst getName]/CLK"]
  if {[free_running $net]} {
    lappend free_pins $pin
    dict set free_nets [$net getName] $net
  } elseif {[get_property $pin arrival_max_rise] > 0} {
    lappend gated_pins $pin
  }
}

# Collect every net of the free-running path, from the leaves to the port
foreach net [dict values $free_nets] {
  while {![llength [$net getBTerms]]} {
    set net [[cell_input [net_driver $net]] getNet]
    dict set free_nets [$net getName] $net
  }
}
set free_mean [mean_arrival $free_pins]
set gated_mean [mean_arrival [concat $gated_pins]]
set flop_mean [mean_arrival [concat $gated_pins $free_pins]]
puts [format "cts_finish: clk latency at SS, %d gated flops %.1f ps, %d free-running flops %.1f ps, mean %.1f ps" \
  [llength $gated_pins] $gated_mean [llength $free_pins] $free_mean $flop_mean]

# Build the macro trunk: one buffer at the centre of the macros' clock pins,
# and one buffer at each macro's pins (R11)
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set macro_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macros {}
foreach entry $::hcu_macro_clocks {
  lassign $entry name pin net
  dict lappend macros $name $pin
}
set sum_x 0
set sum_y 0
dict for {name pins} $macros {
  set box [[[$block findInst $name] findITerm [lindex $pins 0]] getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set trunk [odb::dbInst_create $block $trunk_master macro_clock_trunk_buffer]
set trunk_net [odb::dbNet_create $block macro_clock_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [expr {int($sum_x / [dict size $macros])}] [expr {int($sum_y / [dict size $macros])}]
$trunk setPlacementStatus PLACED

set index 0
set macro_pins {}
dict for {name pins} $macros {
  set macro [$block findInst $name]
  set box [[$macro findITerm [lindex $pins 0]] getBBox]
  set buffer [odb::dbInst_create $block $macro_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  $buffer setLocation [expr {[[$macro getBBox] xMin] - 2 * [$macro_master getWidth]}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend macro_pins [get_pins "$name/[lindex $pins 0]"]
  incr index
}

# Feed the trunk from the free-running net that gives the best worst slack
# of the paths into and out of the macros. An earlier macro clock helps the
# read path into the lane sums and costs the write paths from the
# registers, so the nets of the free-running path are tried from the port
# down, until the slack falls 20 ps below the best.
proc macro_slack {macro_pins data_pins} {
  set worst 1e9
  foreach from_to [list [list -from $macro_pins] [list -to $data_pins]] {
    foreach path [find_timing_paths {*}$from_to -path_delay max -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set data_pins {}
dict for {name pins} $macros {
  lappend data_pins {*}[get_pins "$name/*_in*"]
}
global_connect
detailed_placement
set best ""
foreach net [lsort -command {apply {{a b} {expr {[net_arrival $a] < [net_arrival $b] ? -1 : 1}}}} [dict values $free_nets]] {
  if {[[$trunk findITerm A] getNet] ne "NULL"} {
    [$trunk findITerm A] disconnect
  }
  [$trunk findITerm A] connect $net
  estimate_parasitics -placement
  set slack [macro_slack $macro_pins $data_pins]
  puts [format "cts_finish: trunk on %s (%.1f ps), macros at %.1f ps, worst macro path slack %.1f ps" \
    [$net getName] [net_arrival $net] [mean_arrival $macro_pins] $slack]
  if {$best eq "" || $slack > $best_slack} {
    set best $net
    set best_slack $slack
  } elseif {$slack < $best_slack - 20} {
    break
  }
}
[$trunk findITerm A] disconnect
[$trunk findITerm A] connect $best
estimate_parasitics -placement
puts [format "cts_finish: %d macros on %s through their trunk, %.1f ps at SS, worst macro path slack %.1f ps" \
  [dict size $macros] [$best getName] [mean_arrival $macro_pins] $best_slack]

# Regroup the scan chains by leaf clock net
source [file join [file dirname [info script]] scan_reorder.tcl]
detailed_placement

# Read the constraints again with the tree in place, so that the port
# budgets follow the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(HCU_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

# With test_mode free, rst_n also reaches the clock gates and the core
# flip-flops through the test bypass. Only shift uses that path, with the
# pin held and a 10 ns bound, so the flow gives it the same bound here and
# keeps the functional 889 ps to the synchronizer.
if {[info exists ::env(HCU_TEST_FREE)]} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
  set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins -hierarchical u_rst_sync.stage1*/D]
  # scan_en and test_mode reach the reg_clk clock gates, which only shift
  # uses, so the flow bounds them by the shift period there too.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks reg_clk]
}
estimate_parasitics -placement

# Report the tree before repair
sta::redirect_file_begin $::env(REPORTS_DIR)/4_clock_tree.txt
puts "Clock tree before repair"
puts [format "clk latency at SS: gated flops %.1f ps, free-running flops %.1f ps, macros %.1f ps" \
  $gated_mean $free_mean [mean_arrival $macro_pins]]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -clocks clk -digits 1
report_checks -path_delay max -from $macro_pins -format full_clock_expanded -digits 1
report_checks -path_delay max -to $macro_pins -format full_clock_expanded -digits 1
report_checks -path_delay min -to $macro_pins -format full_clock_expanded -digits 1
sta::redirect_file_end
source [file join [file dirname [info script]] clock_report.tcl]
clock_report tree
puts "cts_finish: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at both corners, then legalize
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
puts "cts_finish: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
