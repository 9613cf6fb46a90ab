# ECO on the routed block: slew, setup and hold repair on the extracted
# parasitics, legalization of the new and resized cells only, and a detailed
# route of the whole block again from its guides
set ::flow_corners {ss tt ff}
set ::flow_slvt_logic 1
source flow/corners.tcl
source flow/checks.tcl
source flow/hold_fix.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set eco_route_iterations 12

read_db $build/7_route.odb
# repair may swap a logic cell to its SLVT twin, which has the same layout
# apart from the implant, so that the swap needs no new routing
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/sgs_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.35
# M6 whole, as in flow/groute.tcl: the only horizontal layer over the bricks
set_global_routing_layer_adjustment M6 0.0

# parasitics of the routed block, from flow/eco_extract.tcl; the kit has one
# set of extraction rules, so every corner reads the same file
proc eco_timing {spef} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_tns -max
  foreach corner $::flow_corners {
    set worst {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
      lappend worst [get_property $path slack]
    }
    puts "eco: worst hold slack at $corner [tcl::mathfunc::min {*}$worst]"
  }
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
# the estimator is set up once, so that every net whose pins the edits below
# change is estimated again from its placement; the other nets keep their
# extracted parasitics. With the parasitics read alone, as in runs/r10, an
# edited net kept the extracted wire of the whole net: a slew buffer there
# took 25 fF off a register output that the repair still saw, and hold at two
# SRAM address pins fell from +11.8 ps to -37.3 ps at FF once routed
estimate_parasitics -placement
eco_timing $reports/eco_before.spef
est::set_parasitics_src placement

