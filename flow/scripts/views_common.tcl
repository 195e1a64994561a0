# Hand-off view sessions

# Stop on an unset variable or a missing input file
proc views_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 980 "views: $name is not set"
  }
  return $::env($name)
}

proc views_input {name} {
  set path [views_setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    utl::error FLW 981 "views: $name names $path, which is missing or empty"
  }
  return $path
}

# Load one corner's Liberty files, then the database
proc views_load {} {
  if {[views_setting VIEWS_STAGE] ni {routed placed}} {
    utl::error FLW 983 "views: VIEWS_STAGE must be routed or placed, not $::env(VIEWS_STAGE)"
  }
  set libraries [views_setting VIEWS_LIBS]
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach library $libraries {
    if {![file isfile $library]} {
      utl::error FLW 982 "views: Liberty file $library is missing"
    }
    read_liberty $library
  }
  puts "views: [llength $libraries] Liberty files of corner [views_setting VIEWS_CORNER]"
  read_db [views_input VIEWS_ODB]
}

# Annotate wires from the corner's extracted SPEF, or estimate them on a
# placed database that has no routing yet
proc views_parasitics {} {
  if {[views_setting VIEWS_STAGE] eq "routed"} {
    read_spef [views_input VIEWS_SPEF]
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "views: placement estimate of the wires, no SPEF read"
  }
}

# Read a mode's constraints with scan_en and test_mode held by case
# analysis. The flow exports HCU_TEST_FREE to leave them free in functional
# mode, which a view must not inherit.
proc views_constraints {sdc} {
  unset -nocomplain ::env(HCU_TEST_FREE)
  if {[views_setting VIEWS_STAGE] eq "routed"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {![llength [all_clocks]]} {
    utl::error FLW 985 "views: $sdc defines no clock"
  }
  foreach clock [all_clocks] {
    if {![llength [get_property $clock sources]]} {
      utl::error FLW 986 "views: clock [get_name $clock] of $sdc has no source pin"
    }
  }
  if {[views_setting VIEWS_STAGE] eq "routed"} {
    set_propagated_clock [all_clocks]
    puts "views: clocks propagated through the built tree"
  } else {
    puts "views: ideal clocks, the database has no clock tree"
  }
}
