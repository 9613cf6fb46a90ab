# hold repair in batches
# repair_timing -hold reroutes every net that it touches before it looks at the
# next endpoint, which took minutes a buffer on the global route of this block,
# so each pass here inserts delay cells at every failing endpoint at once and
# leaves the routing update to the caller
# Where the endpoint has too little setup slack for the delay, as the SRAM
# address pins have, whose short hold path from a write-address register and
# long setup path through the read-address logic share only the last gates
# (runs/r08), the delay goes on the first cell input back along the hold path
# that has the setup slack for it, so that it delays the short path alone.
proc fix_hold {margin cell delay_ff delay_ss setup_reserve {corner ff}} {
  set inserted 0
  set skipped {}
  set moved 0
  set endpoints 0
  # read every endpoint and its path before the first edit, which invalidates
  # the paths
  set failing {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set inputs {}
    # the first point is the startpoint, a clock pin or a port
    foreach point [lrange [get_property $path points] 1 end] {
      set point_pin [get_property $point pin]
      if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "input"} {
        lappend inputs [get_full_name $point_pin]
      }
    }
    lappend failing [list [get_full_name $pin] [get_property $pin is_port] [get_property $path slack] $inputs]
  }

  # setup slack only afterwards, since asking for it frees the path list
  set delayed {}
  foreach item $failing {
    lassign $item name is_port slack inputs
    if {$is_port} {
      lappend skipped $name
      continue
    }
    incr endpoints
    set count [expr {int(ceil(($margin - $slack) / $delay_ff))}]
    set target $name
    set setup [get_property [get_pins $name] slack_max]
    if {floor(($setup - $setup_reserve) / $delay_ss) < $count} {
      # back along the hold path, from the endpoint towards the start
      set target ""
      foreach input [lreverse $inputs] {
        if {[dict exists $delayed $input]} break
        set setup [get_property [get_pins $input] slack_max]
        if {floor(($setup - $setup_reserve) / $delay_ss) >= $count} {
          set target $input
          break
        }
      }
      if {$target eq ""} {
        lappend skipped $name
        continue
      }
      if {$target ne $name} {
        incr moved
      }
    }
    if {[dict exists $delayed $target]} continue
    dict set delayed $target 1
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins [list $target] -buffer_name hold_fix
      incr inserted
    }
  }
  puts [format "hold fix: %s, %d endpoints below %.1f ps, %d delay cells inserted, %d endpoints delayed further up their path, %d endpoints limited by setup or on ports" \
    $corner $endpoints $margin $inserted $moved [llength $skipped]]
  foreach name [lrange $skipped 0 19] {
    puts "hold fix: limited $name"
  }
  return $inserted
}
