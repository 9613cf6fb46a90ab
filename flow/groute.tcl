source flow/corners.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/5_cts.odb
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/sgs_func.sdc
source $platform_dir/setRC.tcl

# signals on M2 to M7 over the M1 rails, clocks from M4 up
# M8 and M9 carry only the supply straps
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.4

global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
write_db $build/6_groute.odb

# timing on the routed estimate
estimate_parasitics -global_routing
report_clock_skew
report_clock_arrivals clk ss
report_clock_arrivals ring_clk ss
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
