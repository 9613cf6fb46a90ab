source flow/platform.tcl
source flow/load.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)

read_verilog $build/synth.v
link_design sgs
set_dont_use $dont_use_cells
read_sdc constraints/sgs_func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline fixed at RTL freeze
# derived from the frozen synthesis (7,543 um2 of cells, 12,640 um2 of SRAMs) at
# 54% and 1.6:1, the height a whole number of row pairs that lands the SRAMs' M4
# pins on track (2.16 um), the width a whole number of sites and M5 tracks
set core_width 245.376
set core_height 153.360
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]
if {abs($utilization - 54.0) > 1.0} {
  error [format "floorplan: the synthesized netlist fills %.1f%% of the fixed core, not 54%%" $utilization]
}

# a margin keeps the outer rails and their vias inside the die
set margin 2.16
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] $core_top] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# brick SRAMs: one row on the north edge, four facing pairs
# pair k holds the (y, z) parity k, its west macro x parity 0, mirrored so
# that both macros' pins face the channel between them
set brick_master fakeram_256x128
set leaf_master fakeram_256x64
set channel 12.0
set leaf_gap 4.0

proc on_site {x} {
  return [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set bricks {}
foreach name [instances_of $brick_master] {
  if {![regexp {brick_ram\\?\[(\d)\\?\]} $name -> parity]} {
    error "floorplan: $name is not in a brick_ram\[p\] slot"
  }
  dict set bricks $parity $name
}
if {[dict size $bricks] != 8} {
  error "floorplan: found [dict size $bricks] brick SRAMs, expected 8"
}

set brick_width 16.72
set brick_height 84.0
set row_y [expr {$core_top - $brick_height}]
set x $margin
foreach pair {0 1 2 3} {
  place_macro -macro_name [dict get $bricks [expr {2 * $pair}]] \
    -location [list $x $row_y] -orientation MY
  set x [on_site [expr {$x + $brick_width + $channel}]]
  place_macro -macro_name [dict get $bricks [expr {2 * $pair + 1}]] \
    -location [list $x $row_y] -orientation R0
  set x [expr {$x + $brick_width}]
}

# leaf SRAMs stacked east of the row, pins facing east, leaf_ram[0] on top
set leaves {}
foreach name [instances_of $leaf_master] {
  if {![regexp {leaf_ram\\?\[(\d)\\?\]} $name -> index]} {
    error "floorplan: $name is not in a leaf_ram\[k\] slot"
  }
  dict set leaves $index $name
}
if {[dict size $leaves] != 2} {
  error "floorplan: found [dict size $leaves] leaf SRAMs, expected 2"
}
set leaf_x [on_site [expr {$x + $leaf_gap}]]
set leaf_height 42.0
place_macro -macro_name [dict get $leaves 0] \
  -location [list $leaf_x [expr {$core_top - $leaf_height}]] -orientation MY
# the lowest pin of leaf_ram[0] (rd_out[0], M4, 0.048 um above its edge) lay
# 0.048 um from the M4 blockage of an abutting leaf_ram[1], where the wide-metal
# spacing is 0.072 um: the router's fault at leaf_ram[1] in r08 to r11. The
# lower leaf moves down by 12 M4 pitches (0.576 um), so that its pins stay on
# the M4 tracks, as those of every other SRAM, and no cell is placed in the gap
set leaf_stack_gap 0.576
place_macro -macro_name [dict get $leaves 1] \
  -location [list $leaf_x [expr {$core_top - 2 * $leaf_height - $leaf_stack_gap}]] -orientation MY
set gap_top [expr {round(($core_top - $leaf_height) * $dbu)}]
odb::dbBlockage_create $block [expr {round($leaf_x * $dbu)}] [expr {$gap_top - round($leaf_stack_gap * $dbu)}] \
  [expr {round(($leaf_x + $brick_width) * $dbu)}] $gap_top

# the tags and fill control need a strip east of the leaves beside the keep-out
set keepout 15.0
set east_strip [expr {$width - $margin - $leaf_x - $brick_width}]
if {$east_strip < $keepout + 10.0} {
  error [format "floorplan: the strip east of the leaf SRAMs is %.1f um wide" $east_strip]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros floorplan

# keep-out of the monitor at the north-east corner: no cells, no M1 to M4
set keepout_box [list [expr {round(($width - $keepout) * $dbu)}] [expr {round(($height - $keepout) * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# the row cutter ignores blockages, so rows through the keep-out end at its
# west side, and no tap or endcap lands inside it
lassign $keepout_box keepout_left keepout_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
  lassign [$row getOrigin] origin_x origin_y
  set site_master [$row getSite]
  set sites [expr {($keepout_left - $origin_x) / [$site_master getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_master $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}

# pins, spread evenly over a span of one edge and snapped to the layer's tracks
set pin_length 0.12

proc track_grid {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc on_track {position layer direction} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [track_grid $layer $direction] origin step
  set track [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {double($origin + $track * $step) / $dbu}]
}

proc place_edge_pins {names edge layer start end} {
  set count [llength $names]
  if {$count == 0} {
    error "floorplan: no pins for the $edge edge between $start and $end"
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set right [expr {double([$die xMax]) / $dbu}]
  set top [expr {double([$die yMax]) / $dbu}]
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list [on_track $along $layer x] [expr {$::pin_length / 2}]] }
      north { set location [list [on_track $along $layer x] [expr {$top - $::pin_length / 2}]] }
      west { set location [list [expr {$::pin_length / 2}] [on_track $along $layer y]] }
      east { set location [list [expr {$right - $::pin_length / 2}] [on_track $along $layer y]] }
    }
    if {$edge in {south north}} {
      set size [list 0.024 $::pin_length]
    } else {
      set size [list $::pin_length 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# bus bits in index order, scalar ports by name
proc port_names {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# west and east pass-through: each east pin at its west partner's offset and
# layer, in the band under the brick row
set west_names [concat [port_names idxw_*] [port_names ringw_*]]
set east_names {}
foreach name $west_names {
  set partner [regsub {^(idx|ring)w_} $name {\1e_}]
  if {[llength [get_ports -quiet $partner]] != 1} {
    error "floorplan: $name has no east partner $partner"
  }
  lappend east_names $partner
}
set all_east [concat [port_names idxe_*] [port_names ringe_*]]
if {[llength $all_east] != [llength $east_names]} {
  error "floorplan: the east edge has [llength $all_east] pass-through ports, the west [llength $west_names]"
}
set passthrough_pitch 0.384
set passthrough_span [expr {$passthrough_pitch * [llength $west_names]}]
set passthrough_start [expr {($row_y - $passthrough_span) / 2}]
place_edge_pins $west_names west M4 $passthrough_start [expr {$passthrough_start + $passthrough_span}]
place_edge_pins $east_names east M4 $passthrough_start [expr {$passthrough_start + $passthrough_span}]

# south: results on the west half, points on the east half, clocks, resets
# and scan between them at the middle
set middle [expr {$width / 2}]
set control_names [concat [port_names clk] [port_names rst_n] [port_names scan_en] [port_names scan_in*] \
  [port_names scan_out*] [port_names ring_rst_n] [port_names ring_clk]]
set control_span 12.0
place_edge_pins $control_names south M5 [expr {$middle - $control_span / 2}] [expr {$middle + $control_span / 2}]
place_edge_pins [port_names res_*] south M5 2.0 [expr {$middle - $control_span / 2}]
place_edge_pins [port_names pt_*] south M5 [expr {$middle + $control_span / 2}] [expr {$width - 2.0}]

# north: read data over the brick row, each bit of the low half beside the
# same bit of the high half, since a beat writes both macros of a pair, and
# the request and response control over the leaves, clear of the keep-out
set data_names {}
foreach bit [lrange [port_names fill_rdata*] 0 127] {
  regexp {\[(\d+)\]} $bit -> index
  lappend data_names $bit "fill_rdata\[[expr {$index + 128}]\]"
}
set control_start [expr {$leaf_x - 8.0}]
place_edge_pins $data_names north M5 2.0 $control_start
set fill_control [lsearch -all -inline -not [port_names fill_*] fill_rdata*]
place_edge_pins $fill_control north M5 $control_start [expr {$width - $keepout - 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: pins left unplaced: $unplaced"
}

# taps every 25 um, so that each cell is within 30 um of one along its row
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

write_db $build/1_floorplan.odb
