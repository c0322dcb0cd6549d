# Timing ECO stage on the routed layout
#
# We time every mode at the slow, typical and fast corners on sign-off's own
# parasitics, as sign-off does. Where a
# setup or hold slack is short of the flow's margin, or a slew, capacitance
# or fanout limit is broken, these are repaired in place, only the nets whose pins changed or moved
# are routed again, and antennas are repaired again. A DAC port register whose
# scan successor lies far away gets a buffer beside it for that successor. Every cell that was
# added, resized, moved or removed goes into a table by endpoint class. A
# layout with nothing to repair is written back unchanged.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/endpoint_class.tcl
set_thread_count $route_threads

set spef_dir [setting_from_env FLOW_ECO_SPEF $results_dir/eco_spef]
set table_file $results_dir/6_eco_cells.txt
# Options of the tool's own for the hold repair, from the tool's make include
set eco_hold_options [setting_from_env FLOW_ECO_HOLD_OPTIONS ""]

read_corner_libraries
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
set eco_corners {slow typ fast}
read_modes 0 $eco_corners {fast}
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Sign-off's parasitics, one file for each scene's corner
foreach scene [get_scenes] {
  set name [get_name $scene]
  set corner [set [lindex [split $name _] end]_corner]
  set spef $spef_dir/${design}_$corner.spef
  if {![file isfile $spef]} {
    utl::error FLW 40 "No parasitics $spef for scene $name."
  }
  read_spef -corner $name $spef
}
# The port delays count from the mean clock arrival, which needs the wires.
read_modes 1 $eco_corners {fast}

# Failing checks: endpoints short of the margin by kind, and broken limits.
# The margins are the repairs' own, so a repaired layout has nothing left.
proc failing_checks {} {
  set counts {}
  foreach kind {setup hold} delay {max min} margin [list $::setup_margin $::eco_hold_margin] {
    set ends {}
    foreach scene [get_scenes] {
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < $margin} {
          dict set ends [get_full_name [get_property $path endpoint]] 1
        }
      }
    }
    dict set counts $kind [dict size $ends]
  }
  dict set counts slew [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  dict set counts fanout [sta::max_fanout_violation_count]
  return $counts
}

proc report_failing {when counts} {
  set text [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }]
  utl::info FLW 41 "Checks short of the flow's margins $when: $text."
}

# DAC port registers whose scan successor lies farther than dac_scan_distance:
# {register successor_SCD_iterm distance_um}. The register is found from its
# port back through buffers and delay cells.
proc dac_scan_loads {} {
  set dbu [$::block getDbUnitsPerMicron]
  set loads {}
  foreach bterm [$::block getBTerms] {
    if {![string match dac_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        lassign [$inst getLocation] x0 y0
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] ne "SCD"} {
            continue
          }
          lassign [[$iterm getInst] getLocation] x1 y1
          set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
          if {$distance > $::dac_scan_distance} {
            lappend loads [list $inst $iterm $distance]
          }
        }
        break
      }
      if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $loads
}

# The far successor's SCD takes the register's Q through a buffer beside the
# register; detailed placement then gives the buffer a legal site. The cell
# and net are made in the database, as the scan stitch makes its gates.
proc isolate_dac_scan_loads {loads} {
  set master [[ord::get_db] findMaster $::dac_scan_buffer]
  set k 0
  foreach load $loads {
    lassign $load inst iterm distance
    set buffer [odb::dbInst_create $::block $master dac_scan_buffer_$k]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block dac_scan_net_$k]
    [$buffer findITerm A] connect [[$inst findITerm Q] getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm X] connect $net
    utl::info FLW 46 "Scan successor [[$iterm getInst] getName] of [$inst getName],\
      [format %.1f $distance] um away, now behind dac_scan_buffer_$k."
    incr k
  }
}

report_scenes
set failing [failing_checks]
set dac_loads [dac_scan_loads]
dict set failing {far DAC scan successors} [llength $dac_loads]
report_failing "on the routed layout" $failing
set total_failing [tcl::mathop::+ {*}[dict values $failing]]

