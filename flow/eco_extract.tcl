# parasitics of the routed block for the ECO, extracted in a session of its own
# extract_parasitics re-encodes the wires that it measures, and the first ECO
# of this block, which extracted in the session that then edited and routed
# it, met 979,058 faults in the unchanged routing in the router's first
# iteration (runs/r08); the ECO session therefore reads this file and never
# extracts before it has written its database
source flow/platform.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# the routed database that the ECO starts from
read_db $build/$::env(FLOW_ECO_FROM).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/reports/eco_before.spef
if {![file exists $build/reports/eco_before.spef]} {
  error "eco_extract: no parasitics were written"
}
