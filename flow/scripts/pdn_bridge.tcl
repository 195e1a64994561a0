# HCU power grid: steps after pdngen
#
# pdngen cuts every core-grid layer that a macro grid uses inside the macro
# and its halo. The macro grid joins the M4 supply pins to M9 through M8, so
# each M8 strap stops at both sides of each macro column. The macros stand
# in two columns from y = 90 um to the north edge, so above that line the
# channel between the columns and the M9 straps over the macros have no
# horizontal path to the rest of the grid: run R1 read 0.35 V at cells
# below the east column and 0.52 V in the channel.
#
# This step joins each pair of M8 strap ends on one row by a strap of the
# same width across the gap. Inside a gap only macro-grid via stacks stand;
# every stack whose M8 landing lies within the new strap or its spacing
# window is taken out, since a stack of the other net would short and one
# of the same net would stack its V8 cuts on the new ones. Where the new
# strap crosses an M9 strap of its own net, it gets the same M8 to M9 via
# that pdngen puts at every core crossing.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
# the M8 keep-out around a new strap, past its edges: the M8 spacing of
# 0.04 um and 0.02 um to spare
set window [expr {round(0.06 * $micron)}]

# M8 and M9 straps, by net
set nets {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 930 "pdn_bridge: no net $name" }
  lappend nets $net
}

# Every supply shape is read once into an index by wire, layer and 0.5 um
# band of centre y, because each odb call from Tcl costs about a microsecond
# and a scan of all shapes per query took minutes. odb puts a new shape at
# the head of its wire, so new shapes get falling numbers, and a query sorted
# by number keeps the order of getWires, on which the stack copies depend.
proc pdn_bridge_add {index_name swire sbox seq} {
  upvar 1 $index_name index
  set x0 [$sbox xMin]
  set y0 [$sbox yMin]
  set x1 [$sbox xMax]
  set y1 [$sbox yMax]
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  if {[$sbox isVia]} {
    set block_via [$sbox getBlockVia]
    set via $block_via
    if {$via eq "NULL"} { set via [$sbox getTechVia] }
    if {$via ne "NULL" && ![info exists index(via,$via)]} {
      set index(via,$via) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    set index(box,$seq) [list $sbox $swire 1 $x0 $y0 $x1 $y1 $cx $cy $block_via $via]
    if {$y1 - $y0 > $index(via_height)} { set index(via_height) [expr {$y1 - $y0}] }
  } else {
    set layer [$sbox getTechLayer]
    if {![info exists index(name,$layer)]} { set index(name,$layer) [$layer getName] }
    set name $index(name,$layer)
    set index(box,$seq) [list $sbox $swire 0 $x0 $y0 $x1 $y1 $cx $cy $layer $name]
    lappend index(layer,$swire,$name) $seq
  }
  lappend index(all,$swire) $seq
  lappend index(band,$swire,[expr {$cy / 500}]) $seq
}

proc pdn_bridge_create {index_name swire args} {
  upvar 1 $index_name index
  set sbox [odb::dbSBox_create $swire {*}$args]
  pdn_bridge_add index $swire $sbox [incr index(created) -1]
  return $sbox
}

proc pdn_bridge_destroy {index_name seq} {
  upvar 1 $index_name index
  odb::dbSBox_destroy [lindex $index(box,$seq) 0]
  unset index(box,$seq)
}

# the shapes of a wire with their centre y from y0 to y1, in wire order
proc pdn_bridge_band {index_name swire y0 y1} {
  upvar 1 $index_name index
  set found {}
  for {set band [expr {$y0 / 500}]} {$band <= $y1 / 500} {incr band} {
    if {![info exists index(band,$swire,$band)]} continue
    foreach seq $index(band,$swire,$band) {
      if {![info exists index(box,$seq)]} continue
      set cy [lindex $index(box,$seq) 8]
      if {$cy >= $y0 && $cy <= $y1} { lappend found $seq }
    }
  }
  return [lsort -integer $found]
}

# every shape of a wire, or its wires on one layer, in wire order
proc pdn_bridge_list {index_name key} {
  upvar 1 $index_name index
  set found {}
  if {[info exists index($key)]} {
    foreach seq $index($key) {
      if {[info exists index(box,$seq)]} { lappend found $seq }
    }
  }
  return [lsort -integer $found]
}

proc pdn_bridge_shapes {index_name net layer} {
  upvar 1 $index_name index
  set name [$layer getName]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach seq [pdn_bridge_list index layer,$swire,$name] {
      lassign $index(box,$seq) sbox owner is_via x0 y0 x1 y1
      lappend shapes [list $x0 $y0 $x1 $y1 $swire]
    }
  }
  return $shapes
}

