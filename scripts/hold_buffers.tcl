# Where the hold buffers of the routed layout sit, by endpoint class, and how
# late the SRAM clock pins are against their launching flops at the fast corner
# Run from the repository root like the other layout checks (check_layout in tools/tools.mk);
# exits 1 on a missing input or a hold cell that fits no class.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
source $project_dir/flow/common.tcl
source $project_dir/flow/endpoint_class.tcl
set_thread_count 4
set start_time [clock seconds]

proc fail {text} {
  puts "HOLD FAIL: $text"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

# Inputs
set def_file [setting_from_env CHECK_DEF $results_dir/6_final.def]
set route_def_file [setting_from_env ROUTE_DEF $results_dir/5_route.def]
set cts_def_file [setting_from_env CTS_DEF $results_dir/4_cts.def]
set route_log_file [setting_from_env ROUTE_LOG $results_dir/5_route.log]
set eco_log_file [setting_from_env ECO_LOG $results_dir/6_eco.log]
set table_file [setting_from_env HOLD_TABLE $results_dir/hold_buffers.txt]
set spef_dir [setting_from_env SPEF_DIR ""]
foreach path [list $def_file $route_def_file $cts_def_file $route_log_file $eco_log_file] {
  need_file $path
}
if {$spef_dir eq ""} {
  fail "SPEF_DIR must name the folder of sign-off's parasitics"
}

# Every hold repair of the flow (clock tree, global route, ECO) names its
# buffers hold<N>.
set hold_name {^hold([0-9]+)$}
set delay_masters sg13g2_dly*
set fast_scenes {func_fast shift_fast}
set arrival_scene func_fast

# Cells of an earlier stage's DEF, by name
proc def_masters {path} {
  set stream [open $path]
  set masters {}
  set in_components 0
  while {[gets $stream line] >= 0} {
    if {!$in_components} {
      set in_components [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict set masters [string map {\\ ""} $name] $master
    }
  }
  close $stream
  if {[dict size $masters] == 0} {
    fail "no components in $path"
  }
  return $masters
}
set cts_master [def_masters $cts_def_file]
set route_master [def_masters $route_def_file]

# Hold buffers of the routing stage and of the ECO stage, from their logs
# A setup repair can insert hold buffers on its way and then take the whole
# repair back (RSZ-9930), so a command's buffers count only if it kept them.
proc inserted_hold_buffers {path} {
  set stream [open $path]
  set count 0
  set pending 0
  while {[gets $stream line] >= 0} {
    if {[regexp {Inserted ([0-9]+) hold buffers} $line -> inserted]} {
      incr pending $inserted
    } elseif {[string match {*RSZ-9930*} $line]} {
      set pending 0
    } elseif {[regexp {LPN-0001\] repair_timing:} $line]} {
      incr count $pending
      set pending 0
    }
  }
  close $stream
  return [expr {$count + $pending}]
}
set global_count [inserted_hold_buffers $route_log_file]
set eco_count [inserted_hold_buffers $eco_log_file]
set stream [open $eco_log_file]
set eco_log [read $stream]
close $stream
if {![regexp {FLW-004[25]} $eco_log]} {
  fail "$eco_log_file has no line for the end of the ECO's repair (FLW-0042 or FLW-0045)"
}

# Layout
read_layouts
read_corner_libraries
read_def $def_file
set block [ord::get_db_block]

# Hold buffers, and delay cells that hold repair sized up from other cells
set hold_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp $hold_name $name -> number]} {
    lappend hold_cells [list $number $name]
  } elseif {[string match $delay_masters $master]} {
    lappend resized_cells $name
  }
}
if {[llength $hold_cells] == 0} {
  fail "no cell of $def_file is named like a hold buffer ($hold_name)"
}

