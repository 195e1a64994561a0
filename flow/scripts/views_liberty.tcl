# Liberty timing model of one corner

source [file dirname [info script]]/views_common.tcl

# Load the corner, its wires and the constraints without port drivers
views_load
views_parasitics
views_constraints [file dirname [info script]]/views_model_sdc.tcl

# Report the corner's slack with the session's constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model, named after its file
set model [views_setting VIEWS_OUT]
write_timing_model -library_name [file rootname [file tail $model]] \
  -cell_name [[ord::get_db_block] getName] $model
puts "views: wrote $model"
