source flow/platform.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/6_groute.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1

write_db $build/7_route.odb
