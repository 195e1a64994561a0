# HCU floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {item message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $item $message"
}

proc pass {item message} {
  puts "check_floorplan: pass $item $message"
}

# Read a database, or a DEF with the platform's LEFs
proc load_design {file} {
  global platform
  if {[file extension $file] eq ".odb"} {
    read_db $file
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_def $file
  }
}

# Read the flow settings: plain 'export NAME = value' lines
proc read_settings {file} {
  set settings {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

# Follow a net through buffers and inverters to the pins it feeds
proc loads_through_buffers {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# Trace a net back through buffers, inverters and clock gates to a port.
# Each net's answer is kept: on the placed database the scan enable and the
# clock are single nets of about 28,700 pins, and walking them again for
# every flop took about six of CI's twenty minutes.
set source_ports [dict create]
proc source_port {net} {
  global source_ports
  set key [$net getName]
  if {[dict exists $source_ports $key]} {
    return [dict get $source_ports $key]
  }
  set port [trace_source_port $net]
  dict set source_ports $key $port
  return $port
}
proc trace_source_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [lindex [lmap term [$inst getITerms] {
        if {[$term isInputSignal]} {set term} else continue
      }] 0]
    } else {
      return none
    }
    if {[$input getNet] eq "NULL"} {
      return none
    }
    return [source_port [$input getNet]]
  }
  return none
}

proc microns {value} {
  global micron
  return [expr {double($value) / $micron}]
}

set floorplan_file $::env(HCU_CHECK_FLOORPLAN)
set placed_file $::env(HCU_CHECK_PLACED)
set settings [read_settings $::env(HCU_CHECK_CONFIG)]
puts "check_floorplan: floorplan $floorplan_file, placed $placed_file, settings $::env(HCU_CHECK_CONFIG)"

# Load the floorplan into a database of its own when it is a separate file
if {$floorplan_file ne $placed_file} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set floorplan [[$floorplan_db getChip] getBlock]
}
load_design $placed_file
set block [ord::get_db_block]
if {$floorplan_file eq $placed_file} {
  set floorplan $block
}
set micron [$block getDbUnitsPerMicron]

# settings
foreach {name expected} {HCU_CORE_WIDTH 148.608 HCU_CORE_HEIGHT 222.480} {
  if {![dict exists $settings $name] || [dict get $settings $name] != $expected} {
    fail settings "$name must be $expected"
  }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {![dict exists $settings $name]} {
    fail settings "$name is not set"
    dict set settings $name ""
  }
}

# utilization at the floorplan: cells and macros over the core, taps aside
set core [$floorplan getCoreArea]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
if {abs($utilization - 56.0) > 1.0} {
  fail utilization [format "%.2f%% at the floorplan, target 56%% +-1" $utilization]
} else {
  pass utilization [format "%.2f%%" $utilization]
}

# aspect ratio of the core
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.5) > 0.02} {
  fail aspect [format "height / width %.3f, target 1.5" $aspect]
} else {
  pass aspect [format "%.3f (core %.3f x %.3f um)" $aspect $core_width $core_height]
}

# outline fixed at RTL freeze: die 152.928 x 226.800 um, core inset 2.16 um
set die [$floorplan getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_width - 152.928) > 0.0005 || abs($die_height - 226.800) > 0.0005} {
  fail outline [format "die %.3f x %.3f um, frozen at 152.928 x 226.800 um" $die_width $die_height]
} else {
  pass outline [format "die %.3f x %.3f um" $die_width $die_height]
}

# Find the macros; macro m carries m as the last index in its name
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {.*\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set macros $index $inst
  } else {
    fail macro_count "macro [$inst getName] has no index"
  }
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
  fail macro_count "found macros [lsort -integer [dict keys $macros]], expected 0 to 7"
} else {
  pass macro_count "eight macros"
}

