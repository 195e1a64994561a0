# Liberty timing model of one corner

source [file dirname [info script]]/views_common.tcl
source [file dirname [info script]]/views_boundary.tcl

# Load the corner, its wires and the constraints without port drivers
views_load
views_parasitics
views_constraints [file dirname [info script]]/views_model_sdc.tcl

# Report the corner's slack with the session's constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Give the early and late arrival at the reference pin of a clock, from
# which the port delays count. The helper that func.sdc sources chose the
# pin and measures it.
proc views_reference {clock} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    utl::error FLW 988 "views: no single reference pin of $clock was chosen"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
        dict set times $side [sta::time_sta_ui $time]
      }
    }
  }
  if {[dict size $times] != 2} {
    utl::error FLW 989 "views: no early and late arrival of $clock at [get_full_name $pin]"
  }
  return [list [get_full_name $pin] [dict get $times min] [dict get $times max]]
}

# Tell a setup path from a hold path by the sign of its slack
proc views_side {path} {
  set margin [sta::time_sta_ui [expr {[$path data_required_time] - [$path data_arrival_time]}]]
  expr {abs($margin - [get_property $path slack]) < 0.01 ? "max" : "min"}
}

# Give the worst setup and hold slack from each data input and input
# transition into the block, with the clock of its input delay
# ({port,rf,check {slack clock}}). One search covers every input, because a
# search per port takes about half a second on this block.
proc views_input_slack {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set found {}
  foreach rf {rise fall} {
    foreach path [find_timing_paths -${rf}_from $inputs -path_delay min_max -sort_by_slack \
                    -group_path_count 10000000 -endpoint_path_count 8] {
      if {[[get_property $path endpoint] is_top_level_port]} {
        continue
      }
      set slack [get_property $path slack]
      set check [expr {[views_side $path] eq "max" ? "setup" : "hold"}]
      set key [get_full_name [get_property $path startpoint]],$rf,$check
      if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
        dict set found $key [list $slack [get_name [get_property $path startpoint_clock]]]
      }
    }
  }
  return $found
}

# Give the early and late arrival of each output transition
# ({port,rf {early late}})
proc views_output_arrivals {} {
  set times {}
  foreach rf {rise fall} {
    foreach path [find_timing_paths -${rf}_to [all_outputs] -path_delay min_max -sort_by_slack \
                    -group_path_count 10000000 -endpoint_path_count 1] {
      set key [get_full_name [get_property $path endpoint]],$rf
      set side [views_side $path]
      if {![dict exists $times $key $side]} {
        dict set times $key $side [get_property [lindex [get_property $path points] end] arrival]
      }
    }
  }
  set found {}
  dict for {key sides} $times {
    if {[dict size $sides] == 2} {
      dict set found $key [list [dict get $sides min] [dict get $sides max]]
    }
  }
  return $found
}

# Record the boundary slack and the clock references for the model check
set model [views_setting VIEWS_OUT]
set figures [file rootname $model]_database.slack
set channel [open $figures.part w]
puts $channel "views_slack: corner [views_setting VIEWS_CORNER] database [file tail $::env(VIEWS_ODB)]"
set references {}
foreach clock {clk reg_clk} {
  dict set references $clock [views_reference $clock]
  lassign [dict get $references $clock] pin early late
  set line [format "views_slack: reference %s %s early %.2f late %.2f" $clock $pin $early $late]
  puts $line
  puts $channel $line
}
views_boundary $channel
close $channel
file rename -force $figures.part $figures
puts "views: wrote $figures"

# Record the input checks with the derates of func.sdc
set derated [views_input_slack]
puts "views: [dict size $derated] input checks timed with the derates"

# Time the block again without derates, as write_timing_model does. Every
# input check of the model holds the internal data path less the capture
# insertion, so the block's own derate must be added to it here: the chip
# derates only the model's delay arcs, never a check.
unset_timing_derate
set plain [views_input_slack]
set plain_references {}
foreach clock {clk reg_clk} {
  dict set plain_references $clock [views_reference $clock]
}
set arrivals [views_output_arrivals]
puts "views: [dict size $plain] input checks and [dict size $arrivals] output transitions timed without derates"

