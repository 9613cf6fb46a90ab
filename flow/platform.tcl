# kit files, read where the platform installs them
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# slow corner, LVT as the main flavour
# abc rejects a first library that holds only inverters and buffers, and its
# merge then keeps the last one alone, so the simple gates come first
set stdcell_libs [list \
  $liberty_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $liberty_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $liberty_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $liberty_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
set sequential_lib $liberty_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# the RTL instantiates the RVT clock gate
set clock_gate_lib $liberty_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

set macro_libs [list $liberty_dir/fakeram_256x128.lib $liberty_dir/fakeram_256x64.lib]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set stdcell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef]

# clock tree buffers in SLVT, loaded from the clock tree stage on and kept out of repair
set clock_buffer_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set clock_buffer_lib $liberty_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL

# the SLVT twins of the logic cells, which the ECO swaps in on setup paths;
# every later reader of the netlist needs them
set slvt_logic_libs [lmap lib [lsearch -all -inline -not $stdcell_libs *INVBUF*] {string map {_LVT_ _SLVT_} $lib}]
set slvt_cells *_ASAP7_75t_SL

# the SLVT clock gates, which the swap stage's clock step may take on a late
# branch; every reader after that stage needs them
set slvt_clock_gate_lib $liberty_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# the RVT twins of the logic cells, which the routed ECO of flow/eco_swap.tcl
# swaps in on hold paths; the RVT flops come with the clock gate's library
set rvt_logic_libs [lmap lib $stdcell_libs {string map {_LVT_ _RVT_} $lib}]

# weak drives and scan cells stay out of mapping and repair
# DFFHQx4 has no scan twin, so flops must map to DFFHQNx* for the scan swap
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_R}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set driver_cell BUFx2_ASAP7_75t_L
