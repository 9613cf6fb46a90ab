source flow/platform.tcl
source flow/checks.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(FLOW_BUILD)

read_db $build/$::env(FLOW_ECO_DB).odb

# fill every free site with plain fillers, since decaps placed after
# routing can break spacing to the wires
# fillers of every flavour placed, so that the SLVT clock buffers and any
# RVT cell find fillers of their own implant beside them
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supply_pins final
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
