# The DAC outputs' setup paths of a routed layout, piece by piece
# Run from the repository root like the other layout checks with TRACE_DEF,
# TRACE_SPEF_DIR and TRACE_OUT; exits 1 with a FAIL line on a bad input.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
source $project_dir/flow/common.tcl
set_thread_count [setting_from_env FLOW_THREADS 4]

proc fail {text} {
  puts "DAC TRACE FAIL: $text"
  exit 1
}

# Inputs
set layout [setting_from_env TRACE_DEF ""]
set spef_dir [setting_from_env TRACE_SPEF_DIR ""]
set out_file [setting_from_env TRACE_OUT ""]
if {$layout eq "" || $spef_dir eq "" || $out_file eq ""} {
  fail "TRACE_DEF, TRACE_SPEF_DIR and TRACE_OUT must name the routed DEF or ODB, its SPEF folder and the report"
}
if {![file isfile $layout]} {
  fail "no layout $layout"
}
set role [setting_from_env TRACE_CORNER slow]
if {$role ni {slow typ fast}} {
  fail "TRACE_CORNER is $role, not slow, typ or fast"
}
set corner [set ${role}_corner]
set spef ""
foreach candidate [list $spef_dir/${design}_$corner.spef $spef_dir/$corner.spef] {
  if {[file isfile $candidate]} {
    set spef $candidate
    break
  }
}
if {$spef eq ""} {
  fail "no parasitics for $corner in $spef_dir (${design}_$corner.spef or $corner.spef)"
}
set port_patterns [setting_from_env TRACE_PORTS {dac_i* dac_q*}]
set detail_count [setting_from_env TRACE_DETAIL 3]
set clock_name dsp_clk
set gate_masters {sg13g2_lgcp_* sg13g2_slgcp_*}

# Layout and timing, one corner a session as sign-off times it, so that the
# mean arrival is this corner's alone
read_corner_libraries
if {$role eq "typ"} {
  foreach lib $typ_libs {
    read_liberty $lib
  }
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_layouts
  read_def $layout
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_modes 0 [list $role]
source $rc_file
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $spef
}
read_modes 1 [list $role]

# Drivers without parasitics count unless they drive nothing: an input
# port that nothing reads, or a spare gate's open output.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers} $annotation -> unannotated listed partial]} {
  fail "no count in the parasitic annotation report:\n$annotation"
}
set missing {}
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [catch {get_full_name $net}] || ([llength [get_pins -quiet -of_objects $net]] == 1
                                          && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      continue
    }
  }
  lappend missing $name
}
if {[llength $missing] > 0 || $partial > 0} {
  fail "[llength $missing] drivers and $partial partly without parasitics from $spef, such as [lrange $missing 0 4]"
}

set setup_scene func_$role
set ports [get_ports -quiet $port_patterns]
if {[llength $ports] == 0} {
  fail "no port matches $port_patterns"
}

# Report parsing
# A point line: fanout and capacitance on output pins only, then slew, delay,
# time, edge, pin and cell (or in/out for a port).
set point_line {^\s*(?:(\d+)\s+([-0-9.]+)\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([\^v])\s+(\S+)(?:\s+\(([^)]+)\))?\s*$}

proc path_text {port scene delay} {
  with_output_to_variable text [list report_checks -to $port -path_delay $delay -scenes [get_scenes $scene] \
    -format full_clock_expanded -fields {slew capacitance fanout input_pins} -digits 4]
  return $text
}

