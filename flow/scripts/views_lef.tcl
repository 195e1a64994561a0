# Abstract LEF and port list

source [file dirname [info script]]/views_common.tcl
read_db [views_input VIEWS_ODB]
set block [ord::get_db_block]

# Cover each used layer with one obstruction, leaving the pins open
set lef [views_setting VIEWS_OUT]
write_abstract_lef -bloat_occupied_layers $lef
puts "views: wrote $lef"

# List every block terminal for the view checks
set terminals {}
foreach bterm [$block getBTerms] {
  lappend terminals "[$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
set ports [file rootname $lef].ports
set channel [open $ports w]
puts $channel [join [lsort -dictionary $terminals] "\n"]
close $channel
puts "views: wrote $ports with [llength $terminals] terminals"
