# slew misses on the extracted wires: every net with a load over the limit
# gets a buffer for its loads farther than 10 um from the driver, at the
# midpoint between the driver and their centre, or, where no load is that far,
# a buffer at the driver for the loads over the limit. repair_design left
# such nets alone in the first pass: its own estimate of a net follows the
# Steiner tree, which read 125.7 ps where the routed wire of _078573_/A read
# 624.6 ps (runs/r10).
proc pin_point {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc fix_slew {buffer_cell} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    dict lappend nets [get_full_name $net] [get_full_name $pin]
  }
  set inserted 0
  dict for {net_name pins} $nets {
    set driver {}
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts "slew fix: $net_name has no driver or no loads, left as it is"
      continue
    }
    lassign [pin_point $driver] driver_x driver_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [pin_point $load] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 10.0} {
        lappend far [get_full_name $load]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $far] > 0} {
      set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
      set targets $far
    } else {
      set x $driver_x
      set y $driver_y
      set targets {}
      foreach pin $pins {
        if {$pin ne [get_full_name $driver]} {
          lappend targets $pin
        }
      }
      if {[llength $targets] == 0} {
        set targets [lmap load $loads {get_full_name $load}]
      }
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $targets -location [list $x $y] -buffer_name slew_fix
    incr inserted
    puts [format "slew fix: %s, %d of %d loads behind a buffer at (%.2f, %.2f)" $net_name [llength $targets] [llength $loads] $x $y]
  }
  puts "slew fix: [dict size $nets] nets over the limit, $inserted buffers inserted"
  return $inserted
}
