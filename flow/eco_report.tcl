# timing of the swapped block in a session of its own, on the parasitics
# extracted before the swaps, which still describe its wires
set ::flow_corners {ss tt ff}
set ::flow_slvt_logic 1
set ::flow_rvt_logic 1
set ::flow_slvt_clock_gates 1
source flow/corners.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/[expr {[info exists ::env(FLOW_SWAP_TO)] ? $::env(FLOW_SWAP_TO) : "7_swap"}].odb
set ::clock_tree_built 1
read_sdc constraints/sgs_func.sdc
foreach corner $::flow_corners {
  read_spef -corner $corner $reports/eco_before.spef
}

report_worst_slack -max
report_tns -max
foreach corner $::flow_corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
    puts [format "eco_report: hold at %s %.2f ps, %s" $corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
report_tns -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -corner ff -group_path_count 5 -format end
