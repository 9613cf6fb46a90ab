set_thread_count $::env(FLOW_THREADS)
source $platform_dir/liberty_suppressions.tcl

read_lef $tech_lef
foreach lef [concat $stdcell_lefs $macro_lefs] {
  read_lef $lef
}

# cells first, so that the session takes their units (ps, fF)
foreach lib [concat $stdcell_libs [list $sequential_lib $clock_gate_lib] $macro_libs] {
  read_liberty $lib
}
