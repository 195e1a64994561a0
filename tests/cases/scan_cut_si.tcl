# Scan shift bad case: cut the scan input of the last flop on chain 5

set block [ord::get_db_block]

# walk back from scan_out[5] through buffers to the last flop
set net [[$block findBTerm "scan_out\[5\]"] getNet]
set last ""
while {$last eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 951 "scan_cut_si: no driver found behind scan_out\[5\]"
  }
  set master [[$driver getMaster] getName]
  if {[string match SDFH* $master]} {
    set last $driver
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  } else {
    utl::error FLW 952 "scan_cut_si: scan_out\[5\] is driven by a $master"
  }
}

# leave its SI unconnected
[$last findITerm SI] disconnect
puts "scan_cut_si: disconnected SI of [$last getName]"
