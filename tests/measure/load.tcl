# Measurement session setup

if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the ASAP7 platform can't be found"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# Print a progress line under the script's key
proc say {message} {
  puts "$::measure: $message"
}

# Print the verdict and stop the session
proc verdict {passed figure {reason ""}} {
  if {$passed} {
    puts "$::measure: PASS $figure"
    exit 0
  }
  puts "$::measure: FAIL $figure $reason"
  exit 1
}

proc read_design {file} {
  if {![file exists $file]} {
    verdict 0 none "input $file does not exist"
  }
  say "reading $file"
  read_db $file
  return [ord::get_db_block]
}

# Read the NLDM views of LVT, RVT and SLVT at each named corner (slow is
# SS, fast is FF), as the flow does, and the register file's typical view
proc read_libraries {corners} {
  global platform
  set library $platform/lib/NLDM
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach flavour {LVT RVT SLVT} {
      foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
          OA_${flavour}_${process}_nldm_211120.lib.gz SEQ_${flavour}_${process}_nldm_220123.lib \
          SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $library/asap7sc7p5t_$name
      }
    }
    read_liberty -corner $corner $library/fakeregfile_128x64.lib
  }
  say "libraries read at corners $corners"
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# A search through logic ends at macros and clock gates
proc is_stop {master} {
  return [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
}

# Find the flip-flops whose D input the nets reach through logic alone
proc flops_fed_by {nets} {
  set flops {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set flops [$inst getName] $inst
        }
        continue
      }
      if {[is_stop $master] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

# The tree is taken as built when most flip-flop clock nets are driven by a
# buffer or an inverter rather than by a port or a clock gate
proc clock_tree_built {block} {
  set drivers {}
  set buffered 0
  set flops 0
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    incr flops
    set name [$net getName]
    if {![dict exists $drivers $name]} {
      set driver [$net getFirstOutput]
      # look through a clock gate to the net that clocks it
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_net [[[$driver getInst] findITerm CLK] getNet]
        set driver [expr {$gate_net eq "NULL" ? "NULL" : [$gate_net getFirstOutput]}]
      }
      dict set drivers $name [expr {$driver ne "NULL" &&
        [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]}]
    }
    incr buffered [dict get $drivers $name]
  }
  say "clock pins of $buffered of $flops flip-flops are on buffered nets or behind gates on them"
  return [expr {$flops > 0 && 2 * $buffered > $flops}]
}

# Read the functional constraints with scan_en and test_mode held at 0, as
# sign-off does. With the tree built, the SDC propagates the clocks and
# takes the port budgets from the mean arrival.
proc read_constraints {built} {
  set sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "flow/sdc/func.sdc"}]
  unset -nocomplain ::env(HCU_TEST_FREE)
  set ::clock_tree_built $built
  say "reading $sdc, clock tree [expr {$built ? "built, clocks propagated" : "not built, clocks ideal"}]"
  read_sdc $sdc
  if {$built} {
    set_propagated_clock [all_clocks]
  }
}

# Annotate parasitics from a SPEF, which must then exist, or else estimate
# them from the global routes or the placement
proc read_parasitics {block} {
  global platform
  source $platform/setRC.tcl
  if {[info exists ::env(HCU_SPEF_SLOW)] && $::env(HCU_SPEF_SLOW) ne ""} {
    if {![file exists $::env(HCU_SPEF_SLOW)]} {
      verdict 0 none "SPEF $::env(HCU_SPEF_SLOW) does not exist"
    }
    say "parasitics from $::env(HCU_SPEF_SLOW)"
    read_spef -corner slow $::env(HCU_SPEF_SLOW)
    return spef
  }

  # Refuse to estimate a routed block, whose wires only an extraction
  # represents
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      verdict 0 none "the database is routed, so its parasitics must come from a SPEF (HCU_SPEF_SLOW)"
    }
  }
  if {[grt::have_routes]} {
    say "parasitics estimated from the global routes"
    estimate_parasitics -global_routing
    return global_routing
  }
  say "parasitics estimated from the placement"
  estimate_parasitics -placement
  return placement
}