# the M8 to M9 via of the core grid, found at a crossing of its own straps,
# for straps of the given height
proc pdn_bridge_core_via {index_name net height} {
  upvar 1 $index_name index
  foreach swire [$net getSWires] {
    foreach seq [pdn_bridge_list index all,$swire] {
      lassign $index(box,$seq) sbox owner is_via x0 y0 x1 y1 cx cy via
      if {!$is_via || $via eq "NULL"} continue
      if {$index(via,$via) ne {M8 M9}} continue
      if {$y1 - $y0 == $height} { return $via }
    }
  }
  return "NULL"
}

# the height of the core grid's M8 straps: the most common height of the
# M8 shapes longer than 2 um
proc pdn_bridge_strap_height {index_name net layer micron} {
  upvar 1 $index_name index
  set count [dict create]
  foreach shape [pdn_bridge_shapes index $net $layer] {
    lassign $shape x0 y0 x1 y1
    if {$x1 - $x0 < 2 * $micron} continue
    dict incr count [expr {$y1 - $y0}]
  }
  set best 0
  set height 0
  dict for {h n} $count { if {$n > $best} { set best $n; set height $h } }
  return $height
}

# Index the supply shapes
array set index {created 0 via_height 0}
set seq 0
foreach net $nets {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] { pdn_bridge_add index $swire $sbox [incr seq] }
  }
}
puts "pdn_bridge: $seq supply shapes indexed"