# Two columns, macros 0 to 3 on the left and 4 to 7 on the right, each
# abutted from the north edge of the core down, with a channel of about
# 24 um between them
foreach {side first} {left 0 right 4} {
  set top [$core yMax]
  set x [[[dict get $macros $first] getBBox] xMin]
  for {set index $first} {$index < $first + 4 && [dict exists $macros $index]} {incr index} {
    set box [[dict get $macros $index] getBBox]
    if {[$box yMax] != $top} {
      fail macro_flush [format "macro %d top at %.3f um, expected %.3f um" $index [microns [$box yMax]] [microns $top]]
    }
    if {[$box xMin] != $x} {
      fail macro_columns "macro $index is out of line with macro $first"
    }
    set top [$box yMin]
  }
}
if {[dict exists $macros 0] && [dict exists $macros 4]} {
  set channel [microns [expr {[[[dict get $macros 4] getBBox] xMin] - [[[dict get $macros 0] getBBox] xMax]}]]
  if {$channel < 20 || $channel > 28} {
    fail macro_columns [format "lane channel %.3f um, expected about 24 um" $channel]
  } else {
    pass macro_columns [format "lane channel %.3f um" $channel]
  }
}

# Pins face the channel: east on the left column, west on the right
dict for {index inst} $macros {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin [[lindex [lmap term [$inst getITerms] {
    if {[$term getSigType] eq "SIGNAL"} {set term} else continue
  }] 0] getBBox]
  set east [expr {[$pin xMin] > $middle}]
  if {$index < 4 && !$east} {
    fail macro_facing "macro $index ([$inst getOrient]) has its pins on the west edge, away from the channel"
  } elseif {$index >= 4 && $east} {
    fail macro_facing "macro $index ([$inst getOrient]) has its pins on the east edge, away from the channel"
  }
}

# Every gap beside a macro, to the core edge or to another macro, is zero
# or at least 14 um, so that the rows there get taps
dict for {index inst} $macros {
  set box [$inst getBBox]
  set gaps [list \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  foreach other [dict values $macros] {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$next yMin] < [$box yMax] && [$box yMin] < [$next yMax]} {
      if {[$next xMax] <= [$box xMin]} {
        dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$next xMax])}]
      } elseif {[$next xMin] >= [$box xMax]} {
        dict set gaps east [expr {min([dict get $gaps east], [$next xMin] - [$box xMax])}]
      }
    }
    if {[$next xMin] < [$box xMax] && [$box xMin] < [$next xMax]} {
      if {[$next yMax] <= [$box yMin]} {
        dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$next yMax])}]
      } elseif {[$next yMin] >= [$box yMax]} {
        dict set gaps north [expr {min([dict get $gaps north], [$next yMin] - [$box yMax])}]
      }
    }
  }
  dict for {side gap} $gaps {
    if {$gap != 0 && $gap < 14 * $micron} {
      fail macro_gap [format "macro %d has a %.3f um gap on its %s side" $index [microns $gap] $side]
    }
  }
}

