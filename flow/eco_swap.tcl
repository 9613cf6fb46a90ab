# ECO on the routed block that keeps every wire: setup, slew and hold repair
# by swapping cells between their LVT, SLVT and RVT twins, which share one
# layout apart from the implant
set ::flow_corners {ss tt ff}
set ::flow_slvt_logic 1
set ::flow_rvt_logic 1
set ::flow_slvt_clock_gates 1
source flow/corners.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/$::env(FLOW_ECO_FROM).odb
set ::clock_tree_built 1
read_sdc constraints/sgs_func.sdc

# parasitics of the routed block, from flow/eco_extract.tcl; the kit has one
# set of extraction rules, so every corner reads the same file
foreach corner $::flow_corners {
  read_spef -corner $corner $reports/eco_before.spef
}
proc swap_report {} {
  report_worst_slack -max
  report_tns -max
  foreach corner $::flow_corners {
    set worst {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
      lappend worst [get_property $path slack]
    }
    puts "eco_swap: worst hold slack at $corner [tcl::mathfunc::min {*}$worst]"
  }
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
swap_report

# each cell's place and master before the swaps
set block [ord::get_db_block]
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [lsort -stride 2 -index 0 $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [connections $inst]]
}
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# a swap marks the nets of the cell for the global router, which must be set
# up first
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# a cell's twin in another flavour, or an empty string
proc twin {inst_name flavour} {
  set master [get_property [get_cells $inst_name] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base]} {
    return ""
  }
  set cells [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]
  if {[llength $cells] == 0} {
    return ""
  }
  return [lindex $cells 0]
}
proc sequential {inst_name} {
  return [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [get_property [get_cells $inst_name] ref_name]]
}
proc flavour {inst_name} {
  set name ""
  regexp {_ASAP7_75t_(L|SL|R)$} [get_property [get_cells $inst_name] ref_name] -> name
  return $name
}

# setup: along each path over the margin, the cell with the longest stage
# delay that is still LVT and keeps the hold reserve at its output takes its
# SLVT twin; one cell a path in each round. The resizer's own swap
# (repair_timing -sequence vt_swap) is not used: in this stage's first run on
# r19 it destroyed the wires of every net of the 11 cells that it swapped,
# and sign-off found those 23 nets open
proc speed_setup {margin hold_reserve} {
  set swapped 0
  for {set round 1} {$round <= 30} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set stages {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend stages [list [get_full_name $pin] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      lappend paths [list [get_full_name [get_property $path endpoint]] [lsort -real -decreasing -index 1 $stages]]
    }
    if {[llength $paths] == 0} break
    set taken {}
    set limited 0
    foreach entry $paths {
      lassign $entry endpoint stages
      set done 0
      foreach stage $stages {
        set pin [lindex $stage 0]
        set inst_name [get_full_name [get_cells -of_objects [get_pins $pin]]]
        if {[dict exists $taken $inst_name]} {
          set done 1
          break
        }
        if {[flavour $inst_name] ne "L" || [sequential $inst_name]} continue
        set cell [twin $inst_name SL]
        if {$cell eq ""} continue
        if {[get_property [get_pins $pin] slack_min] < $hold_reserve} continue
        replace_cell [get_cells $inst_name] $cell
        dict set taken $inst_name 1
        incr swapped
        set done 1
        break
      }
      if {!$done} {
        incr limited
        if {$round == 1} {
          puts "eco_swap: setup, no cell to speed up on the path to $endpoint"
        }
      }
    }
    puts "eco_swap: setup, round $round, [llength $paths] endpoints under $margin ps, [dict size $taken] cells swapped to SLVT, $limited endpoints without a cell"
    if {[dict size $taken] == 0} break
  }
  return $swapped
}
# clock insertion: above each register or macro clock pin that clk reaches
# later than the limit, the nearest clock cell that is not yet SLVT and has
# an SLVT twin among the libraries read here takes that twin. On r22 one
# register of accumulator slot 18 read 350.3 ps at SS in the project's clock
# check (at most 350). On r28 every buffer above the latest accumulator
# registers was SLVT already, and their LVT clock gate (ICGx5, 88.9 ps of
# output slew) was the only cell left, so the stage reads the SLVT clock gates
# too. Rounds repeat while a pin stays late and a cell above it can change
proc clock_driver {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}
proc late_clk_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}
proc speed_late_sinks {limit} {
  sta::worst_slack_cmd max
  set late 0
  set taken {}
  foreach pin [all_registers -clock_pins] {
    set arrival [late_clk_arrival $pin]
    if {$arrival eq "" || $arrival <= $limit} continue
    incr late
    set sink $pin
    for {set level 0} {$level < 12} {incr level} {
      set driver [clock_driver $sink]
      if {$driver eq ""} break
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $taken $inst_name]} break
      if {[flavour $inst_name] in {L R} && [set cell [twin $inst_name SL]] ne ""} {
        replace_cell [get_cells $inst_name] $cell
        dict set taken $inst_name 1
        puts [format "eco_swap: clock, %s at %.1f ps, %s to SLVT" [get_full_name $pin] $arrival $inst_name]
        break
      }
      set sink ""
      foreach input [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {[get_property $input lib_pin_name] in {A CLK}} {
          set sink $input
        }
      }
      if {$sink eq ""} break
    }
  }
  puts "eco_swap: clock, $late clock pins later than $limit ps, [dict size $taken] cells swapped to SLVT"
  return [dict size $taken]
}
# 5 ps under the 350 ps target, for the difference between this stage's
# extraction and sign-off's; the setup and hold swaps below then see the new
# clock arrivals. The trim pass leaves the tree as the first pass left it.
if {![info exists ::env(FLOW_SWAP_CLOCK)] || $::env(FLOW_SWAP_CLOCK)} {
  for {set round 1} {$round <= 4} {incr round} {
    if {[speed_late_sinks 345.0] == 0} break
  }
}