set bridges 0
set removed 0
set joined 0
set strap_height [pdn_bridge_strap_height index [lindex $nets 0] $m8 $micron]
if {$strap_height == 0} { utl::error FLW 935 "pdn_bridge: no M8 straps found" }
foreach net $nets {
  set via [pdn_bridge_core_via index $net $strap_height]
  if {$via eq "NULL"} {
    utl::error FLW 931 "pdn_bridge: no M8 to M9 via on a strap of [expr {$strap_height / double($micron)}] um found on [$net getName]"
  }
  # M8 segments by row
  set rows [dict create]
  foreach shape [pdn_bridge_shapes index $net $m8] {
    lassign $shape x0 y0 x1 y1 swire
    # only the straps of the core grid
    if {$y1 - $y0 != $strap_height || $x1 - $x0 < 2 * $micron} continue
    dict lappend rows "$y0 $y1" $shape
  }
  set straps9 [pdn_bridge_shapes index $net $m9]
  dict for {key segments} $rows {
    lassign $key y0 y1
    set segments [lsort -integer -index 0 $segments]
    for {set i 0} {$i < [llength $segments] - 1} {incr i} {
      set left [lindex $segments $i]
      set right [lindex $segments [expr {$i + 1}]]
      set gx0 [lindex $left 2]
      set gx1 [lindex $right 0]
      if {$gx1 <= $gx0} continue
      set swire [lindex $left 4]
      # take out the macro-grid stacks in the window, both nets
      set wy0 [expr {$y0 - $window}]
      set wy1 [expr {$y1 + $window}]
      foreach other $nets {
        foreach owire [$other getSWires] {
          set doomed {}
          set reach $index(via_height)
          foreach seq [pdn_bridge_band index $owire [expr {$wy0 - $reach}] [expr {$wy1 + $reach}]] {
            lassign $index(box,$seq) sbox owner is_via bx0 by0 bx1 by1 cx cy
            if {!$is_via} continue
            if {$bx1 <= $gx0 || $bx0 >= $gx1} continue
            if {$by1 <= $wy0 || $by0 >= $wy1} continue
            lappend doomed [list $cx $cy]
          }
          if {$doomed eq {}} continue
          # a stack is every via at the same place, V4 to V8, with its
          # landing shapes on M5 to M8
          set spot_ys [lsort -integer [lmap spot $doomed {lindex $spot 1}]]
          set candidates [pdn_bridge_band index $owire [expr {[lindex $spot_ys 0] - 60}] [expr {[lindex $spot_ys end] + 60}]]
          foreach seq $candidates {
            lassign $index(box,$seq) sbox owner is_via bx0 by0 bx1 by1 cx cy layer name
            if {!$is_via} {
              if {[lsearch {M5 M6 M7 M8} $name] < 0} continue
              if {$bx1 <= $gx0 || $bx0 >= $gx1} continue
            }
            foreach spot $doomed {
              if {abs($cx - [lindex $spot 0]) < 300 && abs($cy - [lindex $spot 1]) < 60} {
                pdn_bridge_destroy index $seq
                incr removed
                break
              }
            }
          }
        }
      }
      # the strap across the gap, overlapping both ends
      pdn_bridge_create index $swire $m8 [expr {$gx0 - 100}] $y0 [expr {$gx1 + 100}] $y1 STRIPE
      incr bridges
      # vias to the M9 straps of the same net that it crosses
      foreach strap $straps9 {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 <= $gx0 || $sx0 >= $gx1 || $sy0 > $y0 || $sy1 < $y1} continue
        pdn_bridge_create index $swire $via [expr {($sx0 + $sx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr joined
      }
    }
  }
}
puts "pdn_bridge: $bridges M8 straps joined across the macro columns, $joined vias to M9, $removed macro-grid via and landing shapes taken out"
if {$bridges == 0} { utl::error FLW 932 "pdn_bridge: no M8 strap was cut, so the grid is not the one this step was written for" }

# Rails under an M8 strap of their own net
#
# A rail that runs under an M8 strap of its own net gets no M2 to M9 stack,
# because the strap lies in the way, and pdngen joins the rail to the strap
# by a single stack at the middle of their overlap. Run R1 read
# up to 74 mV at the ends of such rows. The stack is copied to every
# crossing of the row with an M9 strap of the same net, where the strap
# already has its M8 to M9 via, so that the row is fed like every other
# row: from each M9 strap of its net, 10.8 um apart.

proc pdn_bridge_stack {index_name net y0 y1} {
  upvar 1 $index_name index
  # the M2 to M8 stacks on the rail under the strap: the x of each, and the
  # shapes of the first with their x relative to it
  set cy [expr {($y0 + $y1) / 2}]
  set found {}
  set xs {}
  foreach swire [$net getSWires] {
    foreach seq [pdn_bridge_band index $swire [expr {$cy - 20}] [expr {$cy + 20}]] {
      lassign $index(box,$seq) sbox owner is_via bx0 by0 bx1 by1 sx sy layer name
      if {$bx1 - $bx0 > 2000} continue
      if {$is_via} {
        set v $name
        if {$v eq "NULL"} continue
        set bottom [lindex $index(via,$v) 0]
        if {[lsearch {M2 M3 M4 M5 M6 M7} $bottom] < 0} continue
        lappend found [list via $sx $swire $v $sy [$sbox getWireShapeType]]
        if {$bottom eq "M2"} { lappend xs $sx }
      } else {
        if {[lsearch {M3 M4 M5 M6 M7} $name] < 0} continue
        lappend found [list wire $sx $swire $layer $bx0 $by0 $bx1 $by1 [$sbox getWireShapeType]]
      }
    }
  }
  if {![llength $xs]} { return {} }
  set x [lindex $xs 0]
  set shapes {}
  foreach shape $found {
    set sx [lindex $shape 1]
    if {abs($sx - $x) > 300} continue
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind sx swire v vy type
      lappend shapes [list via $swire $v [expr {$sx - $x}] $vy $type]
    } else {
      lassign $shape kind sx swire layer wx0 wy0 wx1 wy1 type
      lappend shapes [list wire $swire $layer [expr {$wx0 - $x}] $wy0 [expr {$wx1 - $x}] $wy1 $type]
    }
  }
  return [list $xs $shapes]
}

proc pdn_bridge_rail_at {index_name net layer x y0 y1} {
  upvar 1 $index_name index
  foreach swire [$net getSWires] {
    foreach seq [pdn_bridge_band index $swire $y0 $y1] {
      lassign $index(box,$seq) sbox owner is_via bx0 by0 bx1 by1 cx cy blayer
      if {$is_via || $blayer ne $layer} continue
      if {$by0 < $y0 || $by1 > $y1} continue
      if {$bx0 <= $x - 1000 && $bx1 >= $x + 1000} { return 1 }
    }
  }
  return 0
}

set m2 [$tech findLayer M2]
set stacks 0
foreach net $nets {
  set rows [dict create]
  foreach shape [pdn_bridge_shapes index $net $m8] {
    lassign $shape x0 y0 x1 y1
    if {$y1 - $y0 != $strap_height} continue
    dict set rows "$y0 $y1" 1
  }
  set straps9 [pdn_bridge_shapes index $net $m9]
  foreach key [dict keys $rows] {
    lassign $key y0 y1
    lassign [pdn_bridge_stack index $net $y0 $y1] xs shapes
    if {![llength $xs]} {
      utl::error FLW 933 "pdn_bridge: no M2 to M8 stack under the [$net getName] strap at [expr {$y0 / double($micron)}] um"
    }
    foreach strap $straps9 {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy0 > $y0 || $sy1 < $y1} continue
      set sx [expr {($sx0 + $sx1) / 2}]
      set near 0
      foreach x $xs { if {abs($sx - $x) < 2 * $micron} { set near 1 } }
      if {$near} continue
      # only where a rail of the net runs under the strap
      if {![pdn_bridge_rail_at index $net $m2 $sx $y0 $y1]} continue
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind swire via vx vy type
          pdn_bridge_create index $swire $via [expr {$sx + $vx}] $vy $type
        } else {
          lassign $shape kind swire layer wx0 wy0 wx1 wy1 type
          pdn_bridge_create index $swire $layer [expr {$sx + $wx0}] $wy0 [expr {$sx + $wx1}] $wy1 $type
        }
      }
      incr stacks
    }
  }
}
puts "pdn_bridge: $stacks M2 to M8 stacks added under the M8 straps"
if {$stacks == 0} { utl::error FLW 934 "pdn_bridge: no stack was added under the M8 straps" }

