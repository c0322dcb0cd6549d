# Where the hold buffers of the routed layout sit, by endpoint class, and how
# late the SRAM clock pins are against their launching flops at the fast corner
# Run from the repository root like the other layout checks (check_layout in tools/tools.mk);
# exits 1 on a missing input or a hold cell that fits no class.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
source $project_dir/flow/common.tcl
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
set def_file [setting_from_env CHECK_DEF $results_dir/5_route.def]
set cts_def_file [setting_from_env CTS_DEF $results_dir/4_cts.def]
set route_log_file [setting_from_env ROUTE_LOG $results_dir/5_route.log]
set table_file [setting_from_env HOLD_TABLE $results_dir/hold_buffers.txt]
set spef_dir [setting_from_env SPEF_DIR ""]
foreach path [list $def_file $cts_def_file $route_log_file] {
  need_file $path
}

# Every hold repair of the flow (clock tree, global route, extracted wires)
# names its buffers hold<N> from one counter, so N grows with the stage.
set hold_name {^hold([0-9]+)$}
set delay_masters sg13g2_dly*
set fast_scenes {func_fast shift_fast}
set arrival_scene func_fast

# Cells of the clock tree stage, by name
set stream [open $cts_def_file]
set cts_master {}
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
    dict set cts_master [string map {\\ ""} $name] $master
  }
}
close $stream
if {[dict size $cts_master] == 0} {
  fail "no components in $cts_def_file"
}

# Hold buffers of the routing stage, from its log. The flow's message FLW-0031
# comes after detailed routing, so the repairs ahead of it ran on the global
# routes and those after it on extracted wires.
set stream [open $route_log_file]
set route_inserted {global 0 extracted 0}
set route_phase global
set routed_seen 0
while {[gets $stream line] >= 0} {
  if {[string match {*FLW-0031*} $line]} {
    set route_phase extracted
    set routed_seen 1
  } elseif {[regexp {Inserted ([0-9]+) hold buffers} $line -> count]} {
    dict incr route_inserted $route_phase $count
  }
}
close $stream
if {!$routed_seen} {
  fail "$route_log_file has no line for the end of detailed routing (FLW-0031)"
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

# Stage of each cell
set stage_of {}
set route_cells {}
foreach entry [lsort -integer -index 0 $hold_cells] {
  set name [lindex $entry 1]
  if {[dict exists $cts_master $name]} {
    dict set stage_of $name cts
  } else {
    lappend route_cells $name
  }
}
set global_count [dict get $route_inserted global]
set extracted_count [dict get $route_inserted extracted]
if {[llength $route_cells] != $global_count + $extracted_count} {
  fail "[llength $route_cells] hold buffers are new after the clock tree, but $route_log_file inserted\
    $global_count on the global routes and $extracted_count on extracted wires"
}
foreach name [lrange $route_cells 0 [expr {$global_count - 1}]] {
  dict set stage_of $name global
}
foreach name [lrange $route_cells $global_count end] {
  dict set stage_of $name extracted
}
# Which of the two routing-stage repairs sized a cell is not in the DEFs.
foreach name $resized_cells {
  set key [string map {\\ ""} $name]
  set cts_cell [expr {[dict exists $cts_master $key] && [string match $delay_masters [dict get $cts_master $key]]}]
  dict set stage_of $name [expr {$cts_cell ? "cts" : "route"}]
}

# Timing
set ::clock_tree_built 1
read_modes

if {$spef_dir ne ""} {
  regexp {sg13g2_stdcell_(.+)\.lib$} [lindex $fast_libs 0] -> fast_corner
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set corner [expr {[string match *_fast $name] ? $fast_corner : $slow_corner}]
    set spef $spef_dir/$corner.spef
    need_file $spef
    read_spef -corner $name $spef
  }
} else {
  set_extraction_rules_file $extraction_rules
  extract_parasitics -for_timing
}
# The port delays count from the mean clock arrival, which needs the wires.
read_modes 1

