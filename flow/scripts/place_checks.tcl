# HCU placement checks

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

# Connect the supplies of cells added since the grid was built
global_connect

# Run an STA command and return what it printed
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\n$message"
  }
  return $text
}

# unconstrained endpoints in the flow's own view
puts "place_checks: unconstrained endpoints, flow constraints"
set text [captured {check_setup -verbose -unconstrained_endpoints}]
if {[regexp -line {unconstrained endpoint} $text]} {
  lappend failures "flow constraints: [string trim $text]"
}

# Read each mode's constraints as sign-off does and catch names that match
# nothing. scan_en and test_mode are then held, as in sign-off. Endpoints
# are checked in functional mode alone: with scan_en held high, OpenSTA
# passes no clock edge through the ICG cells, so every gated register reads
# as unconstrained in shift mode although sign-off times it.
unset -nocomplain ::env(HCU_TEST_FREE)
foreach mode {func shift} {
  puts "place_checks: constraints of mode $mode"
  set text [captured [list read_sdc $::env(HCU_SDC_DIR)/$mode.sdc]]
  foreach line [split $text "\n"] {
    if {[regexp {not found|STA-03[0-9][0-9]|Error} $line]} {
      lappend failures "$mode.sdc: $line"
    }
  }
  if {$mode eq "func"} {
    set text [captured {check_setup -verbose -unconstrained_endpoints}]
    if {[regexp -line {unconstrained endpoint} $text]} {
      lappend failures "$mode constraints: [string trim $text]"
    }
  }
}

# Macros must be placed and fixed, inside the core, clear of each other
# and with their M4 pins centred on the M4 tracks (12 nm + k * 48 nm).
puts "place_checks: macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - 12) % 48 != 0} {
      lappend failures "macro $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set another [$other getBBox]
    if {[$box xMin] < [$another xMax] && [$another xMin] < [$box xMax] &&
        [$box yMin] < [$another yMax] && [$another yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# Every supply pin must be on a supply net, and each net must reach the
# macros and taps through the grid. Cells are not on rows until detailed
# placement, so the grid check covers fixed instances only. The platform
# gives M8 and M9 no resistance, which the grid checker refuses, so they
# get the extraction rules' values.
puts "place_checks: supplies"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  set report [open $::env(REPORTS_DIR)/place_checks.txt w]
  puts $report [join $failures "\n"]
  close $report
  foreach failure $failures {
    puts "place_checks: FAIL $failure"
  }
  utl::error FLW 941 "place_checks: [llength $failures] failures, see place_checks.txt"
}
puts "place_checks: PASS"
