source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(VIEWS_CORNER)
set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
foreach lib [concat $stdcell_libs $slvt_logic_libs $rvt_logic_libs [list $sequential_lib $clock_gate_lib $slvt_clock_gate_lib $clock_buffer_lib]] {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)

# a cell without a Liberty view would be timed as a black box
set unviewed {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [llength [get_lib_cells -quiet */[$master getName]]] > 0} continue
  set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
  if {[llength [lsearch -all -inline -not -regexp $types {POWER|GROUND}]] == 0} continue
  dict incr unviewed [$master getName]
}
if {[dict size $unviewed] > 0} {
  error "views: [dict size $unviewed] cell types have no Liberty view: [lrange [dict keys $unviewed] 0 9]"
}
file mkdir $views

# abstract, netlist and parasitics, from the slow corner's session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/sgs.lef

  # taps and fillers have supply pins only and stay out of the netlist
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {[llength [lsearch -all -inline -not -regexp $types {POWER|GROUND}]] == 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $views/sgs.v

  # the kit has one set of extraction rules, so every corner gets the same parasitics
  # write_spef only notes an empty extraction, so the old file goes first
  file delete $views/sgs_ss.spef
  if {$::env(VIEWS_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/sgs_ss.spef
  } else {
    # global-route estimate, for a database before detailed routing
    source $platform_dir/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -global_routing -spef_file $views/sgs_ss.spef
  }
  if {![file exists $views/sgs_ss.spef]} {
    error "views: no parasitics were written, since the database has no detailed routing"
  }
  file copy -force $views/sgs_ss.spef $views/sgs_tt.spef
  file copy -force $views/sgs_ss.spef $views/sgs_ff.spef
}

# timing model
set ::sgs_views 1
set ::clock_tree_built 1
read_sdc constraints/sgs_func.sdc

# the output tables are indexed by the load outside the block, so the port
# load comes off before the parasitics are reduced, or it is counted twice
set_load 0 [all_outputs]
read_spef $views/sgs_$corner.spef

write_timing_model -library_name sgs_$corner -cell_name sgs $views/sgs_$corner.lib

# the model keeps the longest delay of each output arc; the early model
# holds the shortest (flow/views_min.tcl)
source flow/views_min.tcl
set shortened [views_write_min_lib $views/sgs_$corner.lib $views/sgs_${corner}_min.lib]
puts "views: sgs_${corner}_min.lib shortens $shortened output arcs"
if {[llength $views_min_untimed]} {
  puts "views: longest delay only, no hold timed: [join $views_min_untimed {, }]"
}
