# Functional constraints for the timing models

# Leave out every set_driving_cell while func.sdc is read.
# write_timing_model keeps the port drivers and counts the driver of the
# clock port into every arc, and the chip times its own drivers at the top.
# A wrapper is used instead of an edited copy of func.sdc, so that every
# other line is read exactly as the flow and sign-off read it.
set views_drivers 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::views_drivers
}
source $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $views_drivers set_driving_cell left out of $::env(VIEWS_SDC)"