# Stage of each cell: in the clock tree stage's DEF, new in the routing
# stage's DEF, or new in the final one
set stage_of {}
set stage_counts {cts 0 global 0 eco 0}
foreach entry $hold_cells {
  set name [lindex $entry 1]
  set key [string map {\\ ""} $name]
  if {[dict exists $cts_master $key]} {
    set stage cts
  } elseif {[dict exists $route_master $key]} {
    set stage global
  } else {
    set stage eco
  }
  dict set stage_of $name $stage
  dict incr stage_counts $stage
}
foreach {stage count log} [list global $global_count $route_log_file eco $eco_count $eco_log_file] {
  if {[dict get $stage_counts $stage] != $count} {
    fail "[dict get $stage_counts $stage] hold buffers are new in the $stage stage's layout, but $log inserted $count"
  }
}
# Delay cells that a repair sized up, by the first DEF that has them as such
foreach name $resized_cells {
  set key [string map {\\ ""} $name]
  if {[dict exists $cts_master $key] && [string match $delay_masters [dict get $cts_master $key]]} {
    dict set stage_of $name cts
  } elseif {[dict exists $route_master $key] && [string match $delay_masters [dict get $route_master $key]]} {
    dict set stage_of $name global
  } else {
    dict set stage_of $name eco
  }
}

# Timing
set ::clock_tree_built 1
read_modes

regexp {sg13g2_stdcell_(.+)\.lib$} [lindex $fast_libs 0] -> fast_corner
foreach scene [get_scenes] {
  set name [get_name $scene]
  set corner [expr {[string match *_fast $name] ? $fast_corner : $slow_corner}]
  set spef $spef_dir/$corner.spef
  need_file $spef
  read_spef -corner $name $spef
}
# The port delays count from the mean clock arrival, which needs the wires.
read_modes 1

# Pins that a cell's output reaches through buffers and delay cells
proc served_pins {inst} {
  set found {}
  set front [list $inst]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {[dict exists $seen [$load_inst getName]]} {
            continue
          }
          dict set seen [$load_inst getName] 1
          if {[regexp {^sg13g2_(buf|dly)} [[$load_inst getMaster] getName]]} {
            lappend next $load_inst
          } else {
            lappend found [list [$load_inst getName] [[$load getMTerm] getName] [[$load_inst getMaster] isBlock]]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend found [list "" [$bterm getName] 0]
        }
      }
    }
    set front $next
  }
  return $found
}

# Class of a cell without a timed hold path, from the pins it serves
proc served_class {inst} {
  set classes {}
  foreach entry [served_pins $inst] {
    lassign $entry cell pin is_macro
    if {$is_macro} {
      dict set classes "SRAM inputs" "SRAM $pin (untimed)"
    } elseif {$pin in {SCD SCE}} {
      dict set classes scan "register $pin (untimed)"
    } elseif {$cell ne "" && [string match $::scan_sync_first [string map {\\ ""} $cell]]} {
      dict set classes crossings "synchronizer first stage (untimed)"
    }
  }
  if {[dict size $classes] == 1} {
    return [list [lindex [dict keys $classes] 0] [lindex [dict values $classes] 0]]
  }
  return {}
}

# Early and late rise arrival of the clock at a pin, as report_arrival gives them
proc clock_arrival {pin} {
  if {[dict exists $::arrival_cache $pin]} {
    return [dict get $::arrival_cache $pin]
  }
  with_output_to_variable text [list report_arrival -scene $::arrival_scene -digits 6 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    fail "no clock arrival at [get_full_name $pin]: $text"
  }
  dict set ::arrival_cache $pin [list $early $late]
  return [list $early $late]
}
set arrival_cache {}