# the database before the edits: each cell's place and master, each net's pins
set block [ord::get_db_block]
# a cell's layout, the same for its LVT, RVT and SLVT twins
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} name
  return $name
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [footprint $inst] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# clock-pin slew at TT: a leaf net of the tree on which a sink's clock slew
# exceeds 55 ps (60 allowed) is split in two along its longer side, and a
# second buffer of the driver's master, fed from the driver's input net,
# takes the half of the sinks farther from the driver. In r09 the leaf nets
# of the gated accumulator slots, a BUFx12 and 10 to 14 registers each over
# the builder's 50 um leaf diameter, reached 82.1 ps at 53 pins.
proc clock_pin_slew {iterm scene} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max 0 3])}]
  }
  return $worst
}
proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
# the tree builder's dummy loads: cells whose outputs drive nothing, which
# stay on the driver's net
proc clock_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set tt_scene [sta::find_scenes tt]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver NULL
  set sinks {}
  set leaf 1
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] &&
              ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    } elseif {[$master isBlock] || [string match ICG* [$master getName]]} {
      set leaf 0
    } elseif {![clock_dummy_load [$iterm getInst]]} {
      incr buffers
    }
  }
  # leaf nets only, whose sinks are register clock pins: in a first trial of
  # this stage, which also split nets above the leaves and the SRAMs' clock
  # nets, the arrivals of whole subtrees moved, setup repair started from
  # -78.9 ps and hold repair put in 3,468 delay cells. A leaf of the quad
  # tree may also feed one trim buffer, which stays on the driver: in r19
  # such a leaf of slot 11 was left whole and read 76.6 ps at TT in sign-off
  if {!$leaf || $buffers > 1 || $driver eq "NULL" || [llength $sinks] < 4} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set worst 0.0
  foreach iterm $sinks {
    set worst [expr {max($worst, [clock_pin_slew $iterm $tt_scene])}]
  }
  if {$worst > 55.0} {
    lappend split_nets [list $net $driver $sinks $worst]
  }
}
set split_count 0
set split_drivers {}
foreach entry $split_nets {
  lassign $entry net driver sinks worst
  set points {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_point $iterm] x y
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lrange $points 0 [expr {$half - 1}]]
  set high [lrange $points $half end]
  # the driver keeps the half whose middle lies nearer to it
  lassign [iterm_point $driver] driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set low_at [lindex $low [expr {[llength $low] / 2}] $axis]
  set high_at [lindex $high [expr {[llength $high] / 2}] $axis]
  set moved [expr {abs($driver_at - $low_at) <= abs($driver_at - $high_at) ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach point $moved {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set name "clkbuf_split_$split_count"
  set buffer [odb::dbInst_create $block $master $name]
  set x [expr {$sum_x / [llength $moved] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $moved] - [$master getHeight] / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "clknet_split_$split_count"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$buffer findITerm Y] connect $new_net
  foreach point $moved {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  puts [format "eco: clock net %s, %d sinks, worst clock slew %.1f ps at TT; %d sinks moved to %s" \
    [$net getName] [llength $sinks] $worst [llength $moved] $name]
  lappend split_drivers [$driver_inst getName] $name
  incr split_count
}
puts "eco: $split_count clock nets split"
# the split edits the netlist outside the repair commands, and the estimator
# of OpenROAD 26Q2 refuses the next repair while nets so edited wait for new
# parasitics ("inconsistent parasitics state", EST-0104, in this stage's
# first run on r15). So every net is estimated again, which clears that list,
# the extracted parasitics are read again, and the split nets, whose
# extracted wire no longer matches their pins, take the estimate from their
# placement, as the nets that the repairs below edit do.
if {$split_count > 0} {
  estimate_parasitics -placement
  foreach corner $::flow_corners {
    read_spef -corner $corner $reports/eco_before.spef
  }
  foreach inst_name $split_drivers {
    set net [get_nets -of_objects [get_pins "$inst_name/Y"]]
    est::estimate_parasitic_net $net
    puts "eco: [get_full_name $net] estimated from its placement"
  }
  est::set_parasitics_src placement
}

# slew and capacitance on the extracted wires, then setup, then hold at the
# fast and the typical corner; hold keeps 6 ps at FF, since the abutted pair's
# flat timing read hold inside a block a few ps worse than the block alone
# Slew keeps 5% (16 ps at SS) and setup 10 ps, since the whole block is
# routed again: r09's sign-off read 27 pins over the slew limit at SS
# where this stage's own extraction read 17, and a reroute from the same
# guides moved slack by up to 7 ps on another block (signoff help closing)
repair_design -slew_margin 5
# no buffer removal: in r17 the repair took out place7082 (a BUFx2 of 12
# loads) and hung its loads on net7083, 32 loads in all, whose estimate from
# the placement passed; once routed again the net read 496 ps of slew at SS
# and setup fell from -34.2 ps before the stage to -97.5 ps (TNS -55,777 ps)
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal
# a second pass at FF takes what the first one's estimate of a delay cell left
set inserted [fix_hold 6.0 BUFx2_ASAP7_75t_L 9.0 20.0 8.0 ff]
incr inserted [fix_hold 6.0 BUFx2_ASAP7_75t_L 9.0 20.0 8.0 ff]
incr inserted [fix_hold 2.0 BUFx2_ASAP7_75t_L 12.0 20.0 8.0 tt]

# legalize only what changed: every cell that kept its place and footprint
# is locked, so that the legalizer moves no routed cell
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before_cells $name] location master orient
    if {$location eq [$inst getLocation] && $master eq [footprint $inst]} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
}
puts "eco: $locked cells locked for legalization"
# each cell that the legalizer places keeps a free site on either side, so
# that it takes no pin access from a routed neighbour: in runs/r08 the ECO's
# router met 450 M1 spacing faults between cell pins beside legalized delay
# cells, and stopped twice on a neighbour's pin without an access point
set padded 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
puts "eco: $padded cells placed with a free site on either side"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
# no optimize_mirroring here: it would flip locked, routed cells too
global_connect

# every wire is destroyed and every net keeps its guide, so that the router
# routes the whole block again from the guides. Where the ECO kept the wires
# of the nets that it had not touched (runs/r08, runs/r09), the router stopped
# four times on a pin of an untouched cell without an access point (DRT-1231).
# A worker takes a pin only with an access point inside its box; the likely
# cause, not shown, is that the access points are computed anew for the edited
# placement while the kept wires still end on the old ones
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] location master orient
    if {$location eq [$inst getLocation] && $master eq [footprint $inst] && $orient eq [$inst getOrient]} continue
  }
  incr changed_cells
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    incr changed_nets
  }
}
puts "eco: $inserted delay cells, $changed_cells cells new, moved or resized, $changed_nets nets with new pins"
# the global router gives the nets with new pins their guides; the others
# keep the guides of the first route
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set destroyed 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unguided
  }
}
puts "eco: $destroyed nets lost their wires, $unguided nets with two pins or more have no guide"
if {$unguided > 0} {
  error "eco: $unguided nets have no guide for the router"
}
check_placement -verbose
write_db $build/7_1_eco_placed.odb

# Twice the first route's iterations (flow/droute.tcl): on r28 this route still
# had two M3 shorts to VDD and two recheck markers after its sixth, where an
# iteration took 7 s
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
set_thread_count $::env(FLOW_THREADS)
check_placement -verbose
check_supply_pins eco
write_db $build/7_1_eco.odb

# timing after the repair, extracted only now that the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco_after.spef
eco_timing $reports/eco_after.spef
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
