# HCU power grid

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Align the M9 straps with the macro columns. Each macro must see a strap
# of each net crossing its M4 supply pins, so the strap pitch of 10.8 um
# divides the column spacing (8.36 um macro plus 24.04 um channel) and a
# strap is centred 1.48 um inside the left column, its partner 5.4 um
# further east.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set columns [expr {double([[$inst getBBox] xMin]) / $micron}] 1
  }
}
set columns [lsort -real [dict keys $columns]]
set strap_pitch 10.8
set strap_width 1.6
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {fmod([lindex $columns 0] + 1.48 - $core_left, $strap_pitch)}]
foreach column $columns {
  set phase [expr {fmod($column - [lindex $columns 0], $strap_pitch)}]
  if {$phase > 0.01 && $phase < $strap_pitch - 0.01} {
    utl::error FLW 921 "pdn: macro column at $column um is off the M9 strap pitch by $phase um"
  }
}
puts [format "pdn: macro columns at %s um, M9 offset %.3f um" $columns $strap_offset]

# core grid: M1 and M2 rails, M8 and M9 straps, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M8 straps run along the rails, so a strap hides every rail under it
# from the M9 via stacks, and pdngen then reports the rows as unconnected
# channels. Each strap is centred on a rail of its own net and joined to it
# directly: VSS rails lie on even rows from the core edge and VDD rails on
# odd rows, so the straps of the two nets are 5 rows (1.35 um) apart, VSS
# centred 10 rows up, and each net has a strap every 10 rows (2.7 um).
# A strap is 0.40 um wide, which keeps the M8 spacing of 0.04 um from the
# via stack landings of the other net's rails 0.27 um away. In run R1 the
# straps were 0.16 um wide and 42 rows apart, and the drop across them
# reached 74 mV at the ends of some rows and 120 mV at the macros.
set m8_width 0.40
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {5 * 0.27 - $m8_width}] \
  -pitch [expr {10 * 0.27}] -offset [expr {10 * 0.27}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset

# Join the rails to M9 by via stacks of one cut at each level. A stack stands
# on every rail of its net under each M9 strap, 0.54 um apart, and its M3
# landing cuts the vertical M3 tracks there. Four cuts across covered 12
# tracks a strap and left most of run R2's M3 markers, and one cut covers 2.
# The other arrays are held at 0.114 um cut pitch because the stock arrays
# break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -max_columns 1 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid: M4 supply pins to the M9 straps above them
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}
