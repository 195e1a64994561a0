# The reg_clk paths of the final layout, read on their own

# Review finding R10: the register port's paths on reg_clk, timed with the
# final layout's extraction at each corner, in functional mode, apart from
# the paths of clk that fill sign-off's reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] final_prepare.tcl]
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 991 "reg_clk_paths: $spef does not exist"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {![llength [get_clocks reg_clk]]} {
  utl::error FLW 992 "reg_clk_paths: the constraints define no reg_clk"
}
set ports [get_ports reg_*]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    puts "reg_clk_paths: $corner $side, group reg_clk"
    report_checks -path_delay $side -scenes $corner -path_group reg_clk -group_path_count 3 -format end -digits 1
    puts "reg_clk_paths: $corner $side, from and to the reg_ ports"
    report_checks -path_delay $side -scenes $corner -from $ports -group_path_count 2 -format end -digits 1
    report_checks -path_delay $side -scenes $corner -to $ports -group_path_count 2 -format end -digits 1
  }
}
