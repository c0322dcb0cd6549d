# Steps common to the flow stages

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Both corners' views; the cells and macros of the slow one come first.
proc read_corner_libraries {} {
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
}

# Each mode from its SDC, at the slow and the fast corner: setup is judged at
# the slow one, hold at both. The ECO stage adds the typical corner.
# The scenes come first, so that a built tree's mean arrival is taken at each.
proc read_modes {{again 0} {corners {slow fast}} {handoff_corners {}}} {
  if {!$again} {
    dict for {mode file} $::mode_sdc {
      set_mode $mode
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
      }
    }
  }
  dict for {mode file} $::mode_sdc {
    read_constraints $file $mode $again
  }

  # Hand-off modes: each mode again without its port drivers, as the views
  # give it to the top, whose own cells drive the ports. An ideal driver
  # brings an input's data earlier than the SDC's buffer does, so hold at the
  # inputs is repaired for both.
  if {[llength $handoff_corners] > 0} {
    dict for {mode file} $::mode_sdc {
      set handoff ${mode}_handoff
      set undriven $::results_dir/${mode}_undriven.sdc
      if {!$again} {
        write_undriven_sdc $file $undriven
        set_mode $handoff
        foreach corner $handoff_corners {
          define_scene ${handoff}_$corner -mode $handoff -liberty [set ::${corner}_libs]
        }
      }
      read_constraints $undriven $handoff $again
    }
  }
  set_mode [lindex [dict keys $::mode_sdc] 0]
}

# A copy of an SDC without its set_driving_cell lines
proc write_undriven_sdc {file undriven} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $kept] == [llength $lines]} {
    utl::error FLW 512 "No set_driving_cell line in $file."
  }
  file mkdir [file dirname $undriven]
  set stream [open $undriven w]
  puts $stream [join $kept "\n"]
  close $stream
}

# Worst setup and hold slack and their sums, scene by scene
proc report_scenes {} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {kind delay} {setup max hold min} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] { get_property $path slack }]
      set slack [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      utl::info FLW 21 "Scene $name: worst $kind slack $slack ns."
    }
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# Worst setup and hold slack at each interface's ports, scene by scene: to the
# outputs, and from the inputs
proc report_port_timing {} {
  foreach {interface pattern} $::port_timing_interfaces {
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    foreach scene [get_scenes] {
      set figures {}
      foreach {kind delay} {setup max hold min} {
        foreach {side ports} [list to $outputs from $inputs] {
          if {[llength $ports] == 0} continue
          set paths [find_timing_paths -$side $ports -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
          set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
          lappend figures "$kind $side ports $slack"
        }
      }
      utl::info FLW 22 "Ports $interface, scene [get_name $scene]: [join $figures {, }] ns."
    }
  }
}

# Hold at the held ports, ahead of the general hold repair. Where a port's
# hold is short of the margin in any scene, delay cells go between its port
# buffer and its register, the one place where they act on the port alone:
# at an output before the buffer, at an input after it. Left to the general
# repair, the DAC outputs took two buf_1 each and the ADC inputs four, which
# toggle with every sample in listening; a delay cell gives more delay for
# its energy.
proc repair_port_hold {} {
  set block [ord::get_db_block]
  set count 0
  foreach {interface pattern} $::port_timing_interfaces {
    foreach port [get_ports -quiet $pattern] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      set output [expr {[get_property $port direction] eq "output"}]
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $output} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![$buffer isDoNotTouch]} continue
      set side [expr {$output ? "-to" : "-from"}]
      set cell [expr {$output ? $::port_output_hold_cell : $::port_input_hold_cell}]
      for {set cells 0} {$cells < $::port_hold_cells} {incr cells} {
        set slack Inf
        foreach scene [get_scenes] {
          foreach path [find_timing_paths $side $port -path_delay min -scenes $scene -group_path_count 1] {
            set slack [expr {min($slack, [get_property $path slack])}]
          }
        }
        if {$slack >= $::hold_margin} break
        set name [$buffer getName]_hold$cells
        if {$output} {
          $buffer setDoNotTouch 0
          insert_buffer -buffer_cell $cell -load_pins [get_pins [$buffer getName]/A] -buffer_name $name -net_name $name
          $buffer setDoNotTouch 1
        } else {
          set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/X]] -filter "direction == input"]
          insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name
        }
        incr count
      }
    }
  }
  utl::info FLW 23 "Port hold: $count delay cells between port buffers and port registers."
}

