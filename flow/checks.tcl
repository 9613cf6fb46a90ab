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