# Straps over the middle of each macro
#
# The drop analysis feeds each macro pin from its middle, so a pin's current
# crosses 2.7 um of M4 to the column strap of its net, a quarter of the drop
# at the macros. Each macro gets a 0.4 um M9 strap of each net 0.7 um either
# side of its middle, 1.0 um from the column straps, each net on the side of
# its own column strap. Every pin stack at the column strap is copied to the
# new strap of its net, with a narrow V8 on top, and the joined M8 straps get
# a via at each crossing with a new strap of their net.

set narrow_width 400
set narrow_offset 700

proc pdn_bridge_narrow_via {name width m8_length m8_height m9_height rows} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set via [odb::dbVia_create $block $name]
  set m8_half [expr {$m8_length / 2}]
  set half [expr {$width / 2}]
  odb::dbBox_create $via [$tech findLayer M8] -$m8_half [expr {-$m8_height / 2}] $m8_half [expr {$m8_height / 2}]
  odb::dbBox_create $via [$tech findLayer M9] -$half [expr {-$m9_height / 2}] $half [expr {$m9_height / 2}]
  foreach x {-114 0 114} {
    foreach y $rows {
      odb::dbBox_create $via [$tech findLayer V8] [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]
    }
  }
  return $via
}
set narrow_crossing [pdn_bridge_narrow_via hcu_via89_narrow_strap $narrow_width $narrow_width $strap_height $strap_height {-114 0 114}]

# Keep the stack's M8 box as long as the landing that pdngen draws (0.396 um).
# At 0.40 um a 40 nm wide M8 shape falls under the deck's M8.W.3 rule, which
# pdngen's own landings do not fire.
set narrow_top [pdn_bridge_narrow_via hcu_via89_narrow_stack $narrow_width 396 40 80 {0}]

