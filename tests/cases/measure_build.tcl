# Placed database from a measurement case netlist

set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(MEASURE_CASE_NETLIST)
set output $::env(MEASURE_CASE_ODB)
puts "measure_build: $netlist to $output"

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $netlist
link_design hcu

# Make a small core and put the pins on its edges
initialize_floorplan -die_area {0 0 30 30} -core_area {2.16 2.16 27.864 27.864} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# Place the cells side by side along the rows, in netlist order, so that
# each path runs across a short distance
set block [ord::get_db_block]
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_index 0
set x [[[lindex $rows 0] getBBox] xMin]
foreach inst [$block getInsts] {
  set row [lindex $rows $row_index]
  set width [[$inst getMaster] getWidth]
  if {$x + $width > [[$row getBBox] xMax]} {
    incr row_index
    set row [lindex $rows $row_index]
    set x [[$row getBBox] xMin]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  incr x $width
}

file mkdir [file dirname $output]
write_db $output
puts "measure_build: [llength [$block getInsts]] cells placed in [expr {$row_index + 1}] rows"