# 5 ps of margin, since the wires stay as extracted; the hold reserve of
# 10 ps covers the delay that one swap to SLVT takes off a short path
puts "eco_swap: [speed_setup 5.0 10.0] cells swapped to SLVT for setup"

# slew: the driver of each net with a pin over the limit takes its SLVT twin
set swapped_slew 0
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach inst_name [dict keys $drivers] {
  if {[flavour $inst_name] ne "L"} continue
  set cell [twin $inst_name SL]
  if {$cell eq ""} continue
  replace_cell [get_cells $inst_name] $cell
  incr swapped_slew
}
puts "eco_swap: $swapped_slew drivers of nets over the slew limit swapped to SLVT"

# hold: along each path under the margin, from the endpoint back to its
# start, the first cell whose output keeps the setup reserve takes its slower
# twin (SLVT to LVT, LVT to RVT); one cell a path in each round, so that the
# next round sees the new delays
proc slow_hold {corner margin setup_reserve} {
  set swapped 0
  for {set round 1} {$round <= 12} {incr round} {
    set paths {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set outputs {}
      # the first point is the launching register's output or the port
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        lappend outputs [get_full_name $pin]
      }
      lappend paths [list [get_full_name [get_property $path endpoint]] $outputs]
    }
    if {[llength $paths] == 0} break
    set taken {}
    set limited 0
    foreach entry $paths {
      lassign $entry endpoint outputs
      set done 0
      foreach pin [lreverse $outputs] {
        set inst_name [get_full_name [get_cells -of_objects [get_pins $pin]]]
        if {[dict exists $taken $inst_name]} {
          set done 1
          break
        }
        set slower [dict get {SL L L R R {} {} {}} [flavour $inst_name]]
        if {$slower eq ""} continue
        set cell [twin $inst_name $slower]
        if {$cell eq ""} continue
        if {$slower eq "R" && [regexp {^(XOR|XNOR|HA)} [get_property [get_cells $inst_name] ref_name]]} continue
        if {[get_property [get_pins $pin] slack_max] < $setup_reserve} continue
        replace_cell [get_cells $inst_name] $cell
        dict set taken $inst_name 1
        incr swapped
        set done 1
        break
      }
      if {!$done} {
        incr limited
        if {$round == 1} {
          set setup {}
          foreach pin $outputs {
            lappend setup [format "%s %.1f" $pin [get_property [get_pins $pin] slack_max]]
          }
          puts "eco_swap: hold at $corner, no cell to slow on the path to $endpoint ([join $setup {, }])"
        }
      }
    }
    puts "eco_swap: hold at $corner, round $round, [llength $paths] endpoints under $margin ps, [dict size $taken] cells slowed, $limited endpoints without a cell"
    if {[dict size $taken] == 0} break
  }
  return $swapped
}
# the kit's FF view of the RVT XOR, XNOR and half-adder cells lacks timing
# groups that its SS view has (STA-1111), so they are never swapped in
# the setup reserve of 20 ps covers one swap to RVT of a cell on the setup
# path, which adds a few ps at SS
set swapped_hold [slow_hold ff 2.0 20.0]
incr swapped_hold [slow_hold tt 2.0 20.0]
incr swapped_hold [slow_hold ss 2.0 20.0]
puts "eco_swap: $swapped_hold cells slowed for hold"

# nothing moved, every swap kept its layout, and every pin its net
set moved 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_swap: $name is a new cell"
  }
  lassign [dict get $before $name] location master pins
  if {$location ne [$inst getLocation]} {
    incr moved
  }
  if {$pins ne [connections $inst]} {
    error "eco_swap: the pins of $name changed nets"
  }
  if {$master ne [[$inst getMaster] getName]} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} old
    regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} new
    if {$old ne $new} {
      error "eco_swap: $name changed from $master to [[$inst getMaster] getName]"
    }
    incr changed
  }
}
if {$moved > 0} {
  error "eco_swap: $moved cells moved"
}
set unwired {}
foreach net [$block getNets] {
  if {[dict exists $wired [$net getName]] && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired] > 0} {
  error "eco_swap: [llength $unwired] nets lost their wires, for example [lrange $unwired 0 4]"
}
puts "eco_swap: $changed cells swapped to another flavour, none moved, no wire lost"
# no report here: after the swaps of cells to RVT this session read setup at
# -1,008.7 ps on r19, where a session of its own on the written database read
# +6.1 ps; flow/eco_report.tcl reports the block in such a session
check_supply_pins eco_swap
write_db $build/[expr {[info exists ::env(FLOW_SWAP_TO)] ? $::env(FLOW_SWAP_TO) : "7_swap"}].odb
