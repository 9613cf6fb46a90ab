set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/sgs"}]
set database [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$build/final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set work $views/agreement
set corners {ss tt ff}
set tolerance [expr {0.03 * 943}]

# a bounded path ignores the clock latency, which a Liberty check arc
# includes, so both sides add the capture latency back to its slack
proc end_slack {end} {
  set slack [$end slack]
  if {[$end is_path_delay]} {
    set slack [expr {$slack + [$end target_clk_delay]}]
  }
  return [expr {$slack * 1e12}]
}

proc end_check {end} {
  return [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
}

proc end_clock {end} {
  return [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
}

# worst slack of every port arc: inputs to each capture clock and to each
# output, outputs from the registers of each launch clock
proc write_port_slacks {file} {
  set out [open $file w]
  foreach port [all_inputs -no_clocks] {
    set slacks {}
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set target [end_clock $end]
      if {[[$end pin] is_top_level_port]} {
        set target [get_full_name [$end pin]]
      }
      set key [list [get_full_name $port] [end_check $end] $target]
      set slack [end_slack $end]
      if {![dict exists $slacks $key] || [dict get $slacks $key] > $slack} {
        dict set slacks $key $slack
      }
    }
    dict for {key slack} $slacks {
      puts $out [format "%s %s %s %.2f" {*}$key $slack]
    }
    if {![dict size $slacks]} {
      puts $out "[get_full_name $port] untimed - -"
    }
  }
  foreach port [all_outputs] {
    set count 0
    foreach end [find_timing_paths -to $port -path_delay min_max -group_path_count 1] {
      if {[[[[$end path] start_path] pin] is_top_level_port]} continue
      puts $out [format "%s %s %s %.2f" [get_full_name $port] [end_check $end] \
        [end_clock $end] [end_slack $end]]
      incr count
    }
    if {!$count} {
      puts $out "[get_full_name $port] untimed - -"
    }
  }
  close $out
}

# one side of one corner, in a session of its own
if {[info exists ::env(AGREEMENT_SIDE)]} {
  source flow/platform.tcl
  set corner $::env(AGREEMENT_CORNER)
  set corner_tag [dict get {ss _SS_ tt _TT_ ff _FF_} $corner]
  foreach lib [concat $stdcell_libs $slvt_logic_libs $rvt_logic_libs [list $sequential_lib $clock_gate_lib $slvt_clock_gate_lib $clock_buffer_lib]] {
    read_liberty [string map [list _SS_ $corner_tag] $lib]
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }

  if {$::env(AGREEMENT_SIDE) eq "netlist"} {
    read_db $database

    # the model side instantiates the model with the block's own ports
    set widths {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      set bit -1
      regexp {^(.*)\[(\d+)\]$} $name -> name bit
      if {![dict exists $widths $name] || [dict get $widths $name] < $bit} {
        dict set widths $name $bit
      }
      dict set directions $name [string tolower [$bterm getIoType]]
    }
    set top [open $work/sgs_model_top.v w]
    puts $top "module sgs_model_top ([join [dict keys $widths] {, }]);"
    dict for {name bit} $widths {
      set range [expr {$bit < 0 ? "" : " \[$bit:0\]"}]
      puts $top "  [dict get $directions $name]$range $name;"
    }
    set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
    puts $top "  sgs u_model ([join $connections {, }]);"
    puts $top "endmodule"
    close $top
  } else {
    # the model for setup and the early model for hold
    read_liberty -max $views/sgs_$corner.lib
    read_liberty -min $views/sgs_${corner}_min.lib
    read_verilog $work/sgs_model_top.v
    link_design sgs_model_top
  }

  # the same SDC as the views, with undriven clocks
  # the model holds neither the reference pins of the port delays nor the
  # derates, so both sides time the ports from the clock edge, without derates
  set ::sgs_views 1
  read_sdc constraints/sgs_func.sdc
  set_propagated_clock [all_clocks]
  unset_timing_derate

  # a load set after the parasitics are read is timed wrongly, so they come last
  if {$::env(AGREEMENT_SIDE) eq "netlist"} {
    read_spef $views/sgs_$corner.spef
  }

  write_port_slacks $work/$::env(AGREEMENT_SIDE)_$corner.txt.part
  file rename -force $work/$::env(AGREEMENT_SIDE)_$corner.txt.part $work/$::env(AGREEMENT_SIDE)_$corner.txt
  exit
}

proc read_slacks {file} {
  set slacks {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line port check target slack
    dict set slacks [list $port $check $target] $slack
  }
  close $in
  return $slacks
}

# both sides of every corner
file mkdir $work
set threads [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 2}]
set failures {}
set summary {}
foreach corner $corners {
  foreach side {netlist model} {
    file delete -force $work/${side}_$corner.txt
  }
  set missing {}
  foreach file [list $database $views/sgs_$corner.lib $views/sgs_${corner}_min.lib $views/sgs_$corner.spef] {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    lappend failures "$corner: missing [join $missing {, }]"
    lappend summary [list $corner - - - - - missing]
    continue
  }

  set ::env(AGREEMENT_CORNER) $corner
  set ::env(AGREEMENT_SIDE) netlist
  set ::env(VIEWS_ODB) $database
  set ::env(VIEWS_DIR) $views
  catch {exec openroad -exit -no_init -threads $threads [info script] >& $work/netlist_$corner.log}
  set ::env(AGREEMENT_SIDE) model
  catch {exec sta -no_init -no_splash -exit [info script] >& $work/model_$corner.log}
  unset ::env(AGREEMENT_SIDE)
  set results {}
  foreach side {netlist model} {
    if {![file exists $work/${side}_$corner.txt]} {
      lappend failures "$corner: the $side session did not finish, see $work/${side}_$corner.log"
      continue
    }
    dict set results $side [read_slacks $work/${side}_$corner.txt]
  }
  if {[dict size $results] < 2} {
    lappend summary [list $corner - - - - - "no result"]
    continue
  }

  # compare arc by arc
  set netlist [dict get $results netlist]
  set model [dict get $results model]
  set table [open $work/agreement_$corner.txt w]
  puts $table [format "%-22s %-6s %-16s %10s %10s %10s" port check target netlist model difference]
  set worst 0.0
  set worst_arc -
  set bad 0
  set arcs 0
  set untimed {}
  foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $model]]] {
    lassign $key port check target
    if {$check eq "untimed"} {
      if {[dict exists $model $key] && [dict exists $netlist $key]} {
        lappend untimed $port
      }
      continue
    }
    incr arcs
    if {![dict exists $model $key]} {
      set line [format "%-22s %-6s %-16s %10.2f %10s %10s" $port $check $target [dict get $netlist $key] - "no arc"]
      lappend failures "$corner: $line"
      incr bad
    } elseif {![dict exists $netlist $key]} {
      set line [format "%-22s %-6s %-16s %10s %10.2f %10s" $port $check $target - [dict get $model $key] "no path"]
      lappend failures "$corner: $line"
      incr bad
    } else {
      set difference [expr {[dict get $model $key] - [dict get $netlist $key]}]
      set line [format "%-22s %-6s %-16s %10.2f %10.2f %10.2f" $port $check $target \
        [dict get $netlist $key] [dict get $model $key] $difference]
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc "$port $check $target"
      }
      if {abs($difference) > $tolerance} {
        lappend failures "$corner: $line"
        incr bad
      }
    }
    puts $table $line
  }
  puts $table "untimed on both sides: [join $untimed]"
  close $table
  lappend summary [list $corner $arcs [llength $untimed] [format %.2f $worst] $worst_arc $bad ok]
}

# report
puts [format "slack of each port arc in ps, model minus netlist, limit %.2f ps" $tolerance]
puts [format "%-6s %6s %8s %10s  %-40s %8s" corner arcs untimed worst "worst arc" failing]
foreach row $summary {
  lassign $row corner arcs untimed worst arc bad state
  if {$state ne "ok"} {
    set arc $state
  }
  puts [format "%-6s %6s %8s %10s  %-40s %8s" $corner $arcs $untimed $worst $arc $bad]
}
if {[llength $failures]} {
  puts "failing arcs and sessions:"
  puts [format "       %-22s %-6s %-16s %10s %10s %10s" port check target netlist model difference]
  foreach failure [lrange $failures 0 49] {
    puts $failure
  }
  if {[llength $failures] > 50} {
    puts "... [expr {[llength $failures] - 50}] more in $work/agreement_<corner>.txt"
  }
  puts "check_model_agreement: FAIL"
  exit 1
}
puts "check_model_agreement: PASS"
