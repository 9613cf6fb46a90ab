# scan order after the clock tree
# each chain keeps its flops, grouped by the leaf net that clocks them; the
# groups are walked from late to early arrival, each step to the nearest group
# no more than 3 ps later, so that a shift path rarely launches from a flop
# clocked before the one that captures it
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set chains {}
set source [open $build/scan_chains.txt r]
while {[gets $source line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    lappend chains {}
  } else {
    lset chains end [concat [lindex $chains end] [list $line]]
  }
}
close $source

proc snake_order {names} {
  set band_height [expr {round(2.16 * $::dbu)}]
  set keyed {}
  foreach name $names {
    lassign [[$::block findInst $name] getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set ordered_chains {}
foreach names $chains {
  set groups {}
  foreach name $names {
    set inst [$block findInst $name]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $name
  }

  # arrival and centre of each group
  set group_data {}
  dict for {leaf members} $groups {
    set arrival 0.0
    set x 0.0
    set y 0.0
    foreach name $members {
      set arrival [expr {$arrival + [get_property [get_pins $name/CLK] arrival_max_rise]}]
      lassign [[$block findInst $name] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set count [llength $members]
    dict set group_data $leaf [list [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}]]
  }

  set remaining [dict keys $group_data]
  set current [lindex [lsort -real -decreasing -index 1 [lmap leaf $remaining {list $leaf [lindex [dict get $group_data $leaf] 0]}]] 0 0]
  set order {}
  while {$current ne ""} {
    lappend order {*}[snake_order [dict get $groups $current]]
    set remaining [lsearch -all -inline -not -exact $remaining $current]
    lassign [dict get $group_data $current] arrival x y
    set best ""
    set best_distance 0
    foreach leaf $remaining {
      lassign [dict get $group_data $leaf] next_arrival next_x next_y
      if {$next_arrival > $arrival + 3.0} continue
      set distance [expr {abs($next_x - $x) + abs($next_y - $y) + 4.0 * $dbu * ($arrival - $next_arrival)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" && [llength $remaining] > 0} {
      set best [lindex [lsort -real -index 1 [lmap leaf $remaining {list $leaf [lindex [dict get $group_data $leaf] 0]}]] 0 0]
    }
    set current $best
  }

  # a synchronizer's first stage must not end a chain
  set tail [lindex $order end]
  if {[string match *sync_first_reg $tail]} {
    set order [linsert [lreplace $order end end] end-1 $tail]
  }
  if {[string match *sync_first_reg [lindex $order end]]} {
    error "scan order: chain [llength $ordered_chains] ends on [lindex $order end]"
  }
  if {[llength $order] != [llength $names]} {
    error "scan order: chain [llength $ordered_chains] has [llength $order] flops after ordering, [llength $names] before"
  }
  lappend ordered_chains $order
}

# restitch through the same scan-in and scan-out port buffers
set chain_file [open $build/scan_chains_cts.txt w]
for {set chain 0} {$chain < [llength $ordered_chains]} {incr chain} {
  set old_names [lindex $chains $chain]
  set names [lindex $ordered_chains $chain]
  set in_net [[[$block findInst [lindex $old_names 0]] findITerm SI] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer [[lindex [$out_net getITerms] 0] getInst]
  foreach name $names {
    [[$block findInst $name] findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
  set previous $in_net
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file $name
  }
  [$out_buffer findITerm A] connect $previous
}
close $chain_file

# buffers that carried the old scan wires now drive nothing
set removed 1
set dead_buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    # deleted through the timing network, which keeps the timer's graph in
    # step; destroying them in the database alone left a stale pin that
    # crashed the next repair_design (signal 11 in the r08 tree stage)
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    delete_instance [sta::find_instance [$inst getName]]
    if {$net_name ne ""} {
      delete_net [sta::find_net $net_name]
    }
    incr dead_buffers
    set removed 1
  }
}
puts "scan order: [llength $ordered_chains] chains restitched, $dead_buffers unloaded buffers removed"
