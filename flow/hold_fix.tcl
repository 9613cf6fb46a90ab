# hold repair in batches
# repair_timing -hold reroutes every net that it touches before it looks at the
# next endpoint, which took minutes a buffer on the global route of this block,
# so each pass here inserts delay cells at every failing endpoint at once and
# leaves the routing update to the caller
proc fix_hold {margin cell delay_ff delay_ss setup_reserve {corner ff}} {
  set inserted 0
  set skipped {}
  set endpoints 0
  # read every endpoint before the first edit, which invalidates the paths
  set failing {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    lappend failing [list [get_full_name $pin] [get_property $pin is_port] [get_property $path slack]]
  }

  # setup slack only afterwards, since asking for it frees the path list
  foreach item $failing {
    lassign $item name is_port slack
    if {$is_port} {
      lappend skipped $name
      continue
    }
    set setup [get_property [get_pins $name] slack_max]
    incr endpoints
    set count [expr {int(ceil(($margin - $slack) / $delay_ff))}]
    set allowed [expr {int(floor(($setup - $setup_reserve) / $delay_ss))}]
    if {$allowed < $count} {
      set count [expr {max(0, $allowed)}]
      lappend skipped $name
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name hold_fix
      incr inserted
    }
  }
  puts [format "hold fix: %s, %d endpoints below %.1f ps, %d delay cells inserted, %d endpoints limited by setup or on ports" \
    $corner $endpoints $margin $inserted [llength $skipped]]
  foreach name [lrange $skipped 0 19] {
    puts "hold fix: limited $name"
  }
  return $inserted
}
