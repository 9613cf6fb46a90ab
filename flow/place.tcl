source flow/platform.tcl
source flow/load.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)

read_db $build/2_pdn.odb
set_dont_use $dont_use_cells
read_sdc constraints/sgs_func.sdc
check_constrained place

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement, timing-driven, with the SDC's ideal clocks
global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY) -pad_left 1 -pad_right 1

# buffers at the ports, repair of slew, capacitance and fanout, then of setup
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0

# repair buffers need their supplies before legalization
global_connect
check_supply_pins place

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros place

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_place.odb
