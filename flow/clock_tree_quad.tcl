source flow/clock_tree_base.tcl

# The quad tree of clk (FLOW_CLOCK_TREE=quad)
#
# The own tree (flow/clock_tree.tcl) hands the trunk and every gated net to
# the stock builder, whose untrimmed tree spread the clk sinks from 220 to
# 381 ps on r12's placement: the clock gates of at most 60 registers sat at
# its leaf level, with two more levels of their own below them, and the
# latest of them set the trim target for every other branch (runs/r14).
# This tree is built here instead, with the same root split:
#   - below the trunk buffer, the registers and macro clock pins fall into
#     leaf clusters of at most 24 sinks and 30 um, each on a BUFx12, under
#     quad levels of BUFx24 at the centroids of their quarters, as few levels
#     as keep at most 16 leaves under each lowest node;
#   - the clock gates of at most 60 registers leave the trunk for a buffer of
#     their own beside the root, and hang on it through BUFx24 leaves of at
#     most four gates, so that a gate stands where a node of the register
#     tree would;
#   - the larger gates on the gate buffer hang on BUFx24 leaves of at most
#     four gates in the same way;
#   - every gate is the LVT ICGx5 (the same input load as ICGx1), moved to the
#     centroid of its sinks, and drives its own leaf clusters and quad levels;
#   - a wire longer than 90 um between a node and what it drives gets
#     BUFx24 repeaters along its L-shaped path;
#   - the trunk, gate and small-gate buffers stand between the root and what
#     they drive, where no path through them is longer than the direct one
#     (proc toward). At the centroid of the large gates, the gate buffer
#     stood 115 um east of the root on r29's placement, and a corner
#     buffer's gate west of it was reached through that buffer and a
#     repeater back: the latest sink before the trim arrived at 366.3 ps at
#     SS on the placement estimate, and at 300.7 ps with the buffers moved
#     (r29's scan database; 346.9 and 299.1 ps on r28's).
# ring_clk keeps the stock builder's tree. The trim of flow/clock_trim.tcl then
# delays the early branches to the latest sink.

set leaf_size 24
set leaf_span 30.0
set gate_leaf_size 4
set gate_leaf_span 60.0
set max_leaves_per_node 16
set repeat_span 90.0
set leaf_buffer $clock_buffer
set node_buffer $clock_root_buffer
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set buffer_count 0
set repeater_count 0

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set b [$inst getBBox]
    lappend macro_boxes [list [expr {double([$b xMin]) / $dbu}] [expr {double([$b yMin]) / $dbu}] \
      [expr {double([$b xMax]) / $dbu}] [expr {double([$b yMax]) / $dbu}]]
  }
}
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# a location inside the core and outside every macro, for the legalizer to finish
proc legal_point {x y} {
  global macro_boxes core_box
  lassign $core_box cx0 cy0 cx1 cy1
  set x [expr {min(max($x, $cx0 + 1.0), $cx1 - 3.0)}]
  set y [expr {min(max($y, $cy0 + 1.0), $cy1 - 1.0)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      set best ""
      foreach move [list [list [expr {$x0 - 3.0}] $y] [list [expr {$x1 + 1.0}] $y] \
                      [list $x [expr {$y0 - 1.5}]] [list $x [expr {$y1 + 1.5}]]] {
        lassign $move mx my
        if {$mx < $cx0 || $mx > $cx1 - 3.0 || $my < $cy0 || $my > $cy1 - 1.0} continue
        set d [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $mx $my]
        }
      }
      if {$best ne ""} {
        lassign $best - x y
      }
    }
  }
  return [list $x $y]
}

# no two buffers or gates of the tree share a stretch of rail: a point
# within 4 um along and 0.5 um across of one already taken moves up or down
# by two rows (0.54 um) at a time, nearest first. On r20 five BUFx24 leaves
# of the small gates, 22 uW each, stood within 4.2 um on one VSS rail, at
# the centroid that the gates of many accumulator slots share, and the
# static drop peaked there at 6.39% (runs/r20)
set tree_points {}
proc apart {x y} {
  global tree_points
  set best [list $x $y]
  foreach k {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    lassign [legal_point $x [expr {$y + 0.54 * $k}]] cx cy
    set clear 1
    foreach point $tree_points {
      lassign $point px py
      if {abs($px - $cx) < 4.0 && abs($py - $cy) < 0.5} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set best [list $cx $cy]
      break
    }
  }
  lappend tree_points $best
  return $best
}

