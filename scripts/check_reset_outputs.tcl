source flow/platform.tcl
sta::suppress_msg 1212

set netlist [expr {[info exists ::env(OWN_RESET_NETLIST)] ? $::env(OWN_RESET_NETLIST) : "build/sgs/synth.v"}]
if {![file readable $netlist]} {
  puts "check_reset_outputs: FAIL, $netlist does not exist"
  exit 1
}

foreach lib [concat $stdcell_libs $slvt_logic_libs $rvt_logic_libs [list $sequential_lib $clock_gate_lib $clock_buffer_lib] $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design sgs

# rst_n is the ARESETn of the fill port alone, so every other handshake output
# must be forced low from a register and change only at clk edges
set pin_gated {fill_arvalid fill_rready}
set registered {pt_tready res_tvalid idxw_ready idxe_valid}
set failures 0
foreach port [concat $pin_gated $registered] {
  set sink [get_ports -quiet $port]
  if {![llength $sink]} {
    puts "check_reset_outputs: output $port is missing"
    incr failures
    continue
  }
  set starts [lmap start [get_fanin -to $sink -startpoints_only -flat] {get_full_name $start}]
  set from_pin [expr {"rst_n" in $starts}]
  set resets [lsearch -all -inline -regexp $starts {^(rst_n|ring_rst_n)$}]
  puts [format "%-14s %4d startpoints, from the reset pins: %s" $port [llength $starts] \
    [expr {[llength $resets] ? [join $resets " "] : "none"}]]
  if {$port in $pin_gated && !$from_pin} {
    puts "check_reset_outputs: $port does not fall with rst_n"
    incr failures
  }
  if {$port in $registered && [llength $resets]} {
    puts "check_reset_outputs: $port has a combinational path from [join $resets {, }]"
    incr failures
  }
}

if {$failures} {
  puts "check_reset_outputs: FAIL, $failures faults"
  exit 1
}
puts "check_reset_outputs: PASS"
