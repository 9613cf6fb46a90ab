# Bad inputs for scripts/check_floorplan.tcl: a copy of the placed database
# with one standard cell moved into the north-east keep-out and the east pin
# idxe_valid either moved two tracks from its west partner (BAD_PIN=offset)
# or put on M6 (BAD_PIN=layer).
#   BAD_IN=build/sgs/3_place.odb BAD_OUT=/tmp/fp_bad.odb BAD_PIN=offset openroad -exit -no_init tests/cases/floorplan_bad.tcl
#   FLOW_CHECK_ODB=/tmp/fp_bad.odb openroad -exit -no_init scripts/check_floorplan.tcl     (must fail)
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pin [lindex [[$block findBTerm idxe_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
odb::dbBox_destroy $box
switch $::env(BAD_PIN) {
  offset {
    set dy [expr {2 * [$layer getPitch]}]
    odb::dbBox_create $pin $layer $x0 [expr {$y0 + $dy}] $x1 [expr {$y1 + $dy}]
  }
  layer {
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M6] $x0 $y0 $x1 $y1
  }
  default { error "floorplan_bad: BAD_PIN is offset or layer" }
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$die xMax] - 5 * $dbu}] [expr {[$die yMax] - 5 * $dbu}]
    puts "floorplan_bad: [$inst getName] moved into the keep-out"
    break
  }
}
write_db $::env(BAD_OUT)
