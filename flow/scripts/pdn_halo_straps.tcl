# HCU power grid straps at the macro halo edges

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set um [expr {double($micron)}]
foreach name {M4 M6 M7 M8 M9} { set metal($name) [$tech findLayer $name] }
set nets {}
foreach name {VDD VSS} { lappend nets [$block findNet $name] }

# Halo edges as column (0 is the west one), side and net. The rows that
# stop at a halo are fed from one side only, and at these three edges the
# nearest M9 strap of one net stood 7.3 to 8.0 um from the row ends, where
# a clock buffer or gate drew 3.3% to 3.6% of drop in run R10, half of it
# in the rail. Each edge gets an M9 strap of that net over the halo, joined
# to every M8 strap of the net that it crosses, and a stack from each rail
# of the net that ends there. The east edge of the east column read 2.1%
# with a VDD bump 15 um away and is left out.
set halo_edges {{0 west VSS} {0 east VDD} {1 west VSS}}

# Sizes in database units. The new strap keeps the 1.0 um M9 spacing that
# the deck wants next to a strap wider than 1 um, and is at most 1.8 um
# wide. A stack's V8 stays 50 nm inside the strap, and its M8 landing may
# reach it sideways while it stays shorter than 0.4 um, under M8.W.3.
set halo [expr {round(2.0 * $micron)}]
set m9_spacing [expr {round(1.0 * $micron)}]
set m9_width [expr {round(1.8 * $micron)}]
set v8_margin 50
set reach 211
set rail_inset 32
set landing_half 94
set wide_height [expr {round(0.84 * $micron)}]
set wide_keep_out [expr {round(0.5 * $micron)}]
set wide_min_length [expr {round(0.5 * $micron)}]

# Read the supply shapes
set supply {}
foreach net $nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend supply [list [$net getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box $swire]
    }
  }
}

