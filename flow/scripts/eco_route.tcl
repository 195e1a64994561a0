# HCU timing ECO routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]

# Refuse wires that were extracted in place. extract_parasitics stores the
# wire of every routed net again in its own RC order, and the router reads
# those wires back as different shapes: in run R3 it reported 1.9 million
# markers on nets that the ECO had not touched.
foreach net [$block getNets] {
  if {[llength [$net getRSegs]]} {
    error "eco: net [$net getName] carries extracted parasitics, so its wires were rewritten; write 6_0_eco.odb without extract_parasitics"
  }
}

# Collect the nets without wires
set open {}
set open_names {}
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  dict set open_names [$net getName] 1
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend open $net
  if {![llength [$net getGuides]]} {
    lappend unguided $net
  }
}

# Route globally the nets that the incremental global route missed. Setup
# repair left one such net behind its GRT-0703 stop on this block, and the
# detailed router does not route a net without guides.
if {[llength $unguided]} {
  puts "eco: routing [llength $unguided] nets without guides globally"
  foreach net $unguided {
    grt::add_net_to_route $net
  }
  global_route
  foreach net $unguided {
    if {![llength [$net getGuides]]} {
      error "eco: net [$net getName] has no wires and no global route"
    }
  }
}

# Bin the cells that are new, moved or resized, in 5 um bins. Every signal
# pin of such a cell is on a net without wires.
set margin [ord::microns_to_dbu 0.2]
set bin [ord::microns_to_dbu 5.0]
set cells {}
set changed 0
foreach inst [$block getInsts] {
  set signal 0
  set unrouted 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    incr signal
    if {[dict exists $open_names [$net getName]]} {
      incr unrouted
    }
  }
  if {!$signal || $unrouted < $signal} continue
  incr changed
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      dict lappend cells $i,$j [list $x1 $y1 $x2 $y2]
    }
  }
}

proc near_cells {x1 y1 x2 y2} {
  global bin cells
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $cells $i,$j]} continue
      foreach box [dict get $cells $i,$j] {
        lassign $box cx1 cy1 cx2 cy2
        if {$x1 <= $cx2 && $x2 >= $cx1 && $y1 <= $cy2 && $y2 >= $cy1} {
          return 1
        }
      }
    }
  }
  return 0
}

# List a wire's shapes as {via VIA level x y} or {rect LAYER level x1 y1 x2 y2}
proc wire_shapes {wire} {
  set shapes {}
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [[$via getBottomLayer] getRoutingLevel] {*}[$shape getViaXY]]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list rect $layer [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $path_itr
  return $shapes
}

proc release_net {net wire boxes} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach box $boxes {
    lassign $box layer via_layer x1 y1 x2 y2
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
}

# Hold every routed net that keeps clear of the changed cells: its
# shapes become special wiring, which the router reads as fixed metal, and
# its own wire is detached until routing ends. STRIPE boxes are read as they
# are, without end extensions. Loaded as routed nets instead, all nets enter
# the workers of the first iteration: with 40 hold buffers the router passed
# 24 GB at 4 threads, and held it peaked at 20 GB. Nets with M1 to M3 metal
# or V1 and V2 cuts within 0.2 um of a changed cell stay movable, because a
# held wire over a new cell's pin leaves a short that the router cannot
# repair.
set held {}
set movable 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [wire_shapes $wire]
  set near 0
  foreach shape $shapes {
    lassign $shape kind object level x1 y1 x2 y2
    if {$kind eq "via" && $level <= 2} {
      set near [near_cells $x1 $y1 $x1 $y1]
    } elseif {$kind eq "rect" && $level <= 3} {
      set near [near_cells $x1 $y1 $x2 $y2]
    }
    if {$near} break
  }
  if {$near} {
    incr movable
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object level x1 y1 x2 y2
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object $x1 $y1 STRIPE
    } elseif {$x2 - $x1 >= $y2 - $y1} {
      odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 STRIPE $::odb::dbSBox_HORIZONTAL
    } else {
      odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 STRIPE $::odb::dbSBox_VERTICAL
    }
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] [list $net $wire $boxes]
}
puts "eco: routing [llength $open] nets; $movable routed nets near $changed changed cells stay movable, [dict size $held] are held"

# Route the open nets and repair what the router reports. Pin access comes
# from eco.tcl, because the router's own pin access skips the pins of held
# nets, and writing that partial result back crashes it (SIGSEGV in
# dbITerm::setAccessPoint). The router can stop on a pin without an access
# point (DRT-1231) on a net that was not touched: every net named in the
# message loses its wires, a held one after its release, and is routed too.
for {set attempt 1} {[llength $open]} {incr attempt} {
  set failed [catch {
    detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
      -droute_end_iter $::env(HCU_ECO_ROUTE_ITERATIONS) -verbose 1
  } message]
  if {!$failed} break
  set nets {}
  foreach word [regexp -all -inline {[^\s'"]+} $message] {
    set slash [string last / $word]
    if {$slash < 0} continue
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net isSpecial] && ![dict exists $held [$net getName]]} continue
    dict set nets [$net getName] $net
  }
  if {$attempt >= 3 || ![dict size $nets]} {
    error "eco: detailed routing failed: $message"
  }
  puts "eco: routing stopped ($message), routing [dict keys $nets] again"
  dict for {name net} $nets {
    if {[dict exists $held $name]} {
      release_net {*}[dict get $held $name]
      dict unset held $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$net ni $open} {
      lappend open $net
    }
  }
}

# Give the held nets back their own wires and guides
dict for {name entry} $held {
  release_net {*}$entry
}
set unrouted 0
foreach net $open {
  if {[$net getWire] eq "NULL"} {
    puts "eco: [$net getName] is still without wires"
    incr unrouted
  }
}
if {$unrouted} {
  error "eco: $unrouted nets were left without wires"
}
puts "eco: routed [llength $open] nets, released [dict size $held] held nets"

# Put fill and decap back, and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_eco.sdc $::env(RESULTS_DIR)/6_final.sdc
