# The early timing model: the block's shortest output delays, for hold.
#
# write_timing_model keeps one delay per output arc, the longest path that
# reaches the output, and uses it for hold as well. A hold check outside the
# block then sees the output change later than it can: on r23, pt_tready,
# which the intake forms from several registers, changed 192.8 ps earlier at
# SS than its view said (runs/r23). A second Liberty file of each corner, the
# early model (sgs_<corner>_min.lib, read with read_liberty -min), holds the
# same cell with each output delay table less the difference between the
# longest and the shortest path of that arc, output rise and fall apart; its
# checks and transition tables are the model's. Liberty has no place for two
# delays of one arc in one file: a second timing group of the same arc is a
# duplicate that the timer drops.
#
# The difference is read as the model is made: with no load outside the
# block and without the SDC's derates, which write_timing_model sets aside.
# The delay tables' load index then adds the same driver delay to both paths,
# since both end in the output's one driver.

# delay in ps of the longest or shortest path to an output, rising or falling
# there, from the registers of a clock (from the clock's edge, with the
# clock's latency, as the model's clocked arcs) or from an input port (from
# the port, as the model's combinational arcs); empty without a path
proc views_delay {from output rf min_max from_port} {
  set options [list -${rf}_to $output -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $from]} {
    lappend options -from $from
  }
  set ends [find_timing_paths {*}$options]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set delay [$end data_arrival_time]
  if {$from_port} {
    set delay [expr {$delay - [[[$end path] start_path] arrival]}]
  }
  return [expr {$delay * 1e12}]
}

# arcs whose shortest path the SDC does not time (the hold false path from
# the reset ports), which keep the longest delay only
set views_min_untimed {}

# longest minus shortest delay of every delay arc that the model holds:
# a dict from {output related rf} to the difference in ps. The port delays
# stay as the SDC sets them (those with a reference pin can be neither
# replaced nor unset), so the clocked arcs start at the clock's registers
# and SRAMs, never at an input port, and the combinational arcs subtract the
# input's arrival
proc views_min_differences {arcs} {
  unset_timing_derate
  set differences {}
  set missing {}
  set sources {}
  foreach arc $arcs {
    dict incr sources [lindex $arc 0]
  }
  foreach arc $arcs {
    lassign $arc output related
    set port [get_ports $output]
    if {[dict get $sources $output] == 1 && [llength [get_clocks -quiet $related]] > 0} {
      # the output's only arc: every path to it starts at that clock's
      # registers, and the search needs no filter
      set from {}
      set from_port 0
    } elseif {[llength [get_clocks -quiet $related]] > 0} {
      set from [all_registers -clock_pins -clock [get_clocks $related]]
      set from_port 0
    } else {
      set from [get_ports $related]
      set from_port 1
    }
    foreach rf {rise fall} {
      set longest [views_delay $from $port $rf max $from_port]
      set shortest [views_delay $from $port $rf min $from_port]
      if {$longest eq ""} {
        lappend missing "$related to $output ($rf)"
      } elseif {$shortest eq ""} {
        lappend ::views_min_untimed "$related to $output ($rf)"
      } else {
        dict set differences [list $output $related $rf] [expr {$longest - $shortest}]
      }
    }
  }
  if {[llength $missing]} {
    error "views: no timed path for [llength $missing] output arcs of the model: [lrange $missing 0 9]"
  }
  return $differences
}

# the delay arcs of the model's output pins: {output related} pairs
proc views_model_arcs {lines} {
  set arcs {}
  set pin ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge|combinational)\s*;} $line]} {
      lappend arcs [list $pin $related]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
    }
  }
  return [lsort -unique $arcs]
}

# one timing group with its delay tables less the arc's difference
proc views_min_group {group output related differences} {
  set copy {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      lappend copy $line
      continue
    }
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]} {
      set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set key [list $output $related $rf]
      if {![dict exists $differences $key]} {
        error "views: no shortest path for the $rf of $output from $related"
      }
      set difference [dict get $differences $key]
      set shortened [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $difference}]}]
      lappend copy "${indent}values(\"[join $shortened ,]\");"
      continue
    }
    lappend copy $line
  }
  return $copy
}

# write the early model of a model file; returns the number of delay arcs
# that it shortens
proc views_write_min_lib {lib min_lib} {
  set in [open $lib]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  if {![regexp {^library \(([^)]+)\) \{$} [lindex $lines 0] -> name]} {
    error "views: $lib does not begin with a library group"
  }
  set lines [lreplace $lines 0 0 "library (${name}_min) \{"]

  set differences [views_min_differences [views_model_arcs $lines]]

  set out {}
  set shortened 0
  set pin ""
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
      }
      if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        continue
      }
      lappend out $line
      continue
    }
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth > 0} continue

    set related ""
    set delay_arc 0
    foreach member $group {
      regexp {^\s*related_pin\s*:\s*"([^"]+)"} $member -> related
      if {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge|combinational)\s*;} $member]} {
        set delay_arc 1
      }
    }
    set timed $delay_arc
    foreach rf {rise fall} {
      if {"$related to $pin ($rf)" in $::views_min_untimed} {
        set timed 0
      }
    }
    if {$timed} {
      lappend out {*}[views_min_group $group $pin $related $differences]
      incr shortened
    } else {
      lappend out {*}$group
    }
  }
  if {$depth != 0} {
    error "views: $lib ends inside a timing group"
  }

  set file [open $min_lib.part w]
  puts $file [join $out \n]
  close $file
  file rename -force $min_lib.part $min_lib
  return $shortened
}