# Pin sides by prefix. North pins must lie beside the macros, not over them.
set die [$block getDieArea]
set macro_spans {}
dict for {index inst} $macros {
  lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set misplaced {}
set wrong_layer {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr ports
  switch -glob $name {
    link_* {set side west}
    rtr_* {set side east}
    node_* {set side south}
    default {set side north}
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
    [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {$found ne $side} {
    lappend misplaced "$name on the $found edge, expected $side"
  } elseif {$side eq "north"} {
    foreach span $macro_spans {
      if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
        lappend misplaced "$name over a macro"
        break
      }
    }
  }
  set allowed [expr {$side in {west east} ? {M4 M6} : {M5 M7}}]
  if {$layer ni $allowed} {
    lappend wrong_layer "$name on $layer, expected [join $allowed { or }]"
  }
}
foreach message [lrange $misplaced 0 9] {
  fail pin_side $message
}
if {[llength $misplaced] > 10} {
  fail pin_side "and [expr {[llength $misplaced] - 10}] more"
} elseif {![llength $misplaced]} {
  pass pin_side "$ports ports on their edges"
}
foreach message [lrange $wrong_layer 0 9] {
  fail pin_layer $message
}
if {![llength $wrong_layer]} {
  pass pin_layer "M4 and M6 on west and east, M5 and M7 on north and south"
}
if {[lsort [dict get $settings IO_PLACER_H]] ne {M4 M6} || [lsort [dict get $settings IO_PLACER_V]] ne {M5 M7}} {
  fail pin_layer "IO_PLACER_H is '[dict get $settings IO_PLACER_H]' and IO_PLACER_V '[dict get $settings IO_PLACER_V]', expected M4 M6 and M5 M7"
}

# Signals route on M1 to M7, and supplies use M1 and M2 rails and M8 and M9
# straps. The small DRCFILL patches that pdngen adds inside via stacks on
# M3 to M7 are part of the stacks.
set tech [[ord::get_db] getTech]
set top_signal [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set bottom_signal [$tech findLayer [dict get $settings MIN_ROUTING_LAYER]]
if {$top_signal eq "NULL" || $bottom_signal eq "NULL" ||
    [$top_signal getRoutingLevel] > 7 || [$bottom_signal getRoutingLevel] < 1} {
  fail routing_layer "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] are not within M1 to M7"
} else {
  pass routing_layer "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict set strap_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
if {$strap_layers ne {M1 M2 M8 M9}} {
  fail strap_layer "supply wires on $strap_layers, expected M1 M2 M8 M9"
} else {
  pass strap_layer "supply wires on $strap_layers"
}

# Scan flops, synchronizer first stages and the scan enable
set scan_flops {}
set first_stages {}
set uncovered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] $inst
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      fail scan_enable "[$inst getName] SE is not driven from scan_en"
    }
  } elseif {[string match DFF* $master]} {
    if {[regexp {\.stage1\$} [$inst getName]]} {
      dict set first_stages [$inst getName] $inst
    } else {
      fail chain_coverage "[$inst getName] is a $master, not a scan flop"
      incr uncovered
    }
  }
}
dict for {name inst} $scan_flops {
  if {[regexp {\.stage1\$} $name]} {
    dict set first_stages $name $inst
  }
}

# Trace each chain from scan_in to scan_out
set chains 0
set chained {}
for {set chain 0} {$chain < 17} {incr chain} {
  set expected_clock [expr {$chain < 16 ? "clk" : "reg_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail chain_count "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set ends [list SI "scan_out\[$chain\]"]
  set length 0
  set last ""
  set staged {}
  while 1 {
    set next [lmap load [loads_through_buffers $net] {
      if {[lindex $load 1] in $ends} {set load} else continue
    }]
    if {[llength $next] != 1} {
      fail chain_count "chain $chain breaks after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] inst pin
    if {$inst eq "port"} {
      incr chains
      break
    }
    if {[dict exists $chained [$inst getName]]} {
      fail chain_count "chain $chain meets [$inst getName] again"
      break
    }
    dict set chained [$inst getName] $chain
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $expected_clock} {
      fail chain_clock "chain $chain holds [$inst getName] clocked from $clock"
    }
    if {[dict exists $first_stages [$inst getName]]} {
      lappend staged $inst
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail chain_count "chain $chain stops at [$inst getName], whose QN is unconnected"
      break
    }
  }
  foreach inst $staged {
    if {$inst eq $last} {
      fail chain_end "chain $chain ends on synchronizer first stage [$inst getName]"
    } else {
      fail chain_end "chain $chain passes synchronizer first stage [$inst getName]"
    }
  }
  puts "check_floorplan: chain $chain on $expected_clock, $length flops"
}
if {$chains == 17} {
  pass chain_count "17 chains from scan_in to scan_out"
} else {
  fail chain_count "$chains complete chains, expected 17"
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained} {
  fail chain_coverage "$unchained scan flops are on no chain"
} elseif {!$uncovered} {
  pass chain_coverage "[dict size $chained] scan flops on chains, [dict size $first_stages] synchronizer first stages left out"
}

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
