source flow/platform.tcl
source flow/load.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)

read_db $build/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2, fed only where the M9 straps cross them. The cells'
# M1 rails are 18 nm wide, 70 ohm a micron at the 1.268 ohm a square of the
# platform's RC rules, and on r20 the static drop on VSS rose from 3 mV at a
# stack to 40.3 mV (6.39%) 8 um along one rail (runs/r20). An M2 rail over
# each M1 rail, on the M2 track that the platform lays on the row edge, joined
# to it by a V1 cut every 0.54 um, carries the current in parallel: 46 ohm a
# micron on its own, about 28 with the M1 rail
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# SRAM columns
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
# abutted SRAMs form one column. Spread apart, the pair 3.3 um inside the
# second SRAM stood 3.6 um from a strap of its own net in the first, and
# pdngen dropped that strap without a message: on r20 one net of every
# double column had a gap of 16.7 um between straps (VSS from x = 45.81 to
# 62.53 um, where the drop peaked)
set merged {}
foreach column $columns {
  lassign $column left right
  if {[llength $merged] > 0 && abs([lindex $merged end 1] - $left) < 0.01} {
    lset merged end 1 $right
  } else {
    lappend merged $column
  }
}
set columns $merged
set pair_pitch 10.5

proc spread_pairs {low high} {
  set span [expr {$high - $low}]
  if {$span < 6.0} {
    return [list [expr {($low + $high) / 2}]]
  }
  set count [expr {int(ceil($span / $::pair_pitch))}]
  set centers {}
  for {set index 0} {$index <= $count} {incr index} {
    lappend centers [expr {$low + $index * $span / $count}]
  }
  return $centers
}

# M9 pairs at most 10.5 um apart, from 3.3 um inside each SRAM column to
# stay clear of its signal pins, and at least one over the rows of every
# channel, because its short rails meet no other strap
# a pin channel between two SRAM columns, 10 to 20 um wide, holds the SRAMs'
# pin logic and the clock buffers that serve it; with one pair in its middle,
# its rails reached up to 7.5 um from their stack and the channels held every
# point over 3% of drop (runs/r07), so such a channel gets two pairs, both
# in the same order, which feed each rail at two points; their four straps
# stand 2.7 um apart, which keeps the 1 um that M9 needs beside a long edge
# (M9.S.8). The two pairs are one stripe definition with a pitch of 5.4 um:
# given as two definitions, pdngen dropped the first strap of the second
# without a message, and every channel kept three straps, one net fed only
# from one side, 8 um from the far rail end (the points over 3% in runs/r08)
set pairs {}
set open_start $core_left
foreach column [concat $columns [list [list $core_right $core_right]]] {
  lassign $column left right
  set open_width [expr {$left - $open_start}]
  if {$open_width >= 10.0 && $open_width < 20.0} {
    set middle [expr {($open_start + $left) / 2}]
    lappend pairs [list [expr {$middle - 2.7}] 2.7 next 2]
  } elseif {$open_width >= 6.0} {
    foreach center [spread_pairs [expr {$open_start + 4.3}] [expr {$left - 4.3}]] {
      lappend pairs [list $center 3.0 next 1]
    }
  }
  if {$right > $left} {
    foreach center [spread_pairs [expr {$left + 3.3}] [expr {$right - 3.3}]] {
      lappend pairs [list $center 3.0 next 1]
    }
  }
  set open_start [expr {max($open_start, $right)}]
}

# the pairs alternate in order (VDD VSS, VSS VDD, ...), so that facing
# straps of neighbouring pairs carry the same net and M8 can join them; the
# pin channel's two pairs keep one order
set strap_width 1.6
set channel_pitch 5.4
set vertical_straps {}
set first POWER
foreach pair $pairs {
  lassign $pair center strap_step order count
  set low [expr {$center - $strap_step / 2}]
  set pitch [expr {$count > 1 ? $channel_pitch : $core_right - $core_left}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
    -pitch $pitch -number_of_straps $count -offset [expr {$low - $core_left}] \
    -starts_with $first
  set nets [expr {$first eq "POWER" ? {VDD VSS} : {VSS VDD}}]
  for {set index 0} {$index < $count} {incr index} {
    set base [expr {$low + $index * $pitch}]
    foreach net $nets position [list $base [expr {$base + $strap_step}]] {
      lappend vertical_straps [list $net \
        [expr {round(($position - $strap_width / 2) * $dbu)}] [expr {round(($position + $strap_width / 2) * $dbu)}]]
    }
  }
  if {$order eq "next"} {
    set first [expr {$first eq "POWER" ? "GROUND" : "POWER"}]
  }
}

# the stacks keep a wider cut pitch than pdngen's default, which breaks the
# via spacing rules above M6, and stay four cuts wide, because the upright
# M5 and M7 allow pads at most 0.48 and 0.64 um wide (M5.W.2, M7.W.2)
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 4
# one V1 cut every 0.54 um along the rails: pdngen's default fills the whole
# overlap of the two rails, 6,816 cuts on a rail of 245 um
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}

