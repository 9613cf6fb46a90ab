source flow/platform.tcl
source flow/load.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)

read_db $build/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# M1 rails, fed only where the M9 straps cross them
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M9 straps in VDD and VSS pairs: one pair over every SRAM column, whose M4
# supply pins it feeds, one in every channel between the columns, whose short
# rails a regular pitch would miss, and enough in the open strips that no two
# pairs stand more than 17 um apart, well inside the 35 um that the drop allows
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
set centers {}
set open_start $core_left
foreach column [concat $columns [list [list $core_right $core_right]]] {
  lassign $column left right
  set gap [expr {$left - $open_start}]
  if {$gap >= 6.0} {
    set count [expr {max(1, int(ceil($gap / 17.0)))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend centers [expr {$open_start + ($index + 0.5) * $gap / $count}]
    }
  }
  if {$right > $left} {
    lappend centers [expr {($left + $right) / 2}]
  }
  set open_start [expr {max($open_start, $right)}]
}
foreach center $centers {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch $core_right -number_of_straps 1 \
    -offset [expr {$center - 1.5 - $core_left}]
}

# pdngen's default cut arrays break the via spacing rules above M6, so the
# stacks to the rails keep a wider cut pitch and stay two cuts wide
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch {0.114 0.114} -max_columns 2

# SRAMs: stacked vias from the M9 straps down to their M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains Core \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

check_supply_pins pdn

# the platform gives M8 and M9 no resistance, which stops the grid check
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -error_file $build/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build/reports/pdn_VSS.rpt

write_db $build/2_pdn.odb
