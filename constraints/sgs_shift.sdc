# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# both resets are held inactive while the chains shift, so the reset
# synchronizers shift like any other flop
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# port budgets, the outside share of each path in ps
# functional ports are held to 40% of the shift period, the ring as in func
set passthrough_budget 4000
set stream_budget 4000
set fill_budget 4000
set ring_budget 5972
set scan_budget 4000
set ring_scan_budget 4000
source constraints/sgs_ports.tcl

# clk and ring_clk are unrelated, and every path between them ends in a
# synchronizer or a qualified bundle: bound it to one main period, no hold check
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]


# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram_*]