proc register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Classes
set classes $endpoint_classes
set counts {}
set spare_ends 0
set worst {}
set details {}
set mixed 0
set untimed 0
set unclassified {}
set sram_pairs {}
set sram_need {}
foreach name [concat [lmap entry $hold_cells { lindex $entry 1 }] $resized_cells] {
  set inst [$block findInst $name]
  set output ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output"} {
      set output $pin
    }
  }
  if {$output eq ""} {
    fail "$name ([[$inst getMaster] getName]) has no output pin"
  }

  set best {}
  set best_end ""
  set found {}
  foreach scene $fast_scenes {
    foreach end [find_timing_paths -through $output -path_delay min -scenes [get_scenes $scene] \
                   -sort_by_slack -group_path_count 50 -endpoint_path_count 1] {
      lassign [path_class $end] class detail
      set slack [get_property $end slack]
      dict set found $class 1
      if {$best eq "" || $slack < [lindex $best 2]} {
        set best [list $class $detail $slack $scene]
        set best_end $end
      }
      if {$class eq "SRAM inputs"} {
        set launch [register_clock_pin [get_property [get_property $end startpoint] instance]]
        if {$launch ne "" && ![get_property [get_property $end startpoint] is_port]} {
          dict set sram_pairs [list [get_full_name $launch] [get_full_name [get_property $end endpoint_clock_pin]]] \
            [list $launch [get_property $end endpoint_clock_pin]]
        }
        if {$scene eq $arrival_scene} {
          set macro_clock [get_property $end endpoint_clock_pin]
          dict lappend sram_need [get_full_name [get_property $macro_clock instance]] \
            [expr {[get_property $end required] - [lindex [clock_arrival $macro_clock] 1]}]
        }
      }
    }
  }
  if {[dict size $found] > 1} {
    incr mixed
  }
  if {$best eq ""} {
    set fallback [served_class $inst]
    if {$fallback eq ""} {
      lappend unclassified "$name ([[$inst getMaster] getName])"
      set best {unclassified "" "" ""}
    } else {
      incr untimed
      set best [list {*}$fallback "" ""]
    }
  }

  lassign $best class detail slack scene
  if {[string match "* to register *" $detail] && [info exists best_end] && $best_end ne ""
      && [string match "$::spare_prefix*" [get_full_name [get_property [get_property $best_end endpoint] instance]]]} {
    incr spare_ends
  }
  set kind [expr {[regexp $hold_name $name] ? "buffer" : "resized"}]
  dict incr counts [list $class $kind]
  dict incr counts [list $class $kind [dict get $stage_of $name]]
  if {$slack ne "" && (![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0])} {
    dict set worst $class [list $slack $scene]
  }
  if {$class eq "other"} {
    dict incr details $detail
  }
}

# SRAM clock pins against their launching flops
set sram_rows {}
set all_gaps {}
dict for {key pair} $sram_pairs {
  lassign $pair launch macro_clock
  set gap [expr {[lindex [clock_arrival $macro_clock] 0] - [lindex [clock_arrival $launch] 0]}]
  set macro [get_full_name [get_property $macro_clock instance]]
  dict lappend sram_rows $macro $gap
  lappend all_gaps $gap
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc mean_text {values} {
  if {[llength $values] == 0} {
    return -
  }
  format %.3f [mean $values]
}

proc gap_stats {gaps} {
  format "%5d  %7.3f  %7.3f  %7.3f  %5d" [llength $gaps] [tcl::mathfunc::min {*}$gaps] [mean $gaps] \
    [tcl::mathfunc::max {*}$gaps] [llength [lmap gap $gaps { if {$gap <= 0} continue; set gap }]]
}

proc count_of {key} {
  expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}
}