# Cells by name: master, place and orientation. Fill cells are left out.
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -glob $::fill_cells $master] >= 0} {
      continue
    }
    dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Pins of each signal net, as a sorted list of cell/pin names
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# What changed between two cell states: {name {change old_master new_master}}
proc cell_changes {before after} {
  set changes {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict set changes $name [list added "" [lindex $state 0]]
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      dict set changes $name [list resized [lindex $old 0] [lindex $state 0]]
    } elseif {$old ne $state} {
      dict set changes $name [list moved [lindex $old 0] [lindex $state 0]]
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict set changes $name [list removed [lindex $state 0] ""]
    }
  }
  return $changes
}

# Worst path through a cell's output: {class detail slack scene}
proc cell_class {name delay} {
  set output ""
  foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output"} {
      set output $pin
    }
  }
  if {$output eq ""} {
    return {}
  }
  set best {}
  foreach scene [get_scenes] {
    foreach path [find_timing_paths -through $output -path_delay $delay -scenes $scene -sort_by_slack \
                    -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$best eq "" || $slack < [lindex $best 2]} {
        set best [list {*}[path_class $path] $slack [get_name $scene]]
      }
    }
  }
  return $best
}

if {$total_failing == 0} {
  utl::info FLW 42 "Nothing is short of the margins on sign-off's parasitics: no cell or wire is changed."
  set stream [open $table_file w]
  puts $stream "Timing ECO on $results_dir/5_route.odb with the parasitics in $spef_dir"
  puts $stream "Nothing is short of the margins on sign-off's parasitics: no cell or wire is changed."
  close $stream
} else {
  set start_cells [cell_states]
  set start_pins [net_pins]

  # Repairs, each recorded apart so that the table can name it
  remove_fillers
  dict for {layer adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set repair_of {}
  set states $start_cells
  set repairs {}
  if {[dict get $failing slew] + [dict get $failing capacitance] + [dict get $failing fanout] > 0} {
    lappend repairs design [list repair_design]
  }
  if {[dict get $failing setup] > 0} {
    lappend repairs setup [list repair_timing -setup -setup_margin $setup_margin]
  }
  # Before the hold repair, which then sees the faster clock to Q of the
  # registers that the scan buffers unload.
  if {[dict get $failing {far DAC scan successors}] > 0} {
    lappend repairs scan [list isolate_dac_scan_loads $dac_loads]
  }
  if {[dict get $failing hold] > 0} {
    lappend repairs hold [list repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options]
  }
  foreach {repair command} $repairs {
    {*}$command
    set next [cell_states]
    dict for {name change} [cell_changes $states $next] {
      if {![dict exists $repair_of $name]} {
        dict set repair_of $name $repair
      }
    }
    set states $next
  }

  # Legal places: the cells that no repair changed are locked, so only new and
  # resized cells move.
  set changed [cell_changes $start_cells $states]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $changed $name] || $status in {FIXED LOCKED FIRM COVER}} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route again every net whose pins changed or sit on a changed cell
  set final_cells [cell_states]
  set changed [cell_changes $start_cells $final_cells]
  set final_pins [net_pins]
  set touched {}
  dict for {net names} $final_pins {
    if {![dict exists $start_pins $net] || [dict get $start_pins $net] ne $names} {
      dict set touched $net 1
      continue
    }
    foreach entry $names {
      if {[dict exists $changed [file dirname $entry]]} {
        dict set touched $net 1
        break
      }
    }
  }
  set rerouted 0
  dict for {name flag} $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 43 "[dict size $changed] cells changed, $rerouted nets to route again."
  global_route -end_incremental -congestion_report_file $results_dir/6_eco_congestion.rpt
  detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1

  # Antennas of the rerouted nets
  set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] $antenna_cell]]
  for {set round 1} {$round <= $eco_antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $antenna_cell && ![dict exists $start_cells $name]} {
      dict set repair_of $name antenna
    }
  }

  # Fill cells, then the checks of the routing stage
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set violations [count_route_violations $results_dir/6_eco_drc.rpt]
  set antennas [check_antennas]
  if {$violations > 0 || $antennas > 0} {
    utl::error FLW 44 "$violations router violations and $antennas antenna violations after the ECO."
  }
  check_supply_pins
  check_grid

  # Table of changed cells by endpoint class
  set final_cells [cell_states]
  set changed [cell_changes $start_cells $final_cells]
  set rows {}
  set counts {}
  dict for {name change} $changed {
    lassign $change kind old_master new_master
    set repair [expr {[dict exists $repair_of $name] ? [dict get $repair_of $name] : "placement"}]
    set found {}
    if {$kind ne "removed"} {
      set found [cell_class $name [expr {$repair eq "hold" ? "min" : "max"}]]
    }
    if {$repair eq "antenna"} {
      set found {antenna "" "" ""}
    }
    if {$found eq ""} {
      set found {untimed "" "" ""}
    }
    lassign $found class detail slack scene
    dict incr counts [list $class $kind]
    set slack_text [expr {$slack eq "" ? "-" : [format %.3f $slack]}]
    set masters [expr {$kind eq "resized" ? "$old_master -> $new_master" : "$old_master$new_master"}]
    lappend rows [format "%-36s %-8s %-7s %-44s %-21s %7s %-11s %s" $name $kind $repair $masters $class \
                    $slack_text $scene $detail]
  }
  set classes [concat $endpoint_classes antenna untimed]
  set lines {}
  lappend lines "Timing ECO on $results_dir/5_route.odb with the parasitics in $spef_dir"
  lappend lines "Checks short of the margins before: [join [lmap {kind count} $failing { string cat "$count $kind" }] {, }]"
  lappend lines "Nets routed again: $rerouted"
  lappend lines ""
  # Nets that the repairs add are timed on the layout tool's placement
  # estimates. A probe session on the routed layout of release 1.1, with hold
  # repair forced to a 0.2 ns margin, printed wire capacitance on the new nets
  # that it looked at, which no SPEF holds.
  lappend lines "Cells by the endpoint class of their worst path (hold repair: early paths at"
  lappend lines "any corner; other repairs and moves: late paths), slack with the ECO's cells in place"
  lappend lines "on sign-off's parasitics for unchanged nets and estimates for new ones."
  lappend lines ""
  set format "%-22s %7s %8s %6s %8s"
  lappend lines [format $format class added resized moved removed]
  lappend lines [string repeat - 55]
  set totals {0 0 0 0}
  foreach class $classes {
    set row [lmap kind {added resized moved removed} {
      expr {[dict exists $counts [list $class $kind]] ? [dict get $counts [list $class $kind]] : 0}
    }]
    if {[tcl::mathop::+ {*}$row] == 0} {
      continue
    }
    set totals [lmap total $totals value $row { expr {$total + $value} }]
    lappend lines [format $format $class {*}$row]
  }
  lappend lines [string repeat - 55]
  lappend lines [format $format total {*}$totals]
  lappend lines ""
  lappend lines [format "%-36s %-8s %-7s %-44s %-21s %7s %-11s %s" cell change repair master class slack scene path]
  lappend lines {*}[lsort $rows]
  set stream [open $table_file w]
  puts $stream [join $lines \n]
  close $stream
  puts [join [lrange $lines 0 [expr {[llength $classes] + 14}]] \n]
  utl::info FLW 45 "ECO: [lindex $totals 0] cells added, [lindex $totals 1] resized, [lindex $totals 2] moved, [lindex $totals 3] removed."
}

# Report, on the same parasitics with estimates for the new nets
report_design_area
report_cell_usage
report_clock_latency
report_clock_skew
report_scenes
report_failing "after the ECO" [dict replace [failing_checks] {far DAC scan successors} [llength [dac_scan_loads]]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_stage 6_final $fill_cells