set narrow 0
set copied 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set middle [expr {([$outline xMin] + [$outline xMax]) / 2}]
  # the column straps over this macro
  set column {}
  foreach net $nets {
    foreach strap [pdn_bridge_shapes index $net $m9] {
      lassign $strap sx0 sy0 sx1 sy1 swire
      if {$sx0 < [$outline xMin] || $sx1 > [$outline xMax] || $sy0 > [$outline yMin] || $sy1 < [$outline yMax]} continue
      lappend column [list [expr {($sx0 + $sx1) / 2}] $net $swire $sx0 $sx1]
    }
  }
  if {[llength $column] != 2} {
    utl::error FLW 937 "pdn_bridge: [$inst getName] has [llength $column] column straps over it, not one of each net"
  }
  set column [lsort -integer -index 0 $column]
  foreach side {-1 1} entry [list [lindex $column 0] [lindex $column 1]] {
    lassign $entry source net swire sx0 sx1
    set x [expr {$middle + $side * $narrow_offset}]
    set x0 [expr {$x - $narrow_width / 2}]
    set x1 [expr {$x + $narrow_width / 2}]
    if {($side < 0 && $x0 - $sx1 < $micron) || ($side > 0 && $sx0 - $x1 < $micron)} {
      utl::error FLW 938 "pdn_bridge: a strap over the middle of [$inst getName] would stand less than 1 um from its column strap"
    }
    pdn_bridge_create index $swire $m9 $x0 [$outline yMin] $x1 [$outline yMax] STRIPE
    incr narrow
    # vias from the joined M8 straps of the net
    foreach shape [pdn_bridge_shapes index $net $m8] {
      lassign $shape mx0 my0 mx1 my1 mwire
      if {$my1 - $my0 != $strap_height || $mx0 > $x0 || $mx1 < $x1} continue
      if {$my0 < [$outline yMin] || $my1 > [$outline yMax]} continue
      pdn_bridge_create index $mwire $narrow_crossing $x [expr {($my0 + $my1) / 2}] STRIPE
    }
    # copies of the pin stacks at the column strap
    foreach owire [$net getSWires] {
      set shapes {}
      foreach seq [pdn_bridge_band index $owire [$outline yMin] [$outline yMax]] {
        lassign $index(box,$seq) sbox owner is_via bx0 by0 bx1 by1 cx cy layer name
        if {abs($cx - $source) > 300} continue
        if {$is_via} {
          set via $layer
          if {$via eq "NULL"} continue
          set bottom [lindex $index(via,$via) 0]
          if {$bottom eq "M8"} {
            # the stack's own V8, not a strap crossing
            if {$by1 - $by0 < $strap_height / 2} {
              lappend shapes [list via $narrow_top $cy [$sbox getWireShapeType]]
            }
          } elseif {[lsearch {M4 M5 M6 M7} $bottom] >= 0} {
            lappend shapes [list via $via $cy [$sbox getWireShapeType]]
          }
        } elseif {$bx1 - $bx0 < $micron && [lsearch {M5 M6 M7 M8} $name] >= 0} {
          lappend shapes [list wire $layer [expr {$bx0 - $source}] $by0 \
            [expr {$bx1 - $source}] $by1 [$sbox getWireShapeType]]
        }
      }
      foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via cy type
          pdn_bridge_create index $owire $via $x $cy $type
          incr copied [expr {$via eq $narrow_top}]
        } else {
          lassign $shape kind layer dx0 wy0 dx1 wy1 type
          pdn_bridge_create index $owire $layer [expr {$x + $dx0}] $wy0 [expr {$x + $dx1}] $wy1 $type
        }
      }
    }
  }
}
puts "pdn_bridge: $narrow M9 straps over the middle of the macros, $copied pin stacks copied to them"
if {$copied == 0} { utl::error FLW 939 "pdn_bridge: no pin stack was copied to the straps over the macros" }

# Macro stacks: four V5 cuts
#
# The kit's M6_M5 via rule allows one V5 cut, so each stack that pdngen
# builds has a single cut of 11.8 ohm at V5 against four cuts at every other
# level. Over the macros each such V5 is replaced by four cuts at the stack
# pitch of 0.114 um, on an M5 landing with 11 nm of M5 round every cut and
# an M6 landing as tall as the cuts.