# Write the model, named after its file
set hold_model [file rootname $model]_hold.lib
write_timing_model -library_name [file rootname [file tail $model]] \
  -cell_name [[ord::get_db_block] getName] $model.raw
puts "views: wrote $model.raw"

# Work out the derate of each input check. The input delays count from the
# reference pin, late for setup and early for hold, and that pin moves with
# the derates too, so its move is taken out of the slack change.
set corrections {}
dict for {key worst} $derated {
  lassign $worst slack clock
  if {![dict exists $plain $key] || [lindex [dict get $plain $key] 1] ne $clock
      || ![dict exists $references $clock]} {
    continue
  }
  set check [lindex [split $key ,] end]
  set index [expr {$check eq "setup" ? 2 : 1}]
  set shift [expr {[lindex [dict get $references $clock] $index] - [lindex [dict get $plain_references $clock] $index]}]
  set change [expr {[lindex [dict get $plain $key] 0] - $slack}]
  if {$check eq "setup"} {
    dict set corrections $key [expr {$change - $shift}]
  } else {
    dict set corrections $key [expr {$shift + $change}]
  }
}
puts "views: [dict size $corrections] input checks given the block's derate"

# Record the outside load of each output, which the tables are read at
set loads {}
foreach port [all_outputs] {
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}

# Give each clock-to-output table of a model the arrival that the database
# has at its output load, late for the model and early for the hold model
set late {}
set early {}
dict for {key times} $arrivals {
  dict set early $key [lindex $times 0]
  dict set late $key [lindex $times 1]
}

# Rewrite the model's check values and move each clock-to-output table so
# that it gives the database's arrival at the output's load. The tables that
# write_timing_model makes from a routed database read about a driver's load
# delay too late (26.7 ps at rtr_tx_flit[213] at SS), so they are set from
# the arrivals and keep only their slope.
proc views_rewrite {source target library corrections arrivals loads} {
  set input [open $source]
  set output [open $target.part w]
  set pin ""
  set kind ""
  set table ""
  set capacitance 0
  set axis {}
  set changed 0
  while {[gets $input line] >= 0} {
    if {[regexp {^library \(\S+\) \{$} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*capacitance : ([-\d.]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> kind]} {
    } elseif {[regexp {^\s*(\w+)\(\S*\) \{$} $line -> table]} {
      set axis {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
      set axis [lmap value [split $index ,] {string trim $value}]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set numbers [lmap value [split $values ,] {string trim $value}]
      set offset ""
      set rf [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
      if {[regexp {^(setup|hold)_(rising|falling)$} $kind -> check] && $table in {rise_constraint fall_constraint}
          && [dict exists $corrections $pin,$rf,$check]} {
        set offset [dict get $corrections $pin,$rf,$check]
      } elseif {$kind in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
                && [dict exists $arrivals $pin,$rf] && [dict exists $loads $pin] && [llength $axis] > 1} {
        set offset [expr {[dict get $arrivals $pin,$rf]
                          - [views_lookup $axis $numbers [expr {[dict get $loads $pin] + $capacitance}]]}]
      }
      if {$offset ne ""} {
        set numbers [lmap value $numbers {format %.5f [expr {$value + $offset}]}]
        set line "$head[join $numbers ,]$tail"
        incr changed
      }
    }
    puts $output $line
  }
  close $input
  close $output
  file rename -force $target.part $target
  puts "views: wrote $target, $changed tables changed"
}

# Read a one-axis table at a load, straight between its two nearest points
# and beyond its ends, as the timer does
proc views_lookup {axis values load} {
  set last [expr {[llength $axis] - 2}]
  set index 0
  while {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $axis $index [expr {$index + 1}]] low high
  lassign [lrange $values $index [expr {$index + 1}]] lower upper
  expr {$lower + ($load - $low) * ($upper - $lower) / ($high - $low)}
}

views_rewrite $model.raw $hold_model [file rootname [file tail $hold_model]] $corrections $early $loads
views_rewrite $model.raw $model [file rootname [file tail $model]] $corrections $late $loads
file delete $model.raw
