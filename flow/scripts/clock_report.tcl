# HCU clock tree report

# Prints, for the clk tree at the slow corner: the insertion delay at the
# flip-flops (gated, free-running) and macros, how far each clock gate's
# clock pin leads its own flip-flops, and the worst clock-pin slew at each
# corner. The targets are derived in doc/plan.rst (Clock tree).
proc clock_report {stage {lead_target 60} {slew_target 60}} {
  set block [ord::get_db_block]
  sta::find_timing

  # arrival at a pin, latest rise, in ps
  set arrival {pin {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      utl::error FLW 972 "clock_report: no clock arrival at [get_full_name $pin] ($time)"
    }
    expr {$time * 1.0}
  }}

  set gated {}
  set free {}
  set gate_leads {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set clock_time [apply $arrival [get_pins "[$inst getName]/CLK"]]
      # take the gate's flops through its leaf buffer
      set loads {}
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^BUF} [[$load getMaster] getName]]} {
          foreach leaf_iterm [[[$load findITerm Y] getNet] getITerms] {
            if {[$leaf_iterm isInputSignal]} {
              lappend loads $leaf_iterm
            }
          }
        } else {
          lappend loads $iterm
        }
      }
      set sum 0.0
      set count 0
      foreach iterm $loads {
        set time [apply $arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set sum [expr {$sum + $time}]
        incr count
        lappend gated $time
      }
      if {$count} {
        lappend gate_leads [list [expr {$sum / $count - $clock_time}] [$inst getName] $count]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set above [[[$driver getInst] findITerm A] getNet]
      set driver [expr {$above eq "NULL" ? "NULL" : [$above getFirstOutput]}]
    }
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    if {[get_property $pin is_clock] == 0} continue
    lappend free [apply $arrival $pin]
  }
  set all [concat $gated $free]
  if {![llength $all]} {
    utl::error FLW 971 "clock_report: no clocked flip-flops found"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "clock_report: %s: flip-flop insertion at SS mean %.1f ps, min %.1f, max %.1f (%d flops)" \
    $stage $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
  if {[llength $gated]} {
    puts [format "clock_report: %s: gated flops mean %.1f ps (%d), free-running and reg_clk flops mean %.1f ps (%d)" $stage \
      [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] [llength $gated] \
      [expr {[llength $free] ? [tcl::mathop::+ {*}$free] / [llength $free] : 0}] [llength $free]]
  }

  # gate leads
  set gate_leads [lsort -real -decreasing -index 0 $gate_leads]
  set over 0
  foreach entry $gate_leads {
    if {[lindex $entry 0] > $lead_target} { incr over }
  }
  puts [format "clock_report: %s: %d clock gates, %d lead their flops by over %d ps, worst %.1f ps (%s, %d flops)" \
    $stage [llength $gate_leads] $over $lead_target {*}[lindex $gate_leads 0]]

  # clock pin slew, the worst over the loaded corners
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_target} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock_report: %s: worst clock-pin slew at SS %.1f ps (%s), %d pins over %d ps" \
    $stage $worst $worst_pin $over $slew_target]
}
