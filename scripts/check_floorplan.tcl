set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/sgs"}]
set database [expr {[info exists ::env(FLOW_CHECK_ODB)] ? $::env(FLOW_CHECK_ODB) : "$build/3_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# utilization: cells, taps and macros over the core
# the outline is sized for 54% from the synthesized area; placement swaps
# synthesis buffers for port and repair buffers and adds taps, which moves
# it by a point or two, so 52% to 60% passes, and more would leave no room
# for the hold buffers, scan flops and clock tree still to come
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 52.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% lies outside 52%% to 60%%" $utilization]
}

# aspect 1.6:1 wide, within the rounding of the outline to the row and track grid
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.3f x %.3f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - 1.6) > 0.016} {
  fail [format "core aspect %.3f is not 1.6" $aspect]
}

# keep-out at the north-east die corner: a placement blockage, routing
# blockages on M1 to M4, and no cell or row inside it
set keepout [expr {round(15.0 * $dbu)}]
set keepout_left [expr {[$die xMax] - $keepout}]
set keepout_bottom [expr {[$die yMax] - $keepout}]

proc covers_keepout {box} {
  return [expr {[$box xMin] <= $::keepout_left && [$box yMin] <= $::keepout_bottom &&
    [$box xMax] >= [$::die xMax] && [$box yMax] >= [$::die yMax]}]
}

proc enters_keepout {box} {
  return [expr {[$box xMax] > $::keepout_left && [$box yMax] > $::keepout_bottom}]
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers_keepout [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no placement blockage covers the 15 x 15 um keep-out"
}
foreach layer {M1 M2 M3 M4} {
  set routing_blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer $layer] && [covers_keepout [$obstruction getBBox]]} {
      set routing_blocked 1
    }
  }
  if {!$routing_blocked} {
    fail "no $layer routing blockage covers the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[enters_keepout [$inst getBBox]]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[enters_keepout [$row getBBox]]} {
    fail "row [$row getName] runs into the keep-out"
  }
}

# pin sides by interface
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_edge {box} {
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}

set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set middle_span [expr {0.1 * [$die dx]}]
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "$name has no pin shape"
    continue
  }
  dict set pins $name $box
  set edge [pin_edge $box]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  switch -glob $name {
    pt_* { set want south; set span [expr {$center >= $middle}]; set where "east half" }
    res_* { set want south; set span [expr {$center <= $middle}]; set where "west half" }
    fill_* { set want north; set span 1 }
    idxw_* - ringw_* { set want west; set span 1 }
    idxe_* - ringe_* { set want east; set span 1 }
    clk - ring_clk - rst_n - ring_rst_n - scan_* {
      set want south
      set span [expr {abs($center - $middle) <= $middle_span}]
      set where "middle"
    }
    default { set want ""; set span 1 }
  }
  if {$want eq ""} {
    fail "$name belongs to no interface of the floorplan"
  } elseif {$edge ne $want} {
    fail "$name lies on the $edge edge, not the $want edge"
  } elseif {!$span} {
    fail "$name lies outside the $where of the $want edge"
  }
}

# pass-through pins: each east pin at its west partner's offset and layer,
# within one track, and below the top 15 um of the east edge
foreach name [dict keys $pins] {
  if {![regexp {^(idx|ring)w_(.*)$} $name -> bus rest]} continue
  set partner "${bus}e_$rest"
  if {![dict exists $pins $partner]} {
    fail "$name has no east partner"
    continue
  }
  set west [dict get $pins $name]
  set east [dict get $pins $partner]
  set layer [$west getTechLayer]
  if {$layer ne [$east getTechLayer]} {
    fail "$name and $partner lie on different layers"
    continue
  }
  set offset [expr {abs(([$west yMin] + [$west yMax]) - ([$east yMin] + [$east yMax])) / 2}]
  if {$offset > [$layer getPitch]} {
    fail [format "%s and %s differ by %.3f um in offset" $name $partner [um $offset]]
  }
  if {[$east yMax] > $keepout_bottom} {
    fail "$partner lies in the top 15 um of the east edge"
  }
}

