# Bad input for scripts/check_vt_mix.tcl: a copy of a database with 20,000 LVT
# cells swapped to their SLVT twins, above the 25% SLVT share.
#   BAD_IN=build/sgs/final.odb BAD_OUT=/tmp/vt_bad.odb openroad -exit -no_init tests/cases/vt_mix_bad.tcl
#   make vt-mix OWN_VT_MIX_ODB=/tmp/vt_bad.odb     (must fail)
read_db $::env(BAD_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$swapped >= 20000} break
  if {[regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "vt_mix_bad: $swapped cells swapped to SLVT"
write_db $::env(BAD_OUT)
