# SLVT share of the standard cells

set measure slvt_share
source [file dirname [info script]]/load.tcl

# SLVT may be at most 28% of the cells (block implementation specification,
# Targets). LVT is not limited.
set bar 28.0

set file [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : "build/flow/results/asap7/hcu/base/6_final.odb"}]
set block [read_design $file]

# Count logic, flip-flops, clock gates, buffers and tie cells by flavour.
# Fill, decap and tap cells hold no function and are left out, as are the
# macros.
set flavours {L 0 R 0 SL 0}
set areas {L 0.0 R 0.0 SL 0.0}
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr flavours $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $unknown]} {
  verdict 0 none "[llength $unknown] instances of masters with no ASAP7 flavour, such as [lindex $unknown 0]"
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {!$cells} {
  verdict 0 none "no standard cells in $file"
}

# Report each flavour by count and by area
set total_area [tcl::mathop::+ {*}[dict values $areas]]
say "$cells standard cells counted, $skipped fill, decap, tap and macro instances left out"
foreach {flavour label} {L LVT R RVT SL SLVT} {
  say [format "%-5s %7d cells  %5.1f%% of cells  %5.1f%% of cell area" $label [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $cells}] [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
set figure [format "%.1f%% (%d of %d cells)" $share [dict get $flavours SL] $cells]
verdict [expr {$share <= $bar}] $figure "above the bar of [format %.0f $bar]%"