proc parse_path {text register} {
  set points {}
  set budget {}
  set part launch
  foreach line [split $text "\n"] {
    if {$part eq "launch" && [regexp $::point_line $line -> fanout cap slew delay time edge pin cell]} {
      lappend points [dict create fanout $fanout cap $cap slew $slew delay $delay time $time edge $edge pin $pin cell $cell]
    } elseif {$part eq "launch" && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
      dict set budget arrival $time
      set part capture
    } elseif {$part eq "capture" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(.*\S)\s*$} $line -> delay time what]} {
      switch -glob -- $what {
        "clock * edge)" { dict set budget period $delay }
        "clock network delay*" { dict set budget {network delay} $delay }
        "clock uncertainty" { dict set budget uncertainty $delay }
        "clock reconvergence pessimism" { dict set budget {reconvergence pessimism} $delay }
        "output external delay" { dict set budget {output external delay} $delay }
      }
    } elseif {$part eq "capture" && [regexp {^\s*([-0-9.]+)\s+data required time} $line -> time]} {
      dict set budget required $time
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} {
      dict set budget slack $value
      set part done
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock source latency} $line -> delay]} {
      dict set budget source $delay
    }
  }
  foreach key {arrival required slack period source} {
    if {![dict exists $budget $key]} {
      fail "the report has no '$key' line:\n$text"
    }
  }
  set clock_end -1
  foreach point $points {
    incr clock_end
    if {[string first "$register/" [dict get $point pin]] == 0 && [dict get $point fanout] eq ""} {
      break
    }
  }
  if {$clock_end < 1 || $clock_end + 2 >= [llength $points]} {
    fail "no clock pin of $register in the path:\n$text"
  }
  return [list [lrange $points 0 $clock_end] [lrange $points [expr {$clock_end + 1}] end] $budget]
}