# items are {iterm x y}
proc item_centroid {items} {
  set points {}
  foreach item $items {
    lappend points [lindex $item 1] [lindex $item 2]
  }
  return [centroid $points]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# two halves of equal count, split across the longer side
proc bisect {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc quarters {items} {
  set groups {}
  foreach half [bisect $items] {
    if {[llength $half] < 2} {
      lappend groups $half
      continue
    }
    lappend groups {*}[bisect $half]
  }
  return [lsearch -all -inline -not $groups {}]
}

proc clusters {items size span} {
  if {[llength $items] == 1 || ([llength $items] <= $size && [span $items] <= $span)} {
    return [list $items]
  }
  lassign [bisect $items] a b
  return [concat [clusters $a $size $span] [clusters $b $size $span]]
}

# connect an item's pin to a net driven from (x, y), through a repeater every
# repeat_span um of the L-shaped path, x first, when the pin lies farther
proc connect_far {net x y item} {
  global repeat_span repeater_count node_buffer
  lassign $item iterm ix iy
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  set count [expr {int(ceil($distance / $repeat_span)) - 1}]
  set dx [expr {abs($ix - $x)}]
  for {set r 1} {$r <= $count} {incr r} {
    set along [expr {$distance * $r / ($count + 1.0)}]
    if {$along <= $dx} {
      set px [expr {$x + ($ix > $x ? $along : -$along)}]
      set py $y
    } else {
      set px $ix
      set py [expr {$y + ($iy > $y ? 1 : -1) * ($along - $dx)}]
    }
    lassign [legal_point $px $py] px py
    set net [add_clock_buffer clk_repeater_$repeater_count $node_buffer $px $py $net]
    incr repeater_count
  }
  $iterm connect $net
}

# a buffer at the centroid of the items, driving their pins; returns its input as an item
proc drive {prefix master items} {
  global buffer_count
  lassign [apart {*}[legal_point {*}[item_centroid $items]]] x y
  set name ${prefix}_$buffer_count
  incr buffer_count
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDefUnits]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  foreach item $items {
    connect_far $net $x $y $item
  }
  return [list [$inst findITerm A] $x $y]
}

# k quad levels above the items; returns what the driver drives
proc quad_levels {prefix items k} {
  global node_buffer
  if {$k == 0} {
    return $items
  }
  set out {}
  foreach group [quarters $items] {
    lappend out [drive ${prefix}_l$k $node_buffer [quad_levels $prefix $group [expr {$k - 1}]]]
  }
  return $out
}

# a tree on a driven net: leaf clusters of the sinks, each on a leaf of the
# given master, under k quad levels; k is the least that keeps at most
# max_leaves_per_node leaves under each lowest node, unless given
# the point nearest the items at which a path from the source through the
# point to each item is no longer than the direct path: the source's
# coordinate where items lie on both sides of it, else the nearest item's
proc toward {source items} {
  set point {}
  foreach axis {1 2} coordinate $source {
    set values [lmap item $items {lindex $item $axis}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$low >= $coordinate} {
      lappend point $low
    } elseif {$high <= $coordinate} {
      lappend point $high
    } else {
      lappend point $coordinate
    }
  }
  return $point
}

proc build_tree {prefix driver_net sinks size span master {k -1} {source {}}} {
  global max_leaves_per_node
  foreach item $sinks {
    [lindex $item 0] disconnect
  }
  set leaves {}
  foreach cluster [clusters $sinks $size $span] {
    lappend leaves [drive ${prefix}_leaf $master $cluster]
  }
  if {$k < 0} {
    set k 0
    while {[llength $leaves] > $max_leaves_per_node * pow(4, $k)} {
      incr k
    }
  }
  set top [quad_levels $prefix $leaves $k]
  foreach it [$driver_net getITerms] {
    if {[$it isOutputSignal]} {
      if {[llength $source]} {
        # the driver moves between its source and what it drives
        lassign [apart {*}[legal_point {*}[toward $source $top]]] x y
        set dbu [[ord::get_db_block] getDefUnits]
        [$it getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      }
      lassign [pin_location $it] driver_x driver_y
    }
  }
  foreach item $top {
    connect_far $driver_net $driver_x $driver_y $item
  }
  return $k
}

proc sink_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list $iterm {*}[pin_location $iterm]]
    }
  }
  return $items
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# every gate first moves to the centroid of its sinks and takes the stronger master
set gated [concat [clock_nets_below $gate_net] [clock_nets_below $trunk_net]]
foreach net $gated {
  set gate [driver_inst $net]
  $gate swapMaster $gate_master
  lassign [legal_point {*}[item_centroid [sink_items $net]]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# the small gates leave the trunk for a buffer of their own beside the root
set registers {}
set small_gates {}
foreach item [sink_items $trunk_net] {
  set master_name [[[[lindex $item 0] getInst] getMaster] getName]
  if {[string match ICG* $master_name]} {
    lappend small_gates $item
  } else {
    lappend registers $item
  }
}
set k [build_tree clk_trunk $trunk_net $registers $leaf_size $leaf_span $leaf_buffer -1 [list $root_x $root_y]]
puts "clock_tree: trunk, [llength $registers] sinks, $k quad levels"
if {[llength $small_gates]} {
  set small_net [add_clock_buffer clk_small_gate_buffer $clock_root_buffer {*}[item_centroid $small_gates] $root_net]
  set k [build_tree clk_small $small_net $small_gates $gate_leaf_size $gate_leaf_span $node_buffer -1 [list $root_x $root_y]]
  puts "clock_tree: [llength $small_gates] small clock gates on their own buffer, $k quad levels"
}
set large_gates [sink_items $gate_net]
build_tree clk_large $gate_net $large_gates $gate_leaf_size $gate_leaf_span $node_buffer 0 [list $root_x $root_y]
puts "clock_tree: [llength $large_gates] large clock gates on the gate buffer"

# each gated net below its gate, which then moves to the centroid of what it drives
foreach net $gated {
  set gate [driver_inst $net]
  set sinks [sink_items $net]
  set k [build_tree clk_g[$gate getId] $net $sinks $leaf_size $leaf_span $leaf_buffer]
  lassign [apart {*}[legal_point {*}[item_centroid [sink_items $net]]]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  if {[llength $sinks] > $large_gate_fanout} {
    puts "clock_tree: [$net getName], [llength $sinks] sinks, $k quad levels"
  }
}
puts "clock_tree: $buffer_count buffers and $repeater_count repeaters in the quad tree"

# ring_clk: the stock builder's tree
set local_nets [list [[[$block findBTerm ring_clk] getNet] getName]]
foreach below [clock_nets_below [[$block findBTerm ring_clk] getNet]] {
  lappend local_nets [$below getName]
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -clk_nets [join $local_nets]

set box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y [expr {double(max([$box yMin], [$core yMin])) / $dbu + 0.5}]
insert_buffer -buffer_cell $clock_root_buffer -net ring_clk -location [list $x $y] -buffer_name ring_clk_root_buffer

global_connect
detailed_placement

source flow/clock_trim.tcl
