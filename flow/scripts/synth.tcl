# HCU synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# Map to LVT alone. Repair may later swap critical cells to SLVT.
lappend lib_dont_use_args -dont_use *_ASAP7_75t_SL
lappend abc_args -dont_use *_ASAP7_75t_SL

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the flops behind every kept wire. Duplicated registers share their
# input and clock, and opt_merge folds them back into one unless the flop
# itself carries the attribute, whatever the wire has. The original needs
# it as well, or it is folded into one of its copies with all its loads.
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} t:\$*dff* %i
design -save elaborated

# Map a hierarchical copy to count cells per unit. The frontend gives each
# instance its own module, named unit$path, so units are summed by name.
puts "synth: mapping a hierarchical copy for the unit count"
synth -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
abc {*}$abc_args
opt_clean -purge

set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  set unit [lindex [split $module "\$"] 0]
  set cells [lindex [tee -q -s result.string select -count =$module/t:*_ASAP7_75t_*] 0]
  set flops [lindex [tee -q -s result.string select -count =$module/t:*DFF*] 0]
  set macros [lindex [tee -q -s result.string select -count =$module/t:fakeregfile_*] 0]
  dict incr units $unit.instances
  dict incr units $unit.cells $cells
  dict incr units $unit.flops $flops
  dict incr units $unit.macros $macros
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-20s %9s %9s %9s %7s" unit instances cells flops macros]
set total 0
foreach unit [lsort -unique [lmap key [dict keys $units] {lindex [split $key .] 0}]] {
  puts $report [format "%-20s %9d %9d %9d %7d" $unit \
    [dict get $units $unit.instances] [dict get $units $unit.cells] \
    [dict get $units $unit.flops] [dict get $units $unit.macros]]
  incr total [dict get $units $unit.cells]
}
puts $report [format "%-20s %9s %9d" "total (hierarchical)" "" $total]
close $report
puts "synth: unit count written to synth_units.txt, $total cells before flattening"

# Name each register after its own module's signal before flattening.
# Named later, a register takes whichever alias of its output survives,
# often a wire of the parent (a lane's sum became push_flit).
design -load elaborated
puts "synth: flat synthesis"
yosys proc
yosys rename -wire t:\$*dff*
synth -top $::env(DESIGN_NAME) -flatten -run :fine \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

# Name the single-bit flops from the split nets while each module's own
# wires still exist, because opt -purge keeps only one alias of a net
splitnets
yosys rename -wire t:*DFF*
chformal -remove
delete t:\$print
opt -purge

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