# Table
set lines {}
lappend lines "Hold buffers of $def_file by endpoint class"
lappend lines "Each cell counts once, in the class of its worst hold path. The columns give the repair that"
lappend lines "added it: CTS after the clock tree (the cell is in $cts_def_file), global on the global"
lappend lines "routes (new in $route_def_file) and ECO on sign-off's parasitics (new in the final layout),"
lappend lines "each count equal to the repairs' own in $route_log_file and $eco_log_file. Delay cells"
lappend lines "are $delay_masters cells not named as hold buffers, which hold repair sized up, by the first"
lappend lines "DEF that has them as delay cells. Worst slack is the hold slack in ns with the cells in place,"
lappend lines "at the fast corner ([join $fast_scenes {, }]), on sign-off's parasitics in $spef_dir."
lappend lines ""
set row "%-22s %6s %6s %6s %6s   %6s %6s %6s %6s   %7s  %s"
set header1 [format $row "" "hold" "" "" "" "delay" "" "" "" "worst" ""]
set header2 [format $row class buffers CTS global ECO cells CTS global ECO slack scene]
set rule [string repeat - [string length $header2]]
lappend lines $header1 $header2 $rule
set total_buffers 0
set total_resized 0
if {[llength $unclassified] > 0} {
  lappend classes unclassified
}
foreach class $classes {
  set buffers [count_of [list $class buffer]]
  set resized [count_of [list $class resized]]
  incr total_buffers $buffers
  incr total_resized $resized
  set slack -
  set scene ""
  if {[dict exists $worst $class]} {
    lassign [dict get $worst $class] slack scene
    set slack [format %.3f $slack]
  }
  lappend lines [format $row $class $buffers \
    [count_of [list $class buffer cts]] [count_of [list $class buffer global]] [count_of [list $class buffer eco]] \
    $resized [count_of [list $class resized cts]] [count_of [list $class resized global]] \
    [count_of [list $class resized eco]] $slack $scene]
}
lappend lines $rule
lappend lines [format $row total $total_buffers [dict get $stage_counts cts] \
  $global_count $eco_count $total_resized "" "" "" "" ""]
lappend lines ""
lappend lines "$mixed cells have hold paths of more than one class. $untimed have no timed hold path and are"
lappend lines "classed by the SRAM, scan or synchronizer pins they drive. $spare_ends cells have their worst path"
lappend lines "at a spare flop ($::spare_prefix*)."

if {[dict size $details] > 0} {
  lappend lines ""
  lappend lines "Other, by worst path:"
  foreach {detail count} [lsort -stride 2 -index 1 -integer -decreasing $details] {
    lappend lines [format "  %5d  %s" $count $detail]
  }
}

lappend lines ""
lappend lines "SRAM clock pins against the clock pins of the flops that launch their hold-buffered inputs,"
lappend lines "early rise arrival at $arrival_scene in ns, macro minus flop. Later counts the pairs where the macro is"
lappend lines "clocked later. Hold need is the mean of required time less the macro's late clock arrival"
lappend lines "(library hold time, uncertainty and pessimism removal) over the SRAM-class paths at $arrival_scene."
set header [format "%-34s %5s  %7s  %7s  %7s  %5s  %9s" macro pairs min mean max later "hold need"]
lappend lines $header
lappend lines [string repeat - [string length $header]]
foreach macro [lsort [dict keys $sram_rows]] {
  set need [expr {[dict exists $sram_need $macro] ? [dict get $sram_need $macro] : {}}]
  lappend lines [format "%-34s %s  %9s" $macro [gap_stats [dict get $sram_rows $macro]] [mean_text $need]]
}
if {[llength $all_gaps] > 0} {
  lappend lines [format "%-34s %s  %9s" all [gap_stats $all_gaps] [mean_text [concat {*}[dict values $sram_need]]]]
}

if {[llength $unclassified] > 0} {
  lappend lines ""
  lappend lines "Unclassified ([llength $unclassified]): [join [lrange $unclassified 0 19] {, }]"
}
lappend lines ""
lappend lines "Run time [expr {[clock seconds] - $start_time}] s"

set lines [lmap line $lines { string trimright [string map [list $project_dir/ ""] $line] }]
file mkdir [file dirname $table_file]
set stream [open $table_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]

if {[llength $unclassified] > 0} {
  fail "[llength $unclassified] hold cells reach no timed endpoint and drive no SRAM, scan or synchronizer pin"
}
if {[dict size $worst] == 0} {
  fail "no hold cell has a timed hold path at [join $fast_scenes { or }]"
}
