source flow/corners.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)

read_db $build/4_scan.odb
read_lef $clock_buffer_lef
set_dont_use $dont_use_cells
read_sdc constraints/sgs_func.sdc
check_constrained cts

# clock wires on M5, whose resistance is a third of the platform's estimate
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# clock gates in the main flavour
# the RTL names the RVT gate, whose 62 ps at SS set the floor of every gated branch
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts: $swapped clock gates moved to LVT"

# buffers that placement repair put on the ideal clock nets would stay inside
# the tree as unbalanced stages, so they go before the tree is built
set clock_buffers {}
set nets {}
foreach port {clk ring_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend clock_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master_name]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "cts: [llength $clock_buffers] buffers removed from the clock nets"
if {[llength $clock_buffers] > 0} {
  remove_buffers {*}$clock_buffers
}

# SLVT buffers: 10 to 15% faster a stage than LVT, and a few hundred cells
# FLOW_CLOCK_TREE=quad, the default, builds the quad tree of flow/clock_tree_quad.tcl (runs/r16, r17);
# FLOW_CLOCK_TREE=own the tree of flow/clock_tree.tcl (runs/r06, r11, r14, r15);
# FLOW_CLOCK_TREE=stock the stock builder's tree
if {$::env(FLOW_CLOCK_TREE) eq "own"} {
  source flow/clock_tree.tcl
  set_dont_use $slvt_cells
} elseif {$::env(FLOW_CLOCK_TREE) eq "quad"} {
  source flow/clock_tree_quad.tcl
  set_dont_use $slvt_cells
} elseif {$::env(FLOW_CLOCK_TREE) ne "stock"} {
  error "FLOW_CLOCK_TREE is $::env(FLOW_CLOCK_TREE), not own, quad or stock"
} else {
  # the builder's default leaf diameter of 50 um hung ten registers of a
  # gated accumulator slot on one leaf net 50 um wide, which took 76 ps of
  # clock slew at TT against 60 (runs/r07); with -sink_clustering_max_diameter
  # 20, the repair_design after the tree stopped with signal 11 in two runs
  # (runs/r08), so the stock tree keeps the default
  clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -balance_levels -repair_clock_nets
  set_dont_use $slvt_cells

  # a strong root buffer at each clock pin, so that the port's weak driver
  # no longer charges the wire to the centre of the tree
  foreach port {clk ring_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double(max([$box yMin], [[$block getCoreArea] yMin])) / $dbu + 0.5}]
    insert_buffer -buffer_cell $clock_root_buffer -net $port -location [list $x $y] -buffer_name ${port}_root_buffer
  }
  global_connect
  detailed_placement
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/sgs_func.sdc
estimate_parasitics -placement

report_clock_skew
report_clock_arrivals clk ss
report_clock_arrivals ring_clk ss
report_clock_arrivals clk ff

# scan order along the tree, before any hold repair
source flow/scan_order.tcl

# the repair runs in a session of its own (flow/cts_repair.tcl): in r08 and
# r12 repair_design stopped with signal 11 in the timer's network in the
# session in which the scan reorder had deleted its unloaded buffers
global_connect
write_db $build/5_cts_tree.odb
