# Read-back of one mode's (VIEW_MODE) timing models with the abstract, linked in a wrapper as the top will use them

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/views_common.tcl
set mode [view_mode]

read_lef $tech_lef
without_warnings {} read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  utl::error FLW 531 "$design.lef has no macro $design."
}

# Wrapper: the block with each signal pin on a top port of the same name
set pins {}
set buses {}
set bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  dict set pins $name $direction
  if {![regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus $name
    set bit ""
  }
  dict set buses $bus $direction
  dict lappend bits $bus $bit
}
set declarations {}
set connections {}
dict for {bus direction} $buses {
  set range ""
  if {[lindex [dict get $bits $bus] 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $bus]]:[tcl::mathfunc::min {*}[dict get $bits $bus]]\] "
  }
  lappend declarations "  $direction $range$bus;"
  lappend connections ".$bus\($bus\)"
}
set wrapper $views_dir/logs/${design}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $design u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
without_warnings {} read_verilog $wrapper

# Models of the mode at each corner
# A pin that no arc reaches is only a warning in the timer (STA-9716), so each
# model is checked below for the ports that the netlist times in the mode.
# Every model holds the same cell (STA-9719), and each scene takes its own.
set models {}
foreach corner [dict get $model_corners $mode] {
  set library ${design}_${mode}_$corner
  if {![file exists $views_dir/$library.lib]} {
    utl::error FLW 532 "No timing model $views_dir/$library.lib."
  }
  without_warnings {STA-9716|STA-9719} read_liberty $views_dir/$library.lib
  dict set models $library $corner
}
without_warnings {} link_design ${design}_wrapper

# Clocks, as the mode's constraints view creates them
set stream [open $views_dir/${design}_$mode.sdc]
set constraints [read $stream]
close $stream
set_mode $mode
foreach {line clock period port} [regexp -all -inline -line \
    {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $constraints] {
  create_clock -name $clock -period $period [get_ports $port]
}
if {[llength [all_clocks]] == 0} {
  utl::error FLW 533 "No clock on a port in ${design}_$mode.sdc."
}
set_propagated_clock [all_clocks]
dict for {library corner} $models {
  define_scene $library -mode $mode -liberty $library
}

set timed_file $views_dir/logs/timed_ports_${mode}_slow_1p08V_125C.txt
if {![file exists $timed_file]} {
  utl::error FLW 534 "No list of timed ports $timed_file; the netlist's read-back runs first."
}
set stream [open $timed_file]
set timed_ports [split [string trim [read $stream]] "\n"]
close $stream

# Pins and arcs of each model, and its clock-to-output delays in the wrapper
set arc_list {}
set late {}
set early {}
dict for {library corner} $models {
  set view $library.lib
  set cell [get_lib_cells -quiet $library/$design]
  if {[llength $cell] != 1} {
    finding "$view: no cell $design"
    continue
  }
  set model_pins {}
  foreach pin [get_lib_pins $library/$design/*] {
    dict set model_pins [get_name $pin] [get_property $pin direction]
  }
  if {[lsort -stride 2 $model_pins] ne [lsort -stride 2 $pins]} {
    finding "$view: pins or directions differ from $design.lef"
  }

  set roles {}
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    lappend arcs [list [[$arc_set from] name] [[$arc_set to] name] [$arc_set role]]
  }
  set arcs [lsort $arcs]
  if {$arc_list eq ""} {
    set arc_list $arcs
  } elseif {$arcs ne $arc_list} {
    finding "$view: its arcs differ from those of [lindex [dict keys $models] 0].lib"
  }
  set with_arcs [lsort -unique [concat [lsearch -all -inline -index 0 -subindices $arcs *] \
                                       [lsearch -all -inline -index 1 -subindices $arcs *]]]
  set bare [lmap pin [dict keys $model_pins] { expr {$pin in $with_arcs ? [continue] : $pin} }]
  set untimed [lmap port $timed_ports { expr {$port in $with_arcs ? [continue] : $port} }]
  if {[llength $untimed] > 0} {
    finding "$view: [llength $untimed] ports that the netlist times in $mode have no arc, such as [lrange $untimed 0 4]"
  }

  set arrivals {}
  foreach delay {max min} {
    set times {}
    foreach path [without_warnings {} find_timing_paths -unconstrained -to [all_outputs] -path_delay $delay \
                    -scenes $library -group_path_count 10000 -endpoint_path_count 1] {
      lappend times [get_property $path arrival]
    }
    if {[llength $times] == 0} {
      utl::error FLW 535 "$view: no path to an output."
    }
    lappend arrivals [tcl::mathfunc::$delay {*}$times]
  }
  lassign $arrivals latest earliest
  dict set late $corner $latest
  dict set early $corner $earliest
  view_summary $view "cell $design, [dict size $model_pins] pins as in $design.lef,\
    [llength $arcs] arc sets ([join [lmap {role count} $roles { string cat "$count $role" }] {, }]),\
    clock to output [format %.3f $earliest] to [format %.3f $latest] ns,\
    [llength $bare] pins without arcs ([join $bare { }])"
}

# The corners must come out in order. A model that took the slow corner's
# delays, as one written with several corners loaded can, fails here.
foreach {faster slower} {fast_1p32V_m40C typ_1p20V_25C typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C slow_1p08V_125C} {
  if {![dict exists $late $faster] || ![dict exists $late $slower]} {
    continue
  }
  foreach {side times} [list late $late early $early] {
    if {[dict get $times $faster] >= [dict get $times $slower]} {
      finding "${design}_${mode}_$faster.lib: $side clock-to-output [dict get $times $faster] ns, not below\
        [dict get $times $slower] ns at $slower"
    }
  }
}

end_of_checks
