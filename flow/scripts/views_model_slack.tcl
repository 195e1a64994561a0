# Boundary slack of a timing model

source [file dirname [info script]]/views_boundary.tcl

proc views_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "views: $name is not set or names a missing or empty file"
  }
  return $::env($name)
}

# Read the model alone, with its hold model for the early paths
set model [views_file VIEWS_LIB]
set hold_model [views_file VIEWS_HOLD_LIB]
read_liberty -max $model
read_liberty -min $hold_model
puts "views: read $model for late and $hold_model for early paths"

# Write a wrapper that instantiates the model on ports of the same names
set directions {}
set bits {}
set signals 0
set channel [open [views_file VIEWS_PORTS]]
foreach line [split [read $channel] "\n"] {
  lassign $line name direction use
  if {$line eq "" || $use in {POWER GROUND}} {
    continue
  }
  incr signals
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend bits $base $bit
    set name $base
  }
  dict set directions $name [string tolower $direction]
}
close $channel

set wrapper [file dirname $::env(VIEWS_OUT)]/logs/[file tail $::env(VIEWS_OUT)].v
set channel [open $wrapper w]
puts $channel "module hcu_wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  puts $channel "  $direction $range$name;"
}
puts $channel "  hcu u_hcu ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design hcu_wrapper
if {[llength [get_ports *]] != $signals} {
  error "views: the wrapper has [llength [get_ports *]] port bits, not the $signals signal terminals of the database"
}
puts "views: linked [dict size $directions] ports of the wrapper, $signals bits"

# Take the arrivals at the database's reference pins from the Liberty session
set views_port_offsets {}
set channel [open [views_file VIEWS_DATABASE_SLACK]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^views_slack: reference (\S+) \S+ early (-?[\d.]+) late (-?[\d.]+)$} $line -> clock early late]} {
    dict set views_port_offsets $clock [list $early $late]
  }
}
close $channel
if {[dict size $views_port_offsets] != 2} {
  error "views: $::env(VIEWS_DATABASE_SLACK) gives no reference arrival of clk and reg_clk"
}

# Read the constraints as for the model, with scan_en and test_mode held,
# then propagate the clocks through the model's clock tree path arcs
unset -nocomplain ::env(HCU_TEST_FREE)
source [file dirname [info script]]/views_model_sdc.tcl
set_propagated_clock [all_clocks]

# Report the worst slack and the boundary groups
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set out $::env(VIEWS_OUT)
set channel [open $out.part w]
puts $channel "views_slack: corner $::env(VIEWS_CORNER) model [file tail $model]"
views_boundary $channel
close $channel
file rename -force $out.part $out
puts "views: wrote $out"