proc read_layouts {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# The SDC must apply in full, so every warning while reading it (a pattern
# that matches nothing, say) stops the stage.
proc read_constraints {file {mode ""} {again 0}} {
  if {![file exists $file]} {
    utl::error FLW 1 "No constraints file $file."
  }
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  utl::redirectStringBegin
  set failed [catch {read_sdc {*}$options $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 2 "Constraints $file: $message"
  }
  # With several scenes in a mode, the mean-arrival helper's reports warn that
  # they take the mode's first scene (STA-1556); it asks each scene by name.
  # Read again after the tree, a port with delays on two clocks loses the
  # second clock's delay at its first line and gets it back at its -add_delay
  # line (STA-9738).
  set allowed [expr {$again ? {STA-1556|STA-9738} : {STA-1556}}]
  set warnings [regexp -all -line "^\\\[?(WARNING|Warning|ERROR|Error)(?! ($allowed))" $log]
  if {$warnings > 0} {
    utl::error FLW 3 "Constraints $file gave $warnings warnings."
  }
}

# Every endpoint is constrained, and clocks and loops are sound. Ports
# without a delay are left to the SDC's own checks.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    utl::error FLW 4 "Timing setup is incomplete, see above."
  }

  # An endpoint that only a set_max_delay from an unclocked port reaches is
  # listed as unconstrained, though it has a timed path.
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set open_ends {}
  foreach line [lrange [split $log "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
      # An input that nothing reads (apb_paddr[1:0]) is listed with several
      # scenes, though no path ends there.
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
          && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        continue
      }
    }
    if {[llength $pins] > 0 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      continue
    }
    lappend open_ends $name
  }
  if {[llength $open_ends] > 0} {
    utl::error FLW 5 "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]."
  }
}

# Every placed cell and macro has its supply pins on VDD and VSS
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 6 "[llength $open] supply pins off VDD and VSS, such as [lrange $open 0 4]."
  }
}

proc check_grid {args} {
  foreach net $::supply_nets {
    check_power_grid -net $net {*}$args
  }
}

# The netlist leaves out the cells named in remove (fill cells)
proc write_stage {name {remove {}}} {
  file mkdir $::results_dir
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  if {[llength $remove] > 0} {
    write_verilog -remove_cells $remove $::results_dir/$name.v
  } else {
    write_verilog $::results_dir/$name.v
  }
}

# Router violations as the router's own check counts them, with a report
proc count_route_violations {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  if {[file exists $report]} {
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  return $count
}

# The pin table by port name: direction, layer and rectangle in database units
proc read_pin_table {path} {
  if {[catch {open $path} stream]} {
    utl::error FLW 201 "Cannot read the pin table $path."
  }
  set lines [split [read $stream] "\n"]
  close $stream
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set columns {name direction layer llx lly urx ury edge}
  set rows {}
  set header 0
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {!$header} {
      if {$fields ne $columns} {
        utl::error FLW 202 "$path:$number: the column line must be: $columns."
      }
      set header 1
      continue
    }
    if {[llength $fields] != [llength $columns]} {
      utl::error FLW 203 "$path:$number: [llength $fields] fields, not [llength $columns]."
    }
    lassign $fields name direction layer llx lly urx ury
    if {[dict exists $rows $name]} {
      utl::error FLW 204 "$path:$number: a second row for $name; every pin has exactly one shape."
    }
    set box {}
    foreach value [list $llx $lly $urx $ury] {
      if {![string is double -strict $value] || abs($value * $units - round($value * $units)) > 1e-6} {
        utl::error FLW 205 "$path:$number: '$value' is no coordinate on the database grid."
      }
      lappend box [expr {round($value * $units)}]
    }
    dict set rows $name [list $direction $layer {*}$box]
  }
  if {!$header} {
    utl::error FLW 202 "$path has no column line."
  }
  return $rows
}

# Shapes of a port's pins as {layer llx lly urx ury}, with each pin's status
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$bpin getPlacementStatus]]
    }
  }
  return $shapes
}
