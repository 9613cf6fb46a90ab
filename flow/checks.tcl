# every supply pin on its net
proc check_supply_pins {stage} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "$stage: [llength $floating] supply pins are not connected, for example [lrange $floating 0 4]"
  }
}

# macros inside the core, on the manufacturing grid and clear of each other
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "$stage: macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$stage: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "$stage: macro $name is off the manufacturing grid"
    }
    foreach {other left bottom right top} $boxes {
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        error "$stage: macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# check_setup clean, except for the asynchronous reset pins: they have no
# input delay, and the first stage of each reset synchronizer, which only
# they reach, is bounded by set_max_delay alone
proc check_constrained {stage} {
  set resets {rst_n ring_rst_n}
  with_output_to_variable text {
    check_setup -verbose
  }
  set faults {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> item]} {
      if {[string trim $line] ne ""} {
        lappend faults $line
      }
      set kind ""
      continue
    }
    switch -glob $kind {
      "input ports missing set_input_delay" {
        if {$item in $resets} continue
      }
      "unconstrained endpoint*" {
        if {[string first / $item] < 0} {
          lappend faults "$kind: $item"
          continue
        }
        set starts [lmap start [get_fanin -to [get_pins $item] -startpoints_only -flat] {get_full_name $start}]
        if {[llength $starts] && [llength [lsearch -all -inline -not -exact $starts [lindex $resets 0]]] == 0} continue
        if {[llength $starts] && [llength [lsearch -all -inline -not -exact $starts [lindex $resets 1]]] == 0} continue
      }
    }
    lappend faults "$kind: $item"
  }
  if {[llength $faults]} {
    error "$stage: check_setup found [llength $faults] faults, for example [lrange $faults 0 4]"
  }
}

# spread of the clock arrival over the register and macro clock pins at one
# corner, and the widest offset of a port register from the mean
proc report_clock_arrivals {clock corner} {
  set times {}
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set arrival [expr {[[$paths next] arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
    if {$latest ne ""} {
      dict set times [get_full_name $pin] $latest
    }
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]

  set data_ports [get_ports -filter "direction == input" {idx* ringw_* pt_* res_* fill_* scan_in*}]
  set port_registers {}
  foreach pin [get_fanout -from $data_ports -endpoints_only -flat] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -flat] {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  set offset 0.0
  set count 0
  dict for {name time} $times {
    set cell [regsub {/[^/]*$} $name ""]
    if {$cell ni $port_registers} continue
    incr count
    set offset [expr {max($offset, abs($time - $mean))}]
  }
  puts [format "clock %s at %s: %d pins, arrival %.1f to %.1f ps, mean %.1f, spread %.1f; %d port registers within %.1f ps of the mean" \
    $clock $corner [llength $values] $low $high $mean [expr {$high - $low}] $count $offset]
}
