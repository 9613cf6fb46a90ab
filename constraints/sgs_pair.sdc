# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift is off in functional mode, so the scan multiplexers and the
# clock gates' test enables of both copies stay on their functional inputs
set_case_analysis 0 [get_ports scan_en]

# outer ports are driven and loaded as at a lone copy
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, the outside share of each path in ps, as at a lone copy
# they count from the mean clock arrival at the registers, which with Liberty
# views lies inside the views: the timing script then gives each clock's
# insertion in ::pair_clock_insertion, and the budgets are moved by it
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
if {![info exists ::pair_clock_insertion]} {
  set ::pair_clock_insertion {clk 0 ring_clk 0}
}
set main_insertion [dict get $::pair_clock_insertion clk]
set ring_insertion [dict get $::pair_clock_insertion ring_clk]

proc set_port_budget {clock insertion budget ports} {
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max [expr {$budget + $insertion}] $inputs
    set_input_delay {*}$clock -min $insertion $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max [expr {$budget - $insertion}] $outputs
    set_output_delay {*}$clock -min [expr {-$insertion}] $outputs
  }
}

# index bus at the west end of the west copy and the east end of the east copy
set_port_budget $main_clock $main_insertion 585 [get_ports {idxw_* idxe_*}]

# south query and result streams of both copies
set_port_budget $main_clock $main_insertion 425 [get_ports {west_pt_* west_res_* east_pt_* east_res_*}]

# north fill read ports of both copies
set_port_budget $main_clock $main_insertion 520 [get_ports {west_fill_* east_fill_*}]

# configuration ring at both ends
set_port_budget $ring_clock $ring_insertion 5972 [get_ports {ringw_* ringe_*}]

# scan chains 0 to 6 shift on clk and chain 7 on ring_clk, in each copy
set scan_budget [expr {0.4 * 943}]
foreach side {west east} {
  set main_chains {}
  foreach chain {0 1 2 3 4 5 6} {
    lappend main_chains ${side}_scan_in\[$chain\] ${side}_scan_out\[$chain\]
  }
  set_port_budget $main_clock $main_insertion $scan_budget [get_ports $main_chains]
  set_port_budget $ring_clock $ring_insertion 4000 [get_ports [list ${side}_scan_in\[7\] ${side}_scan_out\[7\]]]
}
set_port_budget $main_clock $main_insertion $scan_budget [get_ports scan_en]

# clk and ring_clk are unrelated, and every path between them ends in a
# synchronizer or a qualified bundle inside one copy: bound it to one main
# period, no hold check
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# each copy has its own main reset, and the resets are asynchronous at the
# pins, where they feed the reset synchronizers and the gates that force the
# fill port's valid and ready low
set_max_delay 943 -ignore_clock_latency -from [get_ports {west_rst_n east_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {west_rst_n east_rst_n ring_rst_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set sram_cells [get_lib_cells -quiet */fakeram_*]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay -cell_check $sram_cells
}
