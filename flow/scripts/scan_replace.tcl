# HCU scan flop replacement

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan_replace: port scan_en not found"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Follow a net through buffers and inverters to the cells that it feeds
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master]} {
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

# Find the synchronizer first stages by name, and confirm each by its
# structure: it must feed the D pin of exactly one other flip-flop.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set first_stages {}
dict for {name inst} $flops {
  if {![regexp {\.stage1\$} $name]} continue
  set loads [loads_through_buffers [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D" ||
      ![string match DFF* [[[lindex $loads 0 0] getMaster] getName]]} {
    utl::error FLW 902 "scan_replace: $name does not feed a second synchronizer stage alone"
  }
  dict set first_stages $name 1
}

# Swap every other flip-flop for the SDFH of like drive. SDFH has extra
# pins, so swapMaster refuses it: the flop is rebuilt under its own name.
set swapped 0
dict for {name inst} $flops {
  if {[dict exists $first_stages $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    utl::error FLW 903 "scan_replace: $name is a $master, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "$name.replaced"
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan_replace: $swapped flip-flops replaced by SDFH, [dict size $first_stages] synchronizer first stages kept"

# Report every synchronizer first stage left out of the chains
set report [open $::env(REPORTS_DIR)/scan_first_stages.txt w]
foreach name [lsort [dict keys $first_stages]] {
  puts $report $name
}
close $report
