source flow/corners.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)

read_db $build/4_scan.odb
set_dont_use $dont_use_cells
read_sdc constraints/sgs_func.sdc
check_constrained cts

# clock wires on M5, whose resistance is a third of the platform's estimate
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/sgs_func.sdc
estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_clock_latency -clocks clk -include_internal_latency

# repair: setup at the slow corner, hold reported at the fast one
# hold repair is left out: repair_timing -hold recomputes the worst setup
# slack for every endpoint that it visits, and at 5,000 endpoints it had not
# finished its first iteration after ten minutes
repair_design
repair_timing -setup -setup_margin 5

global_connect
check_supply_pins cts
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros cts
write_db $build/5_cts.odb

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_clock_arrivals clk ss
report_clock_arrivals ring_clk ss
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
