source flow/platform.tcl
sta::suppress_msg 1212

set corner $::env(PAIR_CORNER)
set run $::env(PAIR_RUN)
set views $::env(PAIR_VIEWS)
set netlist [expr {[info exists ::env(PAIR_NETLIST)] ? $::env(PAIR_NETLIST) : "tests/cases/sgs_pair.v"}]
set label "$corner $run"

proc require {path} {
  if {![file readable $path]} {
    error "pair_timing: $path is missing"
  }
  return $path
}

# kit libraries at this corner
# the SRAMs have a typical view only, which every corner reads
set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
foreach lib [concat $stdcell_libs $slvt_logic_libs $rvt_logic_libs [list $sequential_lib $clock_gate_lib $slvt_clock_gate_lib $clock_buffer_lib]] {
  read_liberty [require [string map [list _SS_ $corner_tag] $lib]]
}
foreach lib $macro_libs {
  read_liberty [require $lib]
}

# the two copies, as Liberty views or as netlists with their parasitics
if {$run eq "views"} {
  # the model for setup and the early model for hold
  set view [require $views/sgs_$corner.lib]
  read_liberty -max $view
  read_liberty -min [require $views/sgs_${corner}_min.lib]
  read_verilog [require $netlist]
  link_design sgs_pair

  # mean clock insertion of each clock, taken halfway between the view's
  # shortest and longest clock tree path
  set channel [open $view]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach clock {clk ring_clk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set pin_text [string range $text $start $end]
    set paths {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $type]
      if {$start < 0 || ![regexp $pattern $pin_text -> value]} {
        error "pair_timing: $view has no $type on $clock"
      }
      lappend paths $value
    }
    dict set insertion $clock [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
  }
  set ::pair_clock_insertion $insertion
  puts "pair_timing $label: clock insertion in the view [format {clk %.1f ps, ring_clk %.1f ps} {*}[dict values $insertion]]"
} elseif {$run eq "flat"} {
  read_verilog [require $views/sgs.v]
  read_verilog [require $netlist]
  link_design sgs_pair
  set spef [require $views/sgs_$corner.spef]
  foreach copy {west east} {
    read_spef -path $copy $spef
  }

  # read_spef -path keeps a copy's port nets under the copy, while the timer
  # looks them up on the pair's own nets, so those nets are written again
  # from both copies' pieces, joined where the pieces meet, and read at the top
  set channel [open $spef]
  set header {}
  set ::spef_names {}
  set port_nets {}
  set section header
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*NAME_MAP*} {
        set section names
        continue
      }
      {\*PORTS*} {
        set section ports
        continue
      }
      {\*D_NET *} {
        set section net
        set lines [list $line]
        set port ""
        continue
      }
      {\*END*} {
        if {$port ne ""} {
          dict set port_nets $port $lines
        }
        set section ""
        continue
      }
    }
    switch $section {
      header {
        if {[string match {\*DESIGN *} $line]} {
          set line {*DESIGN "sgs_pair"}
        }
        lappend header $line
      }
      names {
        if {[scan $line {%s %s} key name] == 2} {
          dict set ::spef_names $key $name
        }
      }
      net {
        lappend lines $line
        if {[string match {\*P *} $line]} {
          set port [lindex $line 1]
          if {[dict exists $::spef_names $port]} {
            set port [dict get $::spef_names $port]
          }
          set port [string map {\\ {}} $port]
        }
      }
    }
  }
  close $channel

  # a piece's port node becomes the joint, its own nodes are numbered apart
  # from the other piece's, and pins and other nets move under the copy
  proc node_name {token piece} {
    set parts [split $token :]
    set base [lindex $parts 0]
    if {[dict exists $::spef_names $base]} {
      set base [dict get $::spef_names $base]
    }
    if {[llength $parts] == 1} {
      return [dict get $piece joint]
    }
    set suffix [lindex $parts 1]
    if {$base eq [dict get $piece net]} {
      return "[dict get $piece top]:[expr {[dict get $piece offset] + $suffix}]"
    }
    return "[dict get $piece copy]/$base:$suffix"
  }

  set work $::env(PAIR_WORK)
  file mkdir $work
  set top_spef $work/sgs_pair_$corner.spef
  set out [open $top_spef w]
  puts $out [join $header "\n"]
  foreach net [get_nets *] {
    set net_name [get_full_name $net]
    set copy_pins [get_pins -quiet -of_objects $net -filter "is_hierarchical"]
    if {[llength $copy_pins] != [llength [get_pins -quiet -of_objects $net]]} {
      continue
    }
    set top_port [get_ports -quiet -of_objects $net]
    set joint [expr {[llength $top_port] ? [get_full_name $top_port] : "$net_name:1"}]
    set total 0.0
    set connections {}
    set caps {}
    set resistors {}
    set offset 0
    foreach pin $copy_pins {
      lassign [split [get_full_name $pin] /] copy port
      if {![dict exists $port_nets $port]} {
        error "pair_timing: $spef has no net on port $port"
      }
      set lines [dict get $port_nets $port]
      set piece_net [lindex [lindex $lines 0] 1]
      if {[dict exists $::spef_names $piece_net]} {
        set piece_net [dict get $::spef_names $piece_net]
      }
      incr offset 1000000
      set piece [dict create copy $copy net $piece_net top $net_name joint $joint offset $offset]
      set total [expr {$total + [lindex [lindex $lines 0] 2]}]
      set part ""
      foreach line [lrange $lines 1 end] {
        switch -glob -- $line {
          {\*CONN*} - {\*CAP*} - {\*RES*} {
            set part $line
            continue
          }
          {\*P *} - {} {
            continue
          }
        }
        set fields [regexp -all -inline {\S+} $line]
        switch -glob -- $part {
          {\*CONN*} {
            lset fields 1 [node_name [lindex $fields 1] $piece]
            lappend connections [join $fields]
          }
          {\*CAP*} {
            set nodes [lmap token [lrange $fields 1 end-1] {node_name $token $piece}]
            lappend caps "[expr {[llength $caps] + 1}] [join $nodes] [lindex $fields end]"
          }
          {\*RES*} {
            set nodes [lmap token [lrange $fields 1 2] {node_name $token $piece}]
            lappend resistors "[expr {[llength $resistors] + 1}] [join $nodes] [lindex $fields 3]"
          }
        }
      }
    }
    puts $out "\n*D_NET $net_name $total\n*CONN"
    if {[llength $top_port]} {
      puts $out "*P $joint [expr {[get_property $top_port direction] eq "input" ? "I" : "O"}]"
    }
    puts $out [join $connections "\n"]
    puts $out "*CAP\n[join $caps "\n"]"
    puts $out "*RES\n[join $resistors "\n"]"
    puts $out "*END"
  }
  close $out
  read_spef $top_spef
} else {
  error "pair_timing: PAIR_RUN is views or flat, not $run"
}

