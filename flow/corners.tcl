source flow/platform.tcl
set_thread_count $::env(FLOW_THREADS)
source $platform_dir/liberty_suppressions.tcl

# setup at the slow corner, hold at the fast one; a stage that also repairs
# hold at the typical corner sets ::flow_corners to {ss tt ff} first
# the SRAMs have a typical view only, which every corner reads
if {![info exists ::flow_corners]} {
  set ::flow_corners {ss ff}
}
define_corners {*}$::flow_corners
set slow_libs [concat $stdcell_libs [list $sequential_lib $clock_gate_lib $clock_buffer_lib]]
# a stage that may swap logic cells to SLVT sets ::flow_slvt_logic first; the
# SLVT buffers and inverters come with the clock buffers' library
if {[info exists ::flow_slvt_logic] && $::flow_slvt_logic} {
  foreach lib $stdcell_libs {
    if {![string match *INVBUF* $lib]} {
      lappend slow_libs [string map {_LVT_ _SLVT_} $lib]
    }
  }
}
if {[info exists ::flow_slvt_clock_gates] && $::flow_slvt_clock_gates} {
  lappend slow_libs $slvt_clock_gate_lib
}
# a stage that may swap cells to RVT for hold sets ::flow_rvt_logic first
if {[info exists ::flow_rvt_logic] && $::flow_rvt_logic} {
  lappend slow_libs {*}$rvt_logic_libs
}
foreach lib $slow_libs {
  foreach corner $::flow_corners {
    read_liberty -corner $corner [string map [list _SS_ [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]] $lib]
  }
}
foreach lib $macro_libs {
  foreach corner $::flow_corners {
    read_liberty -corner $corner $lib
  }
}