# signal pins on M1 to M7, supply pins on M9
foreach name [dict keys $pins] {
  set level [[[dict get $pins $name] getTechLayer] getRoutingLevel]
  if {$level < 1 || $level > 7} {
    fail "$name is on [[[dict get $pins $name] getTechLayer] getName], above M7"
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set supply_pins 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "$net_name has a block pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$supply_pins == 0} {
    fail "$net_name has no block pin"
  }

  # supply wires: the M1 rails, each doubled by an M2 rail that lies on it
  # (pdngen runs an M2 rail up to 0.9 um past the M1 rail's end), and straps on M8 and M9, joined by via stacks whose landing pads on the
  # layers between stay under 2 um
  set m1_rails {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M1"} {
        dict lappend m1_rails "[$wire yMin] [$wire yMax]" [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || max([$wire getDX], [$wire getDY]) <= 2 * $dbu} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M2" && [dict exists $m1_rails "[$wire yMin] [$wire yMax]"]} {
        set on_rail 0
        foreach span [dict get $m1_rails "[$wire yMin] [$wire yMax]"] {
          if {[$wire xMin] >= [lindex $span 0] - $dbu && [$wire xMax] <= [lindex $span 1] + $dbu} {
            set on_rail 1
          }
        }
        if {$on_rail} continue
      }
      if {$layer ni {M1 M8 M9}} {
        fail [format "%s has a supply strap on %s at (%.3f, %.3f) to (%.3f, %.3f) um" $net_name $layer \
          [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
}

# rail feed beside the SRAMs: a rail that ends within 3 um of an SRAM's side
# has a stack of its net (its V2 cuts, on the rail or on the M2 rail's
# overhang) within 4 um of that end, since every point over 3%
# of static drop in runs/r07 and r08 lay on such an end, 7.5 and 8 um from
# its stack (the specification's power grid section)
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
proc beside_sram {x y} {
  foreach box $::sram_boxes {
    if {$y >= [$box yMin] && $y <= [$box yMax] &&
        (abs($x - [$box xMin]) <= 3 * $::dbu || abs($x - [$box xMax]) <= 3 * $::dbu)} {
      return 1
    }
  }
  return 0
}
set rail_ends 0
foreach net_name {VDD VSS} {
  set rails {}
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $m2} {
          lassign [$wire getViaXY] x y
          dict lappend stacks $y $x
        }
      } elseif {[$wire getTechLayer] eq $m1} {
        lappend rails [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  if {[llength $rails] == 0} {
    fail "$net_name has no M1 rails"
  }
  foreach rail $rails {
    lassign $rail low high y
    set feeds {}
    if {[dict exists $stacks $y]} {
      foreach x [dict get $stacks $y] {
        if {$x >= $low - $dbu && $x <= $high + $dbu} {
          lappend feeds $x
        }
      }
    }
    foreach end [list $low $high] {
      if {![beside_sram $end $y]} continue
      incr rail_ends
      set nearest Inf
      foreach x $feeds {
        set nearest [expr {min($nearest, abs($x - $end))}]
      }
      if {$nearest > 4 * $dbu} {
        fail [format "%s rail at y = %.3f um ends at x = %.3f um beside an SRAM, %s um from a stack of its net" \
          $net_name [um $y] [um $end] [expr {$nearest eq "Inf" ? "no stack at all," : [format %.2f [um $nearest]]}]]
      }
    }
  }
}
if {$rail_ends == 0} {
  fail "no rail ends beside an SRAM were found"
}
puts "check_floorplan: $rail_ends rail ends beside the SRAMs checked"

# the flow's routing layers
foreach script [glob -nocomplain flow/*.tcl] {
  set channel [open $script]
  set text [read $channel]
  close $channel
  foreach {line top} [regexp -all -inline {set_routing_layers[^\n]*?-(?:signal|clock) M\d+-M(\d+)} $text] {
    if {$top > 7} {
      fail "$script routes signals or clocks up to M$top"
    }
  }
}

# macros: the brick SRAMs in one row on the north core edge as facing pairs,
# the even parity of each pair mirrored on the west so that both sets of pins
# face the channel between them, and the leaf SRAMs east of the row with
# their pins facing east
set bricks {}
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {brick_ram\\?\[(\d)\\?\]} $name -> parity]} {
      fail "$name is not in a brick_ram slot"
      continue
    }
    dict set bricks $parity $inst
  } elseif {$master eq "fakeram_256x64"} {
    dict set leaves $name $inst
  }
}
if {[dict size $bricks] != 8 || [dict size $leaves] != 2} {
  fail "found [dict size $bricks] brick and [dict size $leaves] leaf SRAMs"
} else {
  set row_east 0
  foreach pair {0 1 2 3} {
    set west [dict get $bricks [expr {2 * $pair}]]
    set east [dict get $bricks [expr {2 * $pair + 1}]]
    foreach inst [list $west $east] {
      if {[[$inst getBBox] yMax] != [$core yMax]} {
        fail "[$inst getName] is not on the north core edge"
      }
      set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
    }
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "pair $pair is oriented [$west getOrient] and [$east getOrient], not MY and R0"
    }
    if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
      fail "pair $pair has no pin channel between its SRAMs"
    }
  }
  dict for {name inst} $leaves {
    if {[$inst getOrient] ne "MY"} {
      fail "$name is oriented [$inst getOrient], so its pins do not face east"
    }
    if {[[$inst getBBox] xMin] < $row_east} {
      fail "$name is not east of the brick row"
    }
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: $database meets the floorplan targets"