proc instance_of {pin} {
  set slash [string last / $pin]
  return [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
}

proc is_gate {cell} {
  foreach pattern $::gate_masters {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Clock path in segments: the pin, each clock gate with its input wire, and
# the buffers (with their wires) ahead of each gate and of the register
proc clock_segments {points} {
  set port [lindex $points 0]
  set segments [list [list "dsp_clk pin and driver" [dict get $port delay] [dict get $port cell] 0]]
  set cells 0.0
  set wires 0.0
  set tree 0.0
  set tree_cells {}
  set pending 0.0
  foreach point [lrange $points 1 end] {
    set delay [dict get $point delay]
    if {[dict get $point fanout] eq ""} {
      set pending $delay
      set wires [expr {$wires + $delay}]
      continue
    }
    set cells [expr {$cells + $delay}]
    set inst [instance_of [dict get $point pin]]
    if {[is_gate [dict get $point cell]]} {
      lappend segments [list "clock buffers to $inst" $tree [join $tree_cells " "] [llength $tree_cells]]
      lappend segments [list "clock gate $inst" [expr {$pending + $delay}] [dict get $point cell] 1]
      set tree 0.0
      set tree_cells {}
    } else {
      set tree [expr {$tree + $pending + $delay}]
      lappend tree_cells [dict get $point cell]
    }
    set pending 0.0
  }
  lappend segments [list "clock buffers to register" [expr {$tree + $pending}] [join $tree_cells " "] [llength $tree_cells]]
  return [list $segments $cells $wires]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc inst_center {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the layout"
  }
  center [$inst getBBox]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Clock arrival at every register
# Rising-edge registers of the clock, midway between early and late, without
# the macros and the clock gates, as the SDC's mean arrival takes them
proc latency_of {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {[regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set latencies {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  set clocked_output 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set clocked_output 1
    }
  }
  if {$clocked_output} {
    continue
  }
  set latency [latency_of $pin $setup_scene]
  if {$latency ne ""} {
    dict set latencies [get_full_name $cell] $latency
  }
}
if {[dict size $latencies] == 0} {
  fail "no register has a $clock_name arrival in $setup_scene"
}
set all_values [dict values $latencies]
set mean_arrival [mean $all_values]
set sdc_mean ""
if {[info commands mean_clock_arrival] ne ""} {
  set sdc_mean [mean_clock_arrival $clock_name $setup_scene]
}

# Each port's worst setup path
set rows {}
set traces {}
foreach port $ports {
  set name [get_full_name $port]
  set ends [find_timing_paths -to $port -path_delay max -scenes [get_scenes $setup_scene]]
  if {[llength $ends] == 0} {
    fail "no setup path to $name in $setup_scene"
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set register [get_full_name [get_property $start instance]]
  set text [path_text $port $setup_scene max]
  lassign [parse_path $text $register] clock_points data_points budget
  if {abs([dict get $budget slack] - [get_property $end slack]) > 0.0005} {
    fail "$name: the report's slack [dict get $budget slack] is not the path's [get_property $end slack]"
  }
  lassign [clock_segments $clock_points] segments clock_cells clock_wires
  set latency [dict get [lindex $clock_points end] time]

  # Data path: clock to Q, then each cell and wire; the cell driving the port is its buffer
  set q_point [lindex $data_points 0]
  set clock_to_q [dict get $q_point delay]
  set data_cells 0.0
  set data_wires 0.0
  set cell_list {}
  foreach point [lrange $data_points 1 end] {
    if {[dict get $point fanout] eq ""} {
      set data_wires [expr {$data_wires + [dict get $point delay]}]
    } else {
      set data_cells [expr {$data_cells + [dict get $point delay]}]
      lappend cell_list [list [instance_of [dict get $point pin]] [dict get $point cell] [dict get $point delay] \
        [dict get $point cap] [dict get $point slew]]
    }
  }
  set port_point [lindex $data_points end]
  set buffer {}
  set other_cells $data_cells
  if {[llength $cell_list] > 0} {
    set buffer [lindex $cell_list end]
    set other_cells [expr {$data_cells - [lindex $buffer 2]}]
  }

  # Places
  set register_at [inst_center $register]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no pin $name in the layout"
  }
  set port_at [center [$bterm getBBox]]
  set buffer_at $port_at
  if {[llength $buffer] > 0} {
    set buffer_at [inst_center [lindex $buffer 0]]
  }

    foreach key {{network delay} uncertainty {reconvergence pessimism} {output external delay}} {
    if {![dict exists $budget $key]} {
      dict set budget $key 0.0
    }
  }
  set pieces {}
  foreach segment $segments {
    lassign $segment label value detail count
    if {$count == 0 && $value == 0 && [string match "clock buffers to *" $label]} {
      continue
    }
    lappend pieces [list $label $value $detail]
  }
  lappend pieces [list "clock cells, of the above" $clock_cells [llength [lmap point $clock_points { if {[dict get $point fanout] eq ""} continue; set point }]]]
  lappend pieces [list "clock wires, of the above" $clock_wires ""]
  lappend pieces [list "clock arrival at register" $latency $register]
  lappend pieces [list "register against mean arrival" [expr {$latency - $mean_arrival}] ""]
  lappend pieces [list "clock to Q" $clock_to_q "[dict get $q_point cell], Q load [format %.1f [expr {[dict get $q_point cap] * 1000}]] fF, slew [dict get $q_point slew]"]
  lappend pieces [list "data cells before port buffer" $other_cells [join [lmap cell [lrange $cell_list 0 end-1] { lindex $cell 1 }] " "]]
  if {[llength $buffer] > 0} {
    lassign $buffer buffer_name buffer_master buffer_delay buffer_cap buffer_slew
    lappend pieces [list "port buffer" $buffer_delay "$buffer_name $buffer_master, load [format %.1f [expr {$buffer_cap * 1000}]] fF, slew $buffer_slew"]
  }
  lappend pieces [list "data wires" $data_wires ""]
  lappend pieces [list "data arrival at port" [dict get $budget arrival] "slew [dict get $port_point slew]"]
  lappend pieces [list "clock period" [dict get $budget period] ""]
  lappend pieces [list "capture clock latency" [dict get $budget {network delay}] ""]
  lappend pieces [list "clock uncertainty" [dict get $budget uncertainty] ""]
  lappend pieces [list "reconvergence pessimism" [dict get $budget {reconvergence pessimism}] ""]
  lappend pieces [list "output external delay" [dict get $budget {output external delay}] ""]
  lappend pieces [list "data required time" [dict get $budget required] ""]
  lappend pieces [list "slack" [dict get $budget slack] ""]
  lappend pieces [list "register to port buffer, um" [distance $register_at $buffer_at] \
    [format "register at %.1f %.1f, buffer at %.1f %.1f" {*}$register_at {*}$buffer_at]]
  lappend pieces [list "port buffer to pin, um" [distance $buffer_at $port_at] [format "pin at %.1f %.1f" {*}$port_at]]

  dict set traces $name [dict create pieces $pieces text $text slack [dict get $budget slack]]
  lappend rows [list [dict get $budget slack] $name $register $latency $clock_to_q [expr {$data_cells + $data_wires}] \
    [expr {[llength $buffer] ? [lindex $buffer 1] : "-"}] [distance $register_at $port_at]]
}
set rows [lsort -real -index 0 $rows]

# Hold at the same ports, both modes, this corner
set hold {}
foreach scene [get_scenes] {
  foreach port $ports {
    set ends [find_timing_paths -to $port -path_delay min -scenes $scene]
    if {[llength $ends] > 0} {
      dict set hold [get_full_name $port] [get_name $scene] [get_property [lindex $ends 0] slack]
    }
  }
}

# Report
set port_latencies [lmap row $rows { lindex $row 3 }]
set lines {}
lappend lines "DAC output setup trace"
lappend lines "layout      $layout"
lappend lines "parasitics  $spef"
lappend lines "scene       $setup_scene ($corner), ports $port_patterns"
lappend lines ""
lappend lines "$clock_name arrival at [llength $all_values] registers (ns, midway between early and late)"
lappend lines [format "  mean %.4f, min %.4f, max %.4f" $mean_arrival [tcl::mathfunc::min {*}$all_values] [tcl::mathfunc::max {*}$all_values]]
if {$sdc_mean ne ""} {
  lappend lines [format "  mean by the SDC's helper %.4f" $sdc_mean]
}
lappend lines [format "  DAC port registers: mean %.4f, min %.4f, max %.4f" [mean $port_latencies] \
  [tcl::mathfunc::min {*}$port_latencies] [tcl::mathfunc::max {*}$port_latencies]]
lappend lines ""
lappend lines "Ports by setup slack (ns; distance register to pin in um; hold slack of each mode at this corner)"
set hold_scenes [lmap scene [get_scenes] { get_name $scene }]
set format "%-12s %8s  %-34s %8s %8s %8s  %-22s %7s"
set header [format $format port slack register clock clk-Q data "port buffer" dist]
foreach scene $hold_scenes {
  append header [format " %11s" "hold $scene"]
}
lappend lines $header
foreach row $rows {
  lassign $row slack name register latency clock_to_q data buffer dist
  set line [format "%-12s %8.4f  %-34s %8.4f %8.4f %8.4f  %-22s %7.1f" $name $slack $register $latency $clock_to_q $data $buffer $dist]
  foreach scene $hold_scenes {
    append line [format " %11s" [expr {[dict exists $hold $name $scene] ? [format %.4f [dict get $hold $name $scene]] : "-"}]]
  }
  lappend lines $line
}
lappend lines ""

# Piece lines, tab-separated: piece, port, name, value, detail
lappend lines "Pieces of every port's worst setup path (ns unless named)"
lappend lines "worst\t[lindex $rows 0 1]"
lappend lines "piece\t*\tmean $clock_name arrival\t[format %.4f $mean_arrival]\t[llength $all_values] registers"
lappend lines "piece\t*\tmean arrival of DAC port registers\t[format %.4f [mean $port_latencies]]\t[llength $port_latencies] registers"
foreach row $rows {
  set name [lindex $row 1]
  foreach piece [dict get $traces $name pieces] {
    lassign $piece label value detail
    lappend lines "piece\t$name\t$label\t[format %.4f $value]\t$detail"
  }
}
lappend lines ""

lappend lines "Expanded paths of the $detail_count worst ports"
foreach row [lrange $rows 0 [expr {$detail_count - 1}]] {
  lappend lines [dict get $traces [lindex $row 1] text]
}

# Port hold counts from the mean-arrival register in shift mode, so the
# budget's reference clock path is shown in full.
set worst_port [lindex $rows 0 1]
foreach scene [get_scenes] {
  lappend lines "" "Hold path of $worst_port, [get_name $scene]"
  lappend lines [path_text [get_ports $worst_port] [get_name $scene] min]
}

file mkdir [file dirname $out_file]
set stream [open $out_file w]
puts $stream [join $lines "\n"]
close $stream
utl::info FLW 850 "DAC trace of $layout: worst [lindex $rows 0 1] at [format %.4f [lindex $rows 0 0]] ns, mean $clock_name arrival [format %.4f $mean_arrival] ns, report $out_file."
