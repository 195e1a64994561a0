# HCU setup repair after placement

# Repair setup alone. Hold waits for the clock tree, since with ideal clocks
# it would only add buffers that the tree makes useless.
estimate_parasitics -placement
puts "place_repair: before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# Legalize the resized and new cells
detailed_placement
estimate_parasitics -placement
puts "place_repair: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
