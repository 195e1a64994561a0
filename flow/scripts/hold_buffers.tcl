# HCU hold buffers by class

set classes {scan macro output input functional}
set titles {
  scan "scan hops"
  macro "macro inputs"
  output "output ports"
  input "input ports"
  functional "functional paths"
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "hold_buffers: FAIL $message"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Return the kinds of pin that a net reaches through buffers: scan, macro,
# output or functional. A net with no load returns nothing.
proc net_ends {net} {
  global ends_memo
  if {[info exists ends_memo($net)]} {
    return $ends_memo($net)
  }
  set ends_memo($net) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds output
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend kinds {*}[net_ends [$output getNet]]
        }
      }
    } elseif {[string match fakeregfile* $master]} {
      lappend kinds macro
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend kinds scan
    } else {
      lappend kinds functional
    }
  }
  set ends_memo($net) [lsort -unique $kinds]
  return $ends_memo($net)
}

# Return the input port that drives a net through buffers, "" for a cell,
# or "undriven"
proc net_start {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return ""
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        if {[$input getNet] eq "NULL"} {
          return undriven
        }
        return [net_start [$input getNet]]
      }
    }
  }
  return undriven
}

# Load the database
if {![info exists ::env(HCU_HOLD_ODB)] || $::env(HCU_HOLD_ODB) eq ""} {
  puts "hold_buffers: FAIL HCU_HOLD_ODB is not set"
  exit 1
}
set odb $::env(HCU_HOLD_ODB)
if {![file isfile $odb]} {
  puts "hold_buffers: FAIL $odb not found"
  exit 1
}
puts "hold_buffers: reading $odb"
read_db $odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Repair names each buffer that it inserts for hold holdN, and nothing
# else in the design has such a name.
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}
puts "hold_buffers: [llength $buffers] instances named hold<N>"
if {![llength $buffers]} {
  puts "hold_buffers: FAIL no hold buffers in $odb"
  exit 1
}

# Classify each buffer. A buffer that starts at an input port counts as an
# input port buffer, and otherwise the pins at the end of its buffer chain
# decide, in the order output port, macro, scan input, anything else.
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set mixed 0
set done 0
foreach inst $buffers {
  incr done
  if {$done % 5000 == 0} {
    puts "hold_buffers: $done of [llength $buffers] classified"
  }
  if {![is_buffer $inst]} {
    fail "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input in {"" NULL} || $output in {"" NULL}} {
    fail "[$inst getName] has an unconnected pin"
    continue
  }
  set start [net_start $input]
  set ends [net_ends $output]
  if {$start eq "undriven"} {
    fail "[$inst getName] has no driver"
    continue
  }
  if {![llength $ends]} {
    fail "[$inst getName] reaches no load"
    continue
  }
  if {[llength $ends] > 1} {
    incr mixed
  }
  if {$start ne ""} {
    set class input
  } else {
    set class functional
    foreach kind {output macro scan} {
      if {$kind in $ends} {
        set class $kind
        break
      }
    }
  }
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Report the table
set total_count 0
set total_area 0.0
puts [format "hold_buffers: %-18s %8s %12s" class buffers "area (um2)"]
foreach class $classes {
  puts [format "hold_buffers: %-18s %8d %12.2f" [dict get $titles $class] $count($class) $area($class)]
  incr total_count $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts [format "hold_buffers: %-18s %8d %12.2f" total $total_count $total_area]
puts "hold_buffers: $mixed buffers reach more than one kind of pin and are counted by the order above"
if {$total_count + $failures != [llength $buffers]} {
  fail "[llength $buffers] buffers found but [expr {$total_count + $failures}] accounted for"
}
if {$failures} {
  puts "hold_buffers: FAIL $failures buffers not classified"
  exit 1
}
puts "hold_buffers: PASS, every hold buffer classified"
