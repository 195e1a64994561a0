# Extracted parasitics of one corner

source [file dirname [info script]]/views_common.tcl
read_db [views_input VIEWS_ODB]
set block [ord::get_db_block]

# Refuse a database without detailed routing
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  utl::error FLW 984 "views: $::env(VIEWS_ODB) has no routed signal net to extract"
}
puts "views: $routed routed signal and clock nets"

# Extract with the corner's rules
define_process_corner -ext_model_index 0 [views_setting VIEWS_CORNER]
extract_parasitics -ext_model_file [views_input VIEWS_RCX]
write_spef [views_setting VIEWS_OUT]