proc port_group {name} {
  regsub {\[[0-9]+\]$} $name {} group
  return $group
}

# The SRAM instances read as memories, not as macros, in the timer
proc is_sram {inst} {
  expr {[get_property $inst is_memory] || [get_property $inst is_macro]}
}

proc pin_label {pin} {
  if {[get_property $pin is_port]} {
    return "port [port_group [get_full_name $pin]]"
  }
  set inst [get_property $pin instance]
  if {[is_sram $inst]} {
    return "SRAM [get_property $pin name]"
  }
  if {[get_property $inst is_sequential]} {
    return "register [get_property $pin name]"
  }
  return "[get_property $inst ref_name] [get_property $pin name]"
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

# Class of a hold path: {class detail}
proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_port [get_property $start is_port]
  set start_name [get_full_name $start]
  set finish_cell [expr {[get_property $finish is_port] ? "" : [get_property $finish instance]}]
  set finish_pin [get_property $finish name]
  set detail "[pin_label $start] to [pin_label $finish]"

  if {$finish_cell ne "" && [is_sram $finish_cell]} {
    return [list "SRAM inputs" $detail]
  }
  if {$start_port && [string match adc_* $start_name]} {
    return [list "ADC inputs" $detail]
  }
  if {$finish_pin in {SCD SCE} || ($start_port && [port_group $start_name] in [list scan_in $::scan_enable_port])} {
    return [list scan $detail]
  }
  set sync_first [expr {$finish_cell ne "" && [string match $::scan_sync_first [get_full_name $finish_cell]]}]
  set start_clock [clock_name [get_property $end startpoint_clock]]
  set finish_clock [clock_name [get_property $end endpoint_clock]]
  if {$sync_first || $start_clock ne $finish_clock || ($start_port && $start_name in {dsp_rst_n apb_rst_n})} {
    return [list crossings $detail]
  }
  if {!$start_port && $finish_cell ne "" && [get_property $finish_cell is_sequential]
      && [get_property [get_property $start instance] is_sequential]} {
    return [list "register to register" $detail]
  }
  return [list other $detail]
}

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
set classes {"SRAM inputs" "ADC inputs" "register to register" crossings scan other}
set counts {}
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
  set found {}
  foreach scene $fast_scenes {
    foreach end [find_timing_paths -through $output -path_delay min -scenes [get_scenes $scene] \
                   -sort_by_slack -group_path_count 50 -endpoint_path_count 1] {
      lassign [path_class $end] class detail
      set slack [get_property $end slack]
      dict set found $class 1
      if {$best eq "" || $slack < [lindex $best 2]} {
        set best [list $class $detail $slack $scene]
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
lappend lines "routes and extracted on extracted wires, the last two split in name order by the counts in"
lappend lines "$route_log_file. Delay cells are $delay_masters cells not named as hold buffers, which hold"
lappend lines "repair sized up; the DEFs do not tell which routing-stage repair sized them. Worst slack is"
lappend lines "the hold slack in ns with the cells in place, at the fast corner ([join $fast_scenes {, }])."
lappend lines ""
set row "%-22s %6s %6s %6s %9s   %6s %6s %6s   %7s  %s"
set header1 [format $row "" "hold" "" "" "" "delay" "" "" "worst" ""]
set header2 [format $row class buffers CTS global extracted cells CTS route slack scene]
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
    [count_of [list $class buffer cts]] [count_of [list $class buffer global]] [count_of [list $class buffer extracted]] \
    $resized [count_of [list $class resized cts]] [count_of [list $class resized route]] \
    $slack $scene]
}
lappend lines $rule
lappend lines [format $row total $total_buffers [expr {[llength $hold_cells] - [llength $route_cells]}] \
  $global_count $extracted_count $total_resized "" "" "" ""]
lappend lines ""
lappend lines "$mixed cells have hold paths of more than one class. $untimed have no timed hold path and are"
lappend lines "classed by the SRAM, scan or synchronizer pins they drive."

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
