set database [expr {[info exists ::env(OWN_VT_MIX_ODB)] ? $::env(OWN_VT_MIX_ODB) : "build/sgs/3_place.odb"}]
if {![file exists $database]} {
  puts "check_vt_mix: FAIL, $database does not exist"
  exit 1
}
read_db $database

set slvt_limit 25.0
set counts [dict create SLVT 0 LVT 0 RVT 0]
set unread [dict create]
set unplaced 0

# taps, fill, decaps and macros carry no logic, so they are left out
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match BLOCK* $type] || [string match ENDCAP* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    dict incr unread [$master getName]
    continue
  }
  dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
}

set total [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
set failed 0
dict for {flavour count} $counts {
  set share [expr {$total ? 100.0 * $count / $total : 0.0}]
  puts [format "%-5s %7d cells %6.2f%%" $flavour $count $share]
}

dict for {name count} $unread {
  puts "check_vt_mix: FAIL, the threshold flavour of master $name can't be read (cells: $count)"
  set failed 1
}
if {$unplaced} {
  puts "check_vt_mix: FAIL, $unplaced standard cells are not placed"
  set failed 1
}
if {$total == 0} {
  puts "check_vt_mix: FAIL, no placed standard cells in $database"
  exit 1
}

set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > $slvt_limit} {
  puts [format "check_vt_mix: FAIL, SLVT is %.2f%% of %d cells, above %.0f%%" $slvt_share $total $slvt_limit]
  set failed 1
}

if {$failed} {
  exit 1
}
puts [format "check_vt_mix: PASS, SLVT is %.2f%% of %d cells in %s" $slvt_share $total $database]
