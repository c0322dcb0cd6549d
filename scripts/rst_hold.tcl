# Hold at every endpoint and on the dsp_rst_n paths, with the clock arrival of every
# dsp_clk register, on the routing stage's view (global routes) or on sign-off's parasitics
# Run from the repository root. FLOW_OUT must name a scratch folder, because the
# hand-off modes write their undriven SDC copies there.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
source $project_dir/flow/common.tcl
source $project_dir/flow/endpoint_class.tcl
set_thread_count [setting_from_env FLOW_THREADS 4]

proc fail {text} {
  puts "RST HOLD FAIL: $text"
  exit 1
}

# Inputs
set layout [setting_from_env HOLD_LAYOUT ""]
set view [setting_from_env HOLD_VIEW global]
set spef_dir [setting_from_env HOLD_SPEF ""]
set out_prefix [setting_from_env HOLD_PREFIX ""]
set corners [setting_from_env HOLD_CORNERS {slow fast}]
set handoff_corners [setting_from_env HOLD_HANDOFF fast]
if {$handoff_corners eq "none"} {
  set handoff_corners {}
}
if {$layout eq "" || $out_prefix eq ""} {
  fail "HOLD_LAYOUT and HOLD_PREFIX must be set"
}
if {![file isfile $layout]} {
  fail "no file $layout"
}
if {[file normalize $results_dir] eq [file normalize $project_dir/build/txdfe]} {
  fail "FLOW_OUT must name a scratch folder, not the build folder"
}
if {$view ni {global signoff}} {
  fail "HOLD_VIEW is global or signoff, not $view"
}

# Layout and modes, in the order of the routing stage or of the ECO stage
read_corner_libraries
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_layouts
  read_def $layout
}
set ::clock_tree_built 1
read_modes 0 $corners $handoff_corners
source $rc_file

if {$view eq "global"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $results_dir/congestion.rpt
  estimate_parasitics -global_routing
} else {
  if {![file isdirectory $spef_dir]} {
    fail "no folder $spef_dir"
  }
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set corner [set [lindex [split $name _] end]_corner]
    set spef $spef_dir/$corner.spef
    if {![file isfile $spef]} {
      fail "no file $spef"
    }
    read_spef -corner $name $spef
  }
  read_modes 1 $corners $handoff_corners
  report_parasitic_annotation
}
report_scenes

# Clock arrival of every register at every scene, midway between early and late, as
# the constraints' mean-arrival helper takes it. dsp_rst_n has input delays on both
# clocks, so both trees count.
set stream [open ${out_prefix}_arrivals.tsv w]
puts $stream [join {clock scene pin arrival} \t]
foreach clock {dsp_clk apb_clk} {
  set arrivals [::clock_arrival::sinks $clock]
  if {[dict size $arrivals] == 0} {
    fail "no $clock register arrival"
  }
  dict for {scene pins} $arrivals {
    dict for {pin time} $pins {
      puts $stream [join [list $clock $scene [get_full_name $pin] [format %.5f $time]] \t]
    }
  }
}
close $stream

# The registers the helper would take as reference now, which may differ from the
# ones the constraints took when they were read
set stream [open ${out_prefix}_reference.tsv w]
foreach clock {dsp_clk apb_clk} {
  puts $stream [join [list $clock [get_full_name [lindex [at_mean_arrival $clock] end]]] \t]
}
close $stream

set hold_name {^hold([0-9]+)$}
set delay_masters sg13g2_dly*

# Delay of the hold cells along a path
proc hold_delay {end} {
  set delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set inst ""
    set master ""
    if {![get_property $pin is_port]} {
      set cell [get_property $pin instance]
      set inst [get_full_name $cell]
      set master [get_property $cell ref_name]
    }
    set hold [expr {$inst ne "" && ([regexp $::hold_name $inst] || [string match $::delay_masters $master])}]
    if {$hold && $previous ne "" && $inst eq [lindex $previous 0]} {
      set delay [expr {$delay + [get_property $point arrival] - [lindex $previous 1]}]
    }
    set previous [list $inst [get_property $point arrival]]
  }
  return $delay
}

# Worst hold path of every endpoint at every scene
set stream [open ${out_prefix}_ends.tsv w]
puts $stream [join {scene endpoint slack startpoint class} \t]
foreach scene [get_scenes] {
  set count 0
  foreach end [find_timing_paths -path_delay min -scenes $scene -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    puts $stream [join [list [get_name $scene] [get_full_name [get_property $end endpoint]] \
                          [format %.5f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
                          [lindex [path_class $end] 0]] \t]
    incr count
  }
  if {$count == 0} {
    fail "no hold path at [get_name $scene]"
  }
  puts "RST HOLD: [get_name $scene] $count endpoints"
}
close $stream

# Hold paths from dsp_rst_n in the shift scenes, where the port is data: a few per
# endpoint, so that the paths launched on each clock's reference show up
set stream [open ${out_prefix}_rst.tsv w]
puts $stream [join {scene endpoint launch_clock slack launch arrival required hold_delay capture_clock_pin} \t]
foreach scene [get_scenes shift_*] {
  set count 0
  foreach end [find_timing_paths -from [get_ports dsp_rst_n] -path_delay min -scenes $scene \
                 -group_path_count 1000000 -endpoint_path_count 4] {
    set points [get_property $end points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set clock_pin [get_property $end endpoint_clock_pin]
    puts $stream [join [list [get_name $scene] [get_full_name [get_property $end endpoint]] \
                          [clock_name [get_property $end startpoint_clock]] [format %.5f [get_property $end slack]] \
                          [format %.5f [get_property $first arrival]] [format %.5f [get_property $last arrival]] \
                          [format %.5f [get_property $last required]] [format %.5f [hold_delay $end]] \
                          [expr {$clock_pin eq "" || $clock_pin eq "NULL" ? "-" : [get_full_name $clock_pin]}]] \t]
    incr count
  }
  if {$count == 0} {
    fail "no hold path from dsp_rst_n at [get_name $scene]"
  }
  puts "RST HOLD: [get_name $scene] $count dsp_rst_n endpoints"
}
close $stream

# One path in full, for the reference's part in the launch time
set worst [lindex [find_timing_paths -from [get_ports dsp_rst_n] -path_delay min \
                     -scenes [lindex [get_scenes shift_*fast] end] -sort_by_slack] 0]
if {$worst ne ""} {
  report_checks -from [get_ports dsp_rst_n] -to [get_property $worst endpoint] -path_delay min \
    -scenes [lindex [get_scenes shift_*fast] end] -format full_clock_expanded -digits 4
}
puts "RST HOLD done"
