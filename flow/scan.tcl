source flow/platform.tcl
source flow/load.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)

read_db $build/3_place.odb
set_dont_use $dont_use_cells
read_sdc constraints/sgs_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]

# clock domains, from the registers that each clock reaches
proc domain_flops {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set main_flops [domain_flops clk]
set ring_flops [domain_flops ring_clk]
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {[llength $main_flops] + [llength $ring_flops] != $flop_count} {
  error "scan: $flop_count flops, but [llength $main_flops] on clk and [llength $ring_flops] on ring_clk"
}
puts "scan: [llength $main_flops] flops on clk, [llength $ring_flops] on ring_clk"

# the case analysis would keep repair off the scan enable tree
unset_case_analysis [get_ports scan_en]

# swap every flop for the scan flop of the same drive
# the instance is rebuilt under its own name, because the scan master has
# pins that the plain one lacks
foreach name [concat $main_flops $ring_flops] {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(.*)$} $master_name -> drive suffix]} {
    error "scan: $name is a $master_name"
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
}

# order a chain by location: bands 2.16 um high, walked east and west in turn
proc snake {names} {
  set band_height [expr {round(2.16 * [[ord::get_db_block] getDefUnits])}]
  set keyed {}
  foreach name $names {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# chains 0 to 6: the main domain in seven columns of equal length, west to east
set by_x {}
foreach name $main_flops {
  lassign [[$block findInst $name] getLocation] x y
  lappend by_x [list $x $name]
}
set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
set main_chains 7
set chains {}
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $main_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $main_chains - 1}]
  lappend chains [snake [lrange $by_x $first $last]]
}

# chain 7: the ring domain
lappend chains [snake $ring_flops]

# a synchronizer's first stage must not drive a scan output, so such a flop
# changes places with the one ahead of it
set ordered {}
foreach chain $chains {
  set tail [lindex $chain end]
  if {[string match *sync_first_reg $tail]} {
    set chain [linsert [lreplace $chain end end] end-1 $tail]
  }
  if {[string match *sync_first_reg [lindex $chain end]]} {
    error "scan: chain [llength $ordered] ends on [lindex $chain end]"
  }
  lappend ordered $chain
}
set chains $ordered

# port buffers for the scan inputs, placed at their pins
set buffer_master [$db findMaster $driver_cell]
proc port_buffer {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set name "scan_port_buffer_[regsub -all {[^a-z0-9]+} $port_name _]"
  set inst [odb::dbInst_create $block $::buffer_master $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm Y] connect $net
  return $net
}
set enable_net [port_buffer scan_en]

# stitch: scan_in, then each flop's QN to the next flop's SI, then scan_out
# through the port buffer that held it low
set tie_nets {}
set chain_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set names [lindex $chains $chain]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
  set previous [port_buffer "scan_in\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file $name
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer [[lindex [$out_net getITerms] 0] getInst]
  set buffer_input [$out_buffer findITerm A]
  lappend tie_nets [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
}
close $chain_file

# the tie cell that held the scan outputs low has nothing left to drive
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

global_connect
check_supply_pins scan

# legalize the wider flops, then buffer scan_en and the longer scan wires
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros scan

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/4_scan.odb
