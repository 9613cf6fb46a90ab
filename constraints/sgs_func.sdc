# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode, so the scan multiplexers and the
# clock gates' test enables stay on their functional inputs
set_case_analysis 0 [get_ports scan_en]

# port budgets, the outside share of each path in ps
# a pass-through path is held to 330 ps inside the block, so that two abutted
# copies close: 943 - 330 - 28 ps is left outside
set passthrough_budget 585
set stream_budget 425
set fill_budget 520
# the ring keeps 4 ns inside the block: 10000 - 4000 - 28 ps outside
set ring_budget 5972
set scan_budget [expr {0.4 * 943}]
set ring_scan_budget 4000
source constraints/sgs_ports.tcl

# clk and ring_clk are unrelated, and every path between them ends in a
# synchronizer or a qualified bundle: bound it to one main period, no hold check
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# the resets are asynchronous at the pins, where they feed the reset
# synchronizers and the gates that force the fill port's valid and ready low
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram_*]