# stacks from the M9 straps down to the SRAMs' M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains Core \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4

pdngen

# the stacks begin on the M2 rails, so that every rail V1 cut lies inside a
# continuous M2 rail and keeps its end caps (V1.S.3, 42 markers in runs/r07,
# when the stacks began on M1 with short M2 pads)

# the stacks keep two cuts a level from M2 to M4, so that their M3 pads block
# 4 tracks, not 10, on every rail under a strap; every router fault that the
# router left in runs/r08, r09 and r10 lay at such a pad (flow/stack_trim.tcl)
source flow/stack_trim.tcl
puts "pdn: [trim_stacks 2] supply vias narrowed"

# M8 straps join each pair of facing M9 straps. pdngen cannot build them,
# because an M8 strap over the rails blocks every stack of the other net
# beneath it, and the rails left floating stop pdngen with PDN-0179. They
# are laid after the stacks instead, only between straps of their own net,
# and join M9 through the V8 cuts of the stacks that they cover.
set m8 [$tech findLayer M8]

# landing pads of the stacks on M8, by the M9 strap that holds them
set pads {}
foreach vertical $vertical_straps {
  dict set pads [lindex $vertical 1] {}
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL" || ($m8 ne [$via getBottomLayer] && $m8 ne [$via getTopLayer])} continue
      } elseif {[$wire getTechLayer] ne $m8} {
        continue
      }
      set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
      foreach vertical $vertical_straps {
        lassign $vertical owner left right
        if {$owner eq $net && $center > $left && $center < $right} {
          dict lappend pads $left [list [$wire yMin] [$wire yMax]]
          break
        }
      }
    }
  }
}

# eight rows of straps, six cell rows (1.62 um) tall, under the 1.8 um at
# which M8 needs two cuts a via
set strap_rows 8
set strap_height [expr {6 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# a strap must cover pads of both its M9 straps, and every other pad near
# it must lie inside it or 0.13 um clear of its edges (M8.S.6). The brick
# and leaf SRAM pins are out of step with the rails, so a strap may move up
# to 2.7 um off its row, and is left out where nothing fits (the keep-out).
set clearance [expr {round(0.13 * $dbu)}]
set step [expr {round(0.027 * $dbu)}]
set reach [expr {round(2.7 * $dbu)}]
foreach net {VDD VSS} {
  set horizontal_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set strap_count 0
set left_out 0
for {set row 0} {$row < $strap_rows} {incr row} {
  set nominal [expr {round(($core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / $strap_rows) * $dbu) \
    - $strap_height / 2}]
  foreach left [lrange $vertical_straps 0 end-1] right [lrange $vertical_straps 1 end] {
    lassign $left net left_low
    lassign $right other right_low right_high
    if {$net ne $other} continue
    set nearby {}
    foreach side [list $left_low $right_low] {
      foreach pad [dict get $pads $side] {
        lassign $pad low high
        if {$high > $nominal - $reach - $clearance && $low < $nominal + $strap_height + $reach + $clearance} {
          lappend nearby [list $side $low $high]
        }
      }
    }
    set placed 0
    for {set offset 0} {$offset <= $reach && !$placed} {incr offset $step} {
      foreach bottom [list [expr {$nominal + $offset}] [expr {$nominal - $offset}]] {
        set top [expr {$bottom + $strap_height}]
        set fits 1
        set covered {}
        foreach pad $nearby {
          lassign $pad side low high
          if {$low >= $bottom && $high <= $top} {
            dict set covered $side 1
          } elseif {$high > $bottom - $clearance && $low < $top + $clearance} {
            set fits 0
            break
          }
        }
        if {$fits && [dict size $covered] == 2} {
          odb::dbSBox_create $horizontal_wire($net) $m8 $left_low $bottom $right_high $top STRIPE
          incr strap_count
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      incr left_out
    }
  }
}
puts "pdn: [llength $pairs] M9 pairs, $strap_count M8 straps, $left_out left out"

check_supply_pins pdn

# the platform gives M8 and M9 no resistance, which stops the grid check
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -error_file $build/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build/reports/pdn_VSS.rpt

write_db $build/2_pdn.odb
