# Functional constraints for the timing models

# Leave out every set_driving_cell while func.sdc is read.
# write_timing_model keeps the port drivers and counts the driver of the
# clock port into every arc, and the chip times its own drivers at the top.
# A wrapper is used instead of an edited copy of func.sdc, so that every
# other line is read exactly as the flow and sign-off read it.
set ::views_drivers 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::views_drivers
}

# Count each port delay from the clock's reference pin when the session
# times a model. A model has no registers to measure, so at_mean_arrival
# gives the bare clock. The arrival at the database's reference pin is added
# to every input delay and taken off every output delay, late for -max and
# early for -min, as the timer takes it at that pin (views_port_offsets,
# {clock {early late}}).
proc views_port_delay {command sign arguments} {
  set clock ""
  set position -1
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      set clock [lindex $arguments [incr index]]
    } elseif {$word eq "-reference_pin"} {
      incr index
    } elseif {$word in {-max -min}} {
      lappend sides $word
    } elseif {$position < 0 && [string is double -strict $word]} {
      set position $index
    }
  }
  if {$position < 0 || ![dict exists $::views_port_offsets $clock]} {
    error "views: can't count '$command $arguments' from a reference pin"
  }

  # Split a delay for both sides into one for each
  if {![llength $sides]} {
    views_port_delay $command $sign [linsert $arguments 0 -max]
    views_port_delay $command $sign [linsert $arguments 0 -min]
    return
  }
  set offset [lindex [dict get $::views_port_offsets $clock] [expr {$sides eq "-min" ? 0 : 1}]]
  set delay [expr {[lindex $arguments $position] + $sign * $offset}]
  incr ::views_shifted
  views_$command {*}[lreplace $arguments $position $position $delay]
}

set ::views_shifted 0
if {[info exists ::views_port_offsets]} {
  rename set_input_delay views_set_input_delay
  rename set_output_delay views_set_output_delay
  proc set_input_delay {args} {
    views_port_delay set_input_delay 1 $args
  }
  proc set_output_delay {args} {
    views_port_delay set_output_delay -1 $args
  }
}

source $::env(VIEWS_SDC)

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $::views_drivers set_driving_cell left out of $::env(VIEWS_SDC)"
if {[info exists ::views_port_offsets]} {
  rename set_input_delay {}
  rename set_output_delay {}
  rename views_set_input_delay set_input_delay
  rename views_set_output_delay set_output_delay
  puts "views: $::views_shifted port delays counted from the reference pins (early and late: [join $::views_port_offsets { }])"
}