set ::clock_tree_built 1
read_sdc [require constraints/sgs_pair.sdc]

# every net of both copies carries parasitics
# the tree's dummy loads drive no net and are left out
if {$run eq "flat"} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
      if {$section eq "partial" && $count > 0} {
        lappend unannotated "$count partly annotated drivers"
      }
      continue
    }
    if {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
      if {[[sta::find_pin $name] net] ne "NULL"} {
        lappend unannotated $name
      }
    }
  }
  puts "pair_timing $label: [llength $unannotated] nets without parasitics [lrange $unannotated 0 9]"
  if {[llength $unannotated]} {
    error "pair_timing: nets without parasitics in the flat pair"
  }
}

# check_setup clean, but for the constant fill outputs and the endpoints that
# only the asynchronous resets reach, which set_max_delay bounds
with_output_to_variable setup_check {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set constant_outputs {^(west|east)_fill_(araddr\[\d\]|arlen\[\d\]|arsize\[\d\]|arburst\[\d\])$}
set faults {}
set kind ""
foreach line [split $setup_check "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind] || [string trim $line] eq ""} {
    continue
  }
  set item [string trim $line]
  if {[string match "unconstrained endpoint*" $kind]} {
    if {[regexp $constant_outputs $item]} {
      continue
    }
    set sink [concat [get_pins -quiet $item] [get_ports -quiet $item]]
    set starts [lsort -unique [lmap start [get_fanin -to $sink -startpoints_only -flat] {get_full_name $start}]]
    if {[llength $starts] && [llength [lsearch -all -inline -not -regexp $starts {^((west|east)_rst_n|ring_rst_n)$}]] == 0} {
      continue
    }
  }
  lappend faults "$kind: $item"
}
puts "pair_timing $label: check_setup, [llength $faults] faults [lrange $faults 0 9]"
if {[llength $faults]} {
  error "pair_timing: check_setup is not clean"
}

# a main reset acts on its own copy alone, so neither copy's rst_n may reach
# the other copy through a port
set crossings {}
foreach {pin other} {west_rst_n east east_rst_n west} {
  foreach end [get_fanout -from [get_ports $pin] -endpoints_only -flat] {
    if {[string match "$other/*" [get_full_name $end]]} {
      lappend crossings "$pin to [get_full_name $end]"
    }
  }
}
puts "pair_timing $label: [llength $crossings] reset paths into the other copy [lrange $crossings 0 9]"
if {[llength $crossings]} {
  error "pair_timing: a copy's rst_n reaches the other copy"
}

proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# the seam is every pin on the west copy's east edge
# the outer ports of the views count from an estimated insertion, so only the
# flat run judges the pair as a whole
set failed 0
foreach {name through} [list \
    "index bus" [get_pins {west/idxe_valid west/idxe_ready west/idxe_data* west/idxe_last}] \
    "ring" [get_pins {west/ringe_valid west/ringe_data*}] \
    "overall" {}] {
  set judged [expr {$name ne "overall" || $run eq "flat"}]
  set slacks {}
  foreach delay {max min} {
    set options [expr {[llength $through] ? [list -through $through] : {}}]
    set slack [worst_slack $delay {*}$options]
    if {$slack eq ""} {
      lappend slacks "none"
      set failed 1
      continue
    }
    lappend slacks [format %.1f $slack]
    if {$judged && $slack < 0} {
      set failed 1
    }
  }
  puts [format "pair_timing %s: %-9s setup %8s ps, hold %8s ps%s" $label $name {*}$slacks [expr {$judged ? "" : " (estimate, not judged)"}]]
}

report_checks -through [get_pins {west/idxe_* west/ringe_*}] -path_delay max -format full_clock_expanded
report_checks -through [get_pins {west/idxe_* west/ringe_*}] -path_delay min -format full_clock_expanded
report_checks -path_delay min_max -group_path_count 3 -format end

puts "pair_timing $label: [expr {$failed ? "FAIL" : "PASS"}]"
