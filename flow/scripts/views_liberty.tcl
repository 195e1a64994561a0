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

# Record the boundary slack and the clock references for the model check
set model [views_setting VIEWS_OUT]
set figures [file rootname $model]_database.slack
set channel [open $figures.part w]
puts $channel "views_slack: corner [views_setting VIEWS_CORNER] database [file tail $::env(VIEWS_ODB)]"

# Record the early and late arrival at each clock's reference pin, from
# which the port delays count. The helper that func.sdc sources chose the
# pin and measures it.
foreach clock {clk reg_clk} {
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
  set line [format "views_slack: reference %s %s early %.2f late %.2f" $clock [get_full_name $pin] \
              [dict get $times min] [dict get $times max]]
  puts $line
  puts $channel $line
}
views_boundary $channel
close $channel
file rename -force $figures.part $figures
puts "views: wrote $figures"

# Write the model, named after its file
write_timing_model -library_name [file rootname [file tail $model]] \
  -cell_name [[ord::get_db_block] getName] $model
puts "views: wrote $model"
