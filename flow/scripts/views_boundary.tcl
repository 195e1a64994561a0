# Boundary path slack

# Write the worst setup and hold slack of the boundary paths, in two groups:
# from the data inputs to the block's own endpoints (inputs), and into the
# outputs from registers or inputs (outputs). Clock ports start no boundary
# path of their own. The procedure runs in openroad on the database and in
# sta on a timing model, so it uses plain Tcl errors.
proc views_boundary {channel} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }

  foreach {side check} {max setup min hold} {
    foreach group {inputs outputs} {
      if {$group eq "inputs"} {
        set range [list -from $inputs]
      } else {
        set range [list -to [all_outputs]]
      }
      set worst ""
      foreach path [find_timing_paths -path_delay $side {*}$range -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if {$group eq "inputs" && [[get_property $path endpoint] is_top_level_port]} {
          continue
        }
        set worst $path
        break
      }
      if {$worst eq ""} {
        error "views: no $check path in the $group group"
      }
      set line [format "views_slack: %s %s %.2f %s %s" $check $group [get_property $worst slack] \
                  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      puts $line
      puts $channel $line
    }
  }
}