set via5 [odb::dbVia_create $block hcu_via56_4x1]
odb::dbBox_create $via5 [$tech findLayer M5] -194 -27 194 27
odb::dbBox_create $via5 [$tech findLayer M6] -198 -16 198 16
foreach x {-171 -57 57 171} {
  odb::dbBox_create $via5 [$tech findLayer V5] [expr {$x - 12}] -16 [expr {$x + 12}] 16
}
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend outlines [$inst getBBox] }
}
set swapped 0
foreach net $nets {
  foreach swire [$net getSWires] {
    set single {}
    foreach seq [pdn_bridge_list index all,$swire] {
      lassign $index(box,$seq) sbox owner is_via bx0 by0 bx1 by1 x y via
      if {!$is_via || $via eq "NULL" || [lindex $index(via,$via) 0] ne "M5"} continue
      if {![info exists index(cuts,$via)]} {
        set cuts 0
        foreach box [$via getBoxes] { incr cuts [expr {[[$box getTechLayer] getType] eq "CUT"}] }
        set index(cuts,$via) $cuts
      }
      if {$index(cuts,$via) != 1} continue
      foreach outline $outlines {
        if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
          lappend single [list $seq $x $y [$sbox getWireShapeType]]
          break
        }
      }
    }
    foreach entry $single {
      lassign $entry seq x y type
      pdn_bridge_destroy index $seq
      pdn_bridge_create index $swire $via5 $x $y $type
      incr swapped
    }
  }
}
puts "pdn_bridge: $swapped single-cut V5 vias over the macros replaced by four cuts"
if {$swapped == 0} { utl::error FLW 936 "pdn_bridge: no single-cut V5 found over the macros" }

# Wider M8 between the M9 straps
#
# Where no M9 strap stands over it, an M8 strap carries no via and no stack
# landing, so it is widened there from 0.40 to 0.84 um, which leaves 0.51 um
# to the other net's strap (0.5 um for M8 wider than 0.5 um). The wide part
# stops 0.3 um short of every M9 strap, whose stacks land on M8 within
# 0.2 um of the strap's centre line. This halves the resistance of the
# horizontal path from the bump-fed straps to the macro columns, where each
# column has one net without a bump above it.

set wide_height 840
set keep_out 300
set footprints {}
foreach net $nets {
  foreach strap [pdn_bridge_shapes index $net $m9] {
    lassign $strap sx0 sy0 sx1 sy1
    lappend footprints [list [expr {$sx0 - $keep_out}] $sy0 [expr {$sx1 + $keep_out}] $sy1]
  }
}
set widened 0
foreach net $nets {
  foreach shape [pdn_bridge_shapes index $net $m8] {
    lassign $shape x0 y0 x1 y1 swire
    if {$y1 - $y0 != $strap_height || $x1 - $x0 < 2 * $micron} continue
    set cy [expr {($y0 + $y1) / 2}]
    set wy0 [expr {$cy - $wide_height / 2}]
    set wy1 [expr {$cy + $wide_height / 2}]
    set stops {}
    foreach footprint $footprints {
      lassign $footprint fx0 fy0 fx1 fy1
      if {$fy0 > $wy1 || $fy1 < $wy0 || $fx1 < $x0 || $fx0 > $x1} continue
      lappend stops [list $fx0 $fx1]
    }
    set x $x0
    foreach stop [concat [lsort -integer -index 0 $stops] [list [list $x1 $x1]]] {
      lassign $stop fx0 fx1
      if {$fx0 - $x >= $micron / 2} {
        pdn_bridge_create index $swire $m8 $x $wy0 $fx0 $wy1 STRIPE
        incr widened
      }
      if {$fx1 > $x} { set x $fx1 }
    }
  }
}
puts "pdn_bridge: $widened M8 pieces widened to [expr {$wide_height / double($micron)}] um between the M9 straps"

# Straps at the macro halo edges
source [file join [file dirname [info script]] pdn_halo_straps.tcl]
