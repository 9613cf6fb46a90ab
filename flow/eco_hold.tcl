# second ECO pass, on the routed database of the first (flow/eco.tcl): slew and hold
# repair on its extracted parasitics, legalization of the new cells only, and
# a detailed route of the whole block again from its guides, as in the first
# pass. In runs/r10 this pass kept the wires of the nets that it had not
# changed: its router stopped on a scan-enable pin without an access point
# (DRT-1231) in its first iteration, and the reroute that frees every
# scan-enable net stood at 682 violations after six iterations.
# The first pass of r10 repaired on parasitics that went stale on every net
# that its edits changed (a buffered net kept the extracted wire of the whole
# net), so its routed result missed hold where the estimate met it: a slew
# buffer took 25 fF off a register output, and hold at two SRAM address pins
# fell from +11.8 ps to -37.3 ps at FF.
set ::flow_corners {ss tt ff}
set ::flow_slvt_logic 1
source flow/corners.tcl
source flow/checks.tcl
source flow/hold_fix.tcl
source flow/slew_fix.tcl
source flow/stack_trim.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set eco_route_iterations 6

read_db $build/7_1_eco.odb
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
# extracted parasitics. With the parasitics read alone, an edited net kept
# the extracted wire of the whole net (runs/r10), and the estimator stopped
# with signal 11 when asked for one net before it had been set up.
estimate_parasitics -placement
eco_timing $reports/eco_after.spef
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

# setup on the extracted wires: in r11 this step left +10.2 ps at a margin of
# 10 ps on its estimate, the whole-block reroute then +3.25 ps on the flow's
# extraction and -2.22 ps in sign-off (fill_arready to u_fill.state_q[13]),
# so the margin is 15 ps. Only sizing and threshold swaps: with buffering or
# buffer removal allowed at this margin, the repair stopped on a net whose
# incremental global route it could not follow (RSZ-0074, r11, twice)
repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal

# slew after setup: in r11 the setup repair ran after this step and took out
# two of its nine buffers (an unbuffering move), those on the two scan-enable
# nets of 95 and 87 loads, whose far pins then stayed up to 342.6 ps at FF
set slew_buffers [fix_slew BUFx4_ASAP7_75t_L]

# hold at the fast and the typical corner; hold keeps 6 ps at FF, since the
# abutted pair's flat timing read hold inside a block a few ps worse than the
# block alone. Each delay cell goes in front of one load pin, so the net that
# it splits keeps nearly the wire that its extracted parasitics describe.
# A second pass at FF takes what the first one's estimate of a delay cell left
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

# the supply stacks on the rails keep two cuts a level from M2 to M4, so that
# their M3 pads block 4 tracks, not 10 (flow/stack_trim.tcl); the router
# below then routes every wire against the narrower pads
set trimmed [trim_stacks 2]
puts "eco: $trimmed supply vias narrowed"

# every wire is destroyed and every net keeps its guide, so that the router
# routes the whole block again from the guides. Where an ECO kept the wires
# of the nets that it had not touched (runs/r08, r09 and r10), the router
# stopped five times on a pin of an untouched cell without an access point
# (DRT-1231).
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
puts "eco: $slew_buffers slew buffers, $inserted delay cells, $changed_cells cells new, moved or resized, $changed_nets nets with new pins"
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
write_db $build/7_2_eco_placed.odb

# as many iterations as the first route (flow/droute.tcl)
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $reports/eco_hold_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
set_thread_count $::env(FLOW_THREADS)
check_placement -verbose
check_supply_pins eco
write_db $build/7_2_eco.odb

# timing after the repair, extracted only now that the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/eco_hold_after.spef
eco_timing $reports/eco_hold_after.spef
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
