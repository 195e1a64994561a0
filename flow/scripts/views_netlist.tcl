# Final netlist

source [file dirname [info script]]/views_common.tcl
read_db [views_input VIEWS_ODB]
set block [ord::get_db_block]

# Leave out the masters that have no signal pin (fill, tap, decap), as
# sign-off does when it writes the final netlist
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $name
    puts "views: leaving out $count $name"
  }
}

# Write the netlist without supply connections
set netlist [views_setting VIEWS_OUT]
write_verilog -remove_cells $physical $netlist
puts "views: wrote $netlist"
