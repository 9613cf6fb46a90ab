source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl

proc give_up {message} {
  puts "check_clocks: $message"
  puts "check_clocks: FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs
set database [setting CLOCK_CHECK_ODB build/sgs/final.odb]
set corner [setting CLOCK_CHECK_CORNER ss]
set spef [setting CLOCK_CHECK_SPEF ""]
set sdc constraints/sgs_func.sdc

set corner_tags {ss _SS_ tt _TT_ ff _FF_}
if {![dict exists $corner_tags $corner]} {
  give_up "corner $corner is not one of ss, tt and ff"
}

# every threshold flavour, since the tree and repair may take any of them
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach lib [concat $stdcell_libs [list $sequential_lib]] {
    set lib [string map [list _LVT_ _${flavour}_] [string map [list _SS_ [dict get $corner_tags $corner]] $lib]]
    if {[string first [dict get $corner_tags $corner] $lib] < 0} {
      give_up "[file tail $lib] is not a $corner library"
    }
    lappend libs $lib
  }
}

# the SRAMs have a typical view only, which every corner reads
lappend libs {*}$macro_libs

foreach file [concat $libs [list $database $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    give_up "$file can't be read"
  }
}

# design and constraints
define_corners $corner
foreach lib $libs {
  read_liberty $lib
}
if {[catch {read_db $database} message]} {
  give_up "read_db $database failed: $message"
}
set block [ord::get_db_block]

# a cell without a timing view would drop out of the clock network unseen
set checked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $checked $name]} continue
  dict set checked $name 1
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set logic 1
    }
  }
  if {$logic && [get_lib_cells -quiet */$name] eq ""} {
    give_up "master $name has no Liberty view at the $corner corner"
  }
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "read_sdc $sdc failed: $message"
}

# parasitics
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    give_up "read_spef $spef failed: $message"
  }
  set source "SPEF $spef"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing
    set source "global route estimate"
  } else {
    # the tree was built against M5 clock wires
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate"
  }
}

# every driven net must be annotated
# the tree builder's dummy loads drive no net, so the report lists them too
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set net [sta::sta_to_db_net $net]
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  }
  lappend unannotated $name
}
if {[llength $unannotated]} {
  give_up "the $source leaves [llength $unannotated] driven nets without parasitics, for example [join [lrange $unannotated 0 4] ", "]"
}

# late arrival of the rising clock at a sink, with the SDC's derates
proc late_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set arrivals {}
set sink_cells {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set sink_cells [[sta::sta_to_db_inst [$pin instance]] getName] 1
  set found [late_arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked $name
  }
  dict for {clock time} $found {
    dict set arrivals $clock $name $time
  }
}

set failures {}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register and macro clock pins have no propagated clock arrival, for example [join [lrange $unclocked 0 4] ", "]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $sink_cells [$inst getName]]} {
    lappend failures "macro [$inst getName] has no clock pin among the sinks"
  }
}

# port registers: reached from a data input or driving an output through logic alone
# the resets are asynchronous and scan_en is held at 0, so they start no port path
set held {clk ring_clk rst_n ring_rst_n scan_en}
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $held} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set name [get_full_name $pin]
  set separator [string last / $name]
  if {$separator > 0} {
    dict set port_registers [string range $name 0 [expr {$separator - 1}]] 1
  }
}

# spread per clock
# the limits are the slow corner's, and the faster corners are held to them too
set insertion_limit 350.0
set skew_limit 80.0
set port_limit 40.0
puts ""
puts "clock arrivals at $corner, $source, $database"
puts [format "%-9s %6s %8s %8s %8s %8s %9s %8s" clock pins min max mean spread "port regs" offset]
foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    lappend failures "$clock reaches no register or macro"
    continue
  }
  set times [dict get $arrivals $clock]
  set values [dict values $times]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $times] 0]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset 0.0
  set worst ""
  set count 0
  dict for {name time} $times {
    if {![dict exists $port_registers [regsub {/[^/]*$} $name ""]]} continue
    incr count
    if {abs($time - $mean) >= $offset} {
      set offset [expr {abs($time - $mean)}]
      set worst $name
    }
  }
  puts [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f %9d %8.1f" \
    $clock [llength $values] $low $high $mean [expr {$high - $low}] $count $offset]

  if {$high > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps is above %.0f ps at %s" $clock $high $insertion_limit $latest]
  }
  if {$high - $low > $skew_limit} {
    lappend failures [format "%s skew %.1f ps is above %.0f ps" $clock [expr {$high - $low}] $skew_limit]
  }
  if {$clock eq "clk" && $count == 0} {
    lappend failures "clk has no port registers"
  }
  if {$clock eq "clk" && $offset > $port_limit} {
    lappend failures [format "port register %s lies %.1f ps from the clk mean, above %.0f ps" $worst $offset $port_limit]
  }
}
puts ""

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_clocks: FAIL"
  exit 1
}
puts "check_clocks: PASS"
