source flow/platform.tcl
source flow/load.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/3_place.odb
read_sdc constraints/sgs_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# setup at the slow corner, ideal clocks
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_checks -path_delay max -group_path_count 1 -format end >> $reports/place_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.rpt

# area and cells
report_design_area
report_cell_usage

# routing demand, from a global route that is allowed to overflow
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