# Find the macro columns
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box xMin]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] x0 y0 x1 y1
    dict set columns $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
  } else {
    dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns [lmap key [lsort -integer [dict keys $columns]] { dict get $columns $key }]
set core [$block getCoreArea]

# Collect the long M9 straps
set straps9 {}
foreach shape $supply {
  lassign $shape net name x0 y0 x1 y1
  if {$name ne "M9" || $y1 - $y0 < 100 * $micron} continue
  lappend straps9 [list $net $x0 $x1]
}

# Place a strap at each halo edge, as close to the row ends as the M9
# spacing to the neighbouring straps allows
set edges {}
foreach entry $halo_edges {
  lassign $entry column side name
  lassign [lindex $columns $column] cx0 cy0 cx1 cy1
  set edge [expr {$side eq "west" ? $cx0 - $halo : $cx1 + $halo}]
  set low -1
  set high [expr {1 << 40}]
  foreach strap $straps9 {
    lassign $strap owner sx0 sx1
    if {$sx1 <= $edge && $sx1 > $low} { set low $sx1 }
    if {$sx0 >= $edge && $sx0 < $high} { set high $sx0 }
  }
  if {$side eq "west"} {
    set x0 [expr {$low + $m9_spacing}]
    set x1 [expr {min($high - $m9_spacing, $x0 + $m9_width)}]
  } else {
    set x1 [expr {$high - $m9_spacing}]
    set x0 [expr {max($low + $m9_spacing, $x1 - $m9_width)}]
  }
  if {$x1 - $x0 < $micron} {
    utl::error FLW 941 "pdn_halo_straps: no room for a $name strap $side of column $column"
  }
  set y0 [expr {max($cy0 - $halo, [$core yMin])}]
  set y1 [expr {min($cy1 + $halo, [$core yMax])}]
  lappend edges [list [$block findNet $name] $side $edge $x0 $y0 $x1 $y1]
  puts [format "pdn_halo_straps: %s strap %s of column %d, x %.3f to %.3f um" \
    $name $side $column [expr {$x0 / $um}] [expr {$x1 / $um}]]
}

# Widened M8 pieces, which are notched around each new landing
set wide {}
foreach shape $supply {
  lassign $shape net name x0 y0 x1 y1 box swire
  if {$name eq "M8" && $y1 - $y0 == $wide_height} { lappend wide [list $x0 $y0 $x1 $y1 $box $swire] }
}

# Cut a gap in every widened M8 piece, of either net, that comes within the
# keep-out of a new landing. The other net's piece covers the landings on
# the rails next to its strap, and the deck wants 0.5 um between an M8
# shape and the 0.84 um end of a piece (M8.S.7).
proc pdn_halo_notch {wide_name m8 x0 y0 x1 y1 keep_out min_length} {
  upvar 1 $wide_name wide
  set kept {}
  set cut 0
  foreach piece $wide {
    lassign $piece px0 py0 px1 py1 box swire
    if {$px0 >= $x1 + $keep_out || $px1 <= $x0 - $keep_out || $py0 >= $y1 + $keep_out || $py1 <= $y0 - $keep_out} {
      lappend kept $piece
      continue
    }
    odb::dbSBox_destroy $box
    incr cut
    set left [expr {$x0 - $keep_out}]
    set right [expr {$x1 + $keep_out}]
    if {$left - $px0 >= $min_length} {
      lappend kept [list $px0 $py0 $left $py1 [odb::dbSBox_create $swire $m8 $px0 $py0 $left $py1 STRIPE] $swire]
    }
    if {$px1 - $right >= $min_length} {
      lappend kept [list $right $py0 $px1 $py1 [odb::dbSBox_create $swire $m8 $right $py0 $px1 $py1 STRIPE] $swire]
    }
  }
  set wide $kept
  return $cut
}

# Make the V8 vias of the new straps
proc pdn_halo_via {block name m8 m9 cuts} {
  set tech [ord::get_db_tech]
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set via [odb::dbVia_create $block $name]
  odb::dbBox_create $via [$tech findLayer M8] {*}$m8
  odb::dbBox_create $via [$tech findLayer M9] {*}$m9
  foreach cut $cuts {
    lassign $cut x y
    odb::dbBox_create $via [$tech findLayer V8] [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]
  }
  return $via
}
set stack_top [pdn_halo_via $block hcu_via89_edge_stack {-20 -20 20 20} {-40 -40 40 40} {{0 0}}]
set width $m9_width
set half [expr {$width / 2}]
set columns_cut [expr {int(($width - 78 - 40) / 114) + 1}]
set first [expr {-($columns_cut - 1) * 114 / 2}]
set cuts {}
for {set i 0} {$i < $columns_cut} {incr i} {
  foreach y {-114 0 114} { lappend cuts [list [expr {$first + $i * 114}] $y] }
}
set cross [pdn_halo_via $block hcu_via89_edge_cross \
  [list [expr {-$half + 39}] -200 [expr {$half - 39}] 200] [list -$half -154 $half 154] $cuts]

# The stack is the one that pdngen puts at every crossing of a rail with an
# M9 strap, with its M4, M6 and M7 landings. The landings are fill shapes,
# as pdngen's are, since supply wires stand only on M1, M2, M8 and M9.
set stack_vias {}
foreach name {VIA23 VIA34 VIA45 via5_6_24_32_1_1_114_114 via6_7_1600_54_1_1_114_114 via7_8_1600_54_1_1_114_114} {
  set via [$block findVia $name]
  if {$via eq "NULL"} { set via [$tech findVia $name] }
  if {$via eq "NULL"} { utl::error FLW 942 "pdn_halo_straps: via $name not found" }
  lappend stack_vias $via
}
set landings {{M4 -42 -12 42 12} {M6 -27 -27 27 27} {M7 -16 -35 16 35}}

# Build each strap with its vias and stacks
set notched 0
foreach strap $edges {
  lassign $strap net side edge x0 y0 x1 y1
  set name [$net getName]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $metal(M9) $x0 $y0 $x1 $y1 STRIPE
  set centre [expr {($x0 + $x1) / 2}]

  # V8 where the net's M8 straps cross under the new strap
  set strap_rows {}
  foreach shape $supply {
    lassign $shape owner lname bx0 by0 bx1 by1
    if {$owner ne $name || $lname ne "M8" || $by1 - $by0 != 400} continue
    if {$bx0 > $x0 || $bx1 < $x1 || $by0 < $y0 || $by1 > $y1} continue
    set cy [expr {($by0 + $by1) / 2}]
    if {[lsearch $strap_rows $cy] >= 0} continue
    lappend strap_rows $cy
    odb::dbSBox_create $swire $cross $centre $cy STRIPE
  }

  # the rails of the net that end at this edge
  set rails {}
  foreach shape $supply {
    lassign $shape owner lname bx0 by0 bx1 by1
    if {$owner ne $name || $lname ne "M2" || $by0 < $y0 || $by1 > $y1} continue
    set end [expr {$side eq "west" ? $bx1 : $bx0}]
    if {abs($end - $edge) > 100} continue
    lappend rails [list [expr {($by0 + $by1) / 2}] $end]
  }
  set rails [lsort -integer -index 0 -unique $rails]

  # A rail under an M8 strap of its own net stops at M8. Every other rail
  # gets an M8 landing and a V8 on the new strap.
  foreach rail $rails {
    lassign $rail ry end
    set xs [expr {$side eq "west" ? $end - $rail_inset : $end + $rail_inset}]
    set xv [expr {max($x0 + $v8_margin, min($x1 - $v8_margin, $xs))}]
    if {abs($xv - $xs) > $reach} {
      utl::error FLW 943 "pdn_halo_straps: the $name rail at [expr {$ry / $um}] um ends too far from its strap"
    }
    foreach via $stack_vias { odb::dbSBox_create $swire $via $xs $ry STRIPE }
    foreach landing $landings {
      lassign $landing lname lx0 ly0 lx1 ly1
      odb::dbSBox_create $swire $metal($lname) [expr {$xs + $lx0}] [expr {$ry + $ly0}] \
        [expr {$xs + $lx1}] [expr {$ry + $ly1}] DRCFILL
    }
    if {[lsearch $strap_rows $ry] >= 0} continue
    set mx0 [expr {min($xs, $xv) - $landing_half}]
    set mx1 [expr {max($xs, $xv) + $landing_half}]
    odb::dbSBox_create $swire $metal(M8) $mx0 [expr {$ry - 20}] $mx1 [expr {$ry + 20}] DRCFILL
    odb::dbSBox_create $swire $stack_top $xv $ry STRIPE
    incr notched [pdn_halo_notch wide $metal(M8) $mx0 [expr {$ry - 20}] $mx1 [expr {$ry + 20}] \
      $wide_keep_out $wide_min_length]
  }
  puts [format "pdn_halo_straps: %s %s edge at %.3f um: %d V8 crossings, %d stacks" \
    $name $side [expr {$edge / $um}] [llength $strap_rows] [llength $rails]]
}
puts "pdn_halo_straps: $notched widened M8 pieces notched"
