source flow/corners.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)

# repair after the clock tree, on the tree and scan order of flow/cts.tcl
read_db $build/5_cts_tree.odb
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set ::clock_tree_built 1
read_sdc constraints/sgs_func.sdc

# clock wires on M5, as in flow/cts.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair: setup at the slow corner, then hold at the fast one
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 20

global_connect
check_supply_pins cts
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros cts
write_db $build/5_cts.odb

estimate_parasitics -placement
report_clock_skew
report_clock_arrivals clk ss
report_clock_arrivals ring_clk ss
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
