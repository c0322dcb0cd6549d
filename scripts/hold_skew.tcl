# Register-to-register hold paths through the hold buffers of a routed layout, with
# their clock arrivals at launch and capture at the fast and the slow corner
# Run from the repository root like the other layout checks; exits 1 on a missing
# input or a path it can't read.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
source $project_dir/flow/common.tcl
source $project_dir/flow/endpoint_class.tcl
set_thread_count [setting_from_env FLOW_THREADS 4]

proc fail {text} {
  puts "HOLD SKEW FAIL: $text"
  exit 1
}

# Inputs
set def_file [setting_from_env SKEW_DEF $results_dir/6_final.def]
set spef_dir [setting_from_env SPEF_DIR $project_dir/build/signoff/txdfe/parasitics]
set table_file [setting_from_env SKEW_TABLE $results_dir/hold_skew.tsv]
set path_count [setting_from_env SKEW_PATHS 50]
if {![file isfile $def_file]} {
  fail "no file $def_file"
}

set hold_name {^hold([0-9]+)$}
set delay_masters sg13g2_dly*
set fast_scenes {func_fast shift_fast}
set timed_scenes {func_fast func_slow}

# Layout and timing, sign-off's parasitics at every scene
read_layouts
read_corner_libraries
read_def $def_file
set ::clock_tree_built 1
read_modes
regexp {sg13g2_stdcell_(.+)\.lib$} [lindex $fast_libs 0] -> fast_corner
foreach scene [get_scenes] {
  set name [get_name $scene]
  set corner [expr {[string match *_fast $name] ? $fast_corner : $slow_corner}]
  set spef $spef_dir/$corner.spef
  if {![file isfile $spef]} {
    fail "no file $spef"
  }
  read_spef -corner $name $spef
}
read_modes 1

# Hold cells as the hold-buffer table finds them
set block [ord::get_db_block]
set hold_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp $hold_name $name]} {
    lappend hold_cells [list $name buffer $master]
  } elseif {[string match $delay_masters $master]} {
    lappend hold_cells [list $name "delay cell" $master]
  }
}
if {[llength $hold_cells] == 0} {
  fail "no hold cell in $def_file"
}
set hold_set {}
foreach entry $hold_cells {
  dict set hold_set [lindex $entry 0] 1
}

proc output_pin {name} {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  fail "$name has no output pin"
}

proc register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  fail "[get_full_name $inst] has no clock pin"
}

# Early and late rise arrival of the clock at a pin in one scene
set arrival_cache {}
proc clock_arrival {pin scene} {
  set key [list [get_full_name $pin] $scene]
  if {[dict exists $::arrival_cache $key]} {
    return [dict get $::arrival_cache $key]
  }
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    fail "no clock arrival at [lindex $key 0] in $scene: $text"
  }
  dict set ::arrival_cache $key [list $early $late]
  return [list $early $late]
}

# Delay of the hold cells along a path: each cell's output arrival less its input's
proc hold_delay {end} {
  set delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set inst [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
    if {$previous ne "" && $inst ne "" && $inst eq [lindex $previous 0]
        && [dict exists $::hold_set $inst]} {
      set delay [expr {$delay + [get_property $point arrival] - [lindex $previous 1]}]
    }
    set previous [list $inst [get_property $point arrival]]
  }
  return $delay
}

# Each cell's class by its worst hold path at the fast scenes, as in the table
set rows {}
set counts {}
foreach entry $hold_cells {
  lassign $entry name kind master
  set output [output_pin $name]
  set best {}
  foreach scene $fast_scenes {
    foreach end [find_timing_paths -through $output -path_delay min -scenes [get_scenes $scene] \
                   -sort_by_slack -group_path_count $path_count -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$best eq "" || $slack < [lindex $best 1]} {
        set best [list [lindex [path_class $end] 0] $slack $scene]
      }
    }
  }
  if {$best eq ""} {
    dict incr counts [list untimed $kind]
    continue
  }
  lassign $best class worst worst_scene
  dict incr counts [list $class $kind]
  if {$class ne "register to register"} {
    continue
  }

  # Every register-to-register path through the cell in func mode, worst first
  set rank 0
  foreach end [find_timing_paths -through $output -path_delay min -scenes [get_scenes func_fast] \
                 -sort_by_slack -group_path_count $path_count -endpoint_path_count 1] {
    if {[lindex [path_class $end] 0] ne "register to register"} {
      continue
    }
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set launch [register_clock_pin [get_property $start instance]]
    set capture [get_property $end endpoint_clock_pin]
    set slow_ends [find_timing_paths -from $start -through $output -to $finish -path_delay min \
                     -scenes [get_scenes func_slow]]
    if {[llength $slow_ends] == 0} {
      fail "no func_slow hold path from [get_full_name $start] through $name to [get_full_name $finish]"
    }
    set slow_end [lindex $slow_ends 0]
    set row [list $name $kind $master [incr rank] $worst_scene [format %.4f $worst] \
               [get_full_name [get_property $start instance]] [get_full_name [get_property $finish instance]] \
               [get_property $finish name] \
               [format %.4f [get_property $end slack]] [format %.4f [get_property $slow_end slack]] \
               [format %.4f [hold_delay $end]] [format %.4f [hold_delay $slow_end]]]
    foreach scene $timed_scenes {
      foreach pin [list $launch $capture] {
        lappend row {*}[lmap value [clock_arrival $pin $scene] { format %.4f $value }]
      }
    }
    lappend rows [join $row \t]
  }
  if {$rank == 0} {
    fail "$name: worst path is register to register at $worst_scene, but none is at func_fast"
  }
}

# Table
set header {cell kind master rank worst_scene worst_slack launch capture capture_pin
  slack_fast slack_slow hold_delay_fast hold_delay_slow
  launch_fast_early launch_fast_late capture_fast_early capture_fast_late
  launch_slow_early launch_slow_late capture_slow_early capture_slow_late}
file mkdir [file dirname $table_file]
set stream [open $table_file w]
puts $stream [join $header \t]
puts $stream [join $rows \n]
close $stream

foreach key [lsort [dict keys $counts]] {
  puts [format "HOLD SKEW: %-24s %-10s %5d" {*}$key [dict get $counts $key]]
}
puts "HOLD SKEW: [llength $rows] register-to-register paths to $table_file"
