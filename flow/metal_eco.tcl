# Metal-only change on the final layout of the base
#
# The change file lists the spare cells that build the new terms and the base
# signals that they read, and base pins that move from one net to another. We
# check the spares' signals against the changed registers' cones in the new
# netlist, wire the spares, move the pins and route again only the nets whose
# pins changed. Anything that would need a new cell stops the stage.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set_thread_count [setting_from_env FLOW_THREADS $route_threads]

set base_db [setting_from_env FLOW_ECO_BASE $project_dir/build/txdfe/6_final.odb]
set change_file [setting_from_env FLOW_ECO_CHANGE ""]
set cone_file [setting_from_env FLOW_ECO_CONES ""]
set stage [setting_from_env FLOW_ECO_STAGE eco]
set table_file $results_dir/${stage}_changes.txt
# New nets are named after the change
set change_name [file rootname [file tail $change_file]]

# Change list
# Every key may be left out. eco_registers, eco_signals, eco_cells, eco_drives
# and eco_gate_enables build new terms on spare cells; only these need the
# cones, and their signals are checked against them.
# eco_rewires {{LOAD_INSTANCE LOAD_PIN DRIVER_INSTANCE DRIVER_PIN} ...} moves
# one input pin off its net onto the net of an output pin.
# eco_moves {{OLD_DRIVER_INSTANCE OLD_PIN DRIVER_INSTANCE DRIVER_PIN} ...}
# moves every load of the old driver's net, as for a tie output that
# synthesis fanned out.
# Instances are named as in the base layout, without the suffix that
# synthesis gives a register's cell. An open driver pin gets a new net, and a
# net that keeps its driver but loses every load stays with its driver
# alone. Moved pins are not checked against the cones.
set eco_registers {}
set eco_signals {}
set eco_cells {}
set eco_drives {}
set eco_gate_enables {}
set eco_rewires {}
set eco_moves {}
source $change_file
if {[llength $eco_cells] + [llength $eco_drives] > 0} {
  if {![file isfile $cone_file]} {
    utl::error FLW 740 "The change has spare cells but no cones of the resynthesized netlist (FLOW_ECO_CONES '$cone_file')."
  }
  source $cone_file
}

read_libraries
read_db $base_db
source $rc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

# Name without the suffix that synthesis gives a register's cell
proc register_name {name} {
  lindex [split [plain $name] \$] 0
}

set instances {}
foreach inst [$block getInsts] {
  dict lappend instances [register_name [$inst getName]] $inst
}

# A register or cell of the base layout by name; synthesis gives the tie
# cell of a register's reset a name that starts with the register's, so the
# pin decides
proc base_instance {name pin} {
  set found {}
  if {[dict exists $::instances $name]} {
    foreach inst [dict get $::instances $name] {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 701 "$name/$pin names [llength $found] pins of the base layout, not one."
  }
  lindex $found 0
}

proc instance_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 702 "[plain [$inst getName]] has no pin $name."
  }
  return $iterm
}

proc pin_name {iterm} {
  string cat [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Signal pins of a net, as sorted cell/pin names
proc pin_names {net} {
  lsort [lmap iterm [$net getITerms] { pin_name $iterm }]
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [pin_names $net]
    }
  }
  return $pins
}

proc sink_count {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Copies of a net behind buffers and inverters: {net inverted ...}. Hold
# delay cells count as buffers.
set eco_buffer_cells {sg13g2_buf_* sg13g2_dlygate*}
set eco_inverter_cells {sg13g2_inv_*}
proc net_copies {net} {
  set copies [list $net 0]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current inverted]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[matches_any $::eco_buffer_cells $master_name]} {
        set flip 0
      } elseif {[matches_any $::eco_inverter_cells $master_name]} {
        set flip 1
      } else {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [$out getNet]
          set next_inverted [expr {$inverted ^ $flip}]
          lappend copies $next $next_inverted
          lappend queue $next $next_inverted
        }
      }
    }
  }
  return $copies
}

# Distance from a point to the nearest pin of a net, in microns
proc net_distance {net point} {
  lassign $point x y
  set best Inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {$found} {
      set best [expr {min($best, hypot($px / double($::dbu) - $x, $py / double($::dbu) - $y))}]
    }
  }
  return $best
}

# Centre of a spare group's cells, in microns
proc group_point {group} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string first ${group}_ [$inst getName]] == 0} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 703 "No spare group $group in the base layout."
  }
  list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]
}

# Pins of a group's spare cells that read a signal
proc signal_loads {signal group} {
  set count 0
  foreach {result cell_group function pins} $::eco_cells {
    if {$cell_group eq $group} {
      incr count [llength [lsearch -all -exact [dict values $pins] $signal]]
    }
  }
  return $count
}

# Base nets of the signals, for each group that reads them. A copy that
# would drive more than the kit's fanout limit of 8 is passed over.
set eco_max_fanout 8
proc signal_net {name group} {
  lassign [dict get $::eco_signals $name] object pin polarity
  set iterm [instance_pin [base_instance $object $pin] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 704 "Signal $name: $object/$pin has no net."
  }
  if {$polarity eq "input"} {
    return $net
  }
  set want [expr {$polarity eq "inverted"}]
  set point [dict get $::group_points $group]
  set best ""
  set best_distance Inf
  foreach {copy inverted} [net_copies $net] {
    if {$inverted != $want || [sink_count $copy] + [signal_loads $name $group] > $::eco_max_fanout} {
      continue
    }
    set distance [net_distance $copy $point]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 705 "Signal $name: no $polarity copy of [$net getName] with a free load, which would need a new cell."
  }
  utl::info FLW 706 [format "Signal %s for %s: net %s, %.0f um away." $name $group [$best getName] $best_distance]
  return $best
}

# Check against the cones: every base cell that a changed register's new
# terms read lies in that register's cone in the resynthesized netlist
set register_of_result {}
foreach {pin result} $eco_drives {
  dict set register_of_result $result [lindex $pin 0]
}
foreach {result group function pins} $eco_cells {
  if {$function eq "flop"} {
    dict set register_of_result $result [lindex $eco_registers [lsearch -glob $eco_registers *$result]]
  }
}
# Base signals that a result reads, through other results but not through
# another register
proc result_sources {result} {
  set cells [lmap {r g f p} $::eco_cells { list $r $g $f $p }]
  set sources {}
  set visited {}
  set queue [list $result]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    set entry [lsearch -exact -index 0 -inline $cells $current]
    if {$entry eq ""} {
      continue
    }
    lassign $entry r g function pins
    if {$function eq "flop" && $current ne $result} {
      continue
    }
    dict for {pin signal} $pins {
      if {[dict exists $::eco_signals $signal]} {
        dict set sources $signal 1
      } elseif {$signal ni {0 1}} {
        lappend queue $signal
      }
    }
  }
  dict keys $sources
}
dict for {result register} $register_of_result {
  if {![dict exists $eco_cones $register]} {
    utl::error FLW 707 "No cone of $register in the resynthesized netlist."
  }
  set cone [lmap cell [dict get $eco_cones $register] { register_name $cell }]
  foreach signal [result_sources $result] {
    lassign [dict get $eco_signals $signal] object pin polarity
    if {$polarity eq "input"} {
      continue
    }
    if {$object ni $cone} {
      utl::error FLW 708 "Signal $signal ($object) is not in the cone of $register in the resynthesized netlist."
    }
  }
  utl::info FLW 709 "$register: its terms read [join [lsort [result_sources $result]] {, }], all in its new cone."
}

# Spare cells of each entry: the first free one of its kind in the group
set group_points {}
foreach {result group function pins} $eco_cells {
  dict set group_points $group [group_point $group]
}
foreach {group enable} $eco_gate_enables {
  dict set group_points $group [group_point $group]
}

proc tie_net {inst pin} {
  set net [[instance_pin $inst $pin] getNet]
  expr {$net ne "NULL" && [string match $::spare_prefix*_tie_*_net [$net getName]] ? $net : ""}
}

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [sink_count $net] > 0 && [[$inst getMaster] getName] ne $::spare_flop} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && $name ni {CLK SCE SCD RESET_B}} {
      if {[tie_net $inst $name] eq ""} {
        return 0
      }
    }
  }
  return 1
}

set used {}
proc take_spare {group function} {
  set base [expr {$function eq "flop" ? "${group}_flop" : "${group}_${function}_"}]
  for {set k 0} {$k < 16} {incr k} {
    set inst [$::block findInst $base$k]
    if {$inst eq "NULL"} {
      break
    }
    if {![dict exists $::used [$inst getName]] && [spare_is_free $inst]} {
      dict set ::used [$inst getName] 1
      return $inst
    }
  }
  utl::error FLW 710 "No free spare $function in $group: the change would need a new cell."
}

# The group's tie nets, each serving at most spare_tie_fanout pins
proc group_tie {group level} {
  set kind [expr {$level ? "high" : "low"}]
  for {set k 0} {$k < 8} {incr k} {
    set net [$::block findNet ${group}_tie_${kind}${k}_net]
    if {$net eq "NULL"} {
      break
    }
    if {[sink_count $net] < $::spare_tie_fanout} {
      return $net
    }
  }
  utl::error FLW 711 "No tie-$kind net of $group with a free pin: the change would need a new cell."
}

# Everything is resolved before the first edit
set plan {}
set result_nets {}
set signal_nets {}
foreach {result group function pins} $eco_cells {
  set inst [take_spare $group $function]
  dict set plan $result [list $inst $group $function $pins]
  dict for {pin signal} $pins {
    if {[dict exists $eco_signals $signal] && ![dict exists $signal_nets [list $signal $group]]} {
      dict set signal_nets [list $signal $group] [signal_net $signal $group]
    }
  }
}
foreach {pin result} $eco_drives {
  base_instance {*}$pin
}

# Moved pins: each load pin with the driver pin whose net it joins
proc entry_pin {name pin direction} {
  set iterm [instance_pin [base_instance $name $pin] $pin]
  if {$direction eq "input" && ![$iterm isInputSignal]} {
    utl::error FLW 742 "$name/$pin is not an input pin, so it can't be moved."
  }
  if {$direction eq "output" && ![$iterm isOutputSignal]} {
    utl::error FLW 743 "$name/$pin is not an output pin, so it can't drive the moved pins."
  }
  return $iterm
}

set moves {}
proc plan_move {load driver} {
  set net [$load getNet]
  if {$net ne "NULL" && $net eq [$driver getNet]} {
    utl::error FLW 744 "[pin_name $load] is on the net of [pin_name $driver] already."
  }
  if {[dict exists $::moves $load]} {
    utl::error FLW 745 "[pin_name $load] is moved by two entries."
  }
  dict set ::moves $load $driver
}

foreach entry $eco_rewires {
  if {[llength $entry] != 4} {
    utl::error FLW 741 "Rewire entry {$entry} does not hold a load instance and pin and a driver instance and pin."
  }
  lassign $entry load_name load_pin driver_name driver_pin
  plan_move [entry_pin $load_name $load_pin input] [entry_pin $driver_name $driver_pin output]
}

foreach entry $eco_moves {
  if {[llength $entry] != 4} {
    utl::error FLW 741 "Move entry {$entry} does not hold an old and a new driver instance and pin."
  }
  lassign $entry old_name old_pin driver_name driver_pin
  set old [entry_pin $old_name $old_pin output]
  set driver [entry_pin $driver_name $driver_pin output]
  set net [$old getNet]
  set loads [expr {$net eq "NULL" ? {} : [lsearch -all -inline -not -exact [$net getITerms] $old]}]
  if {$net ne "NULL" && ([llength [$net getBTerms]] > 0
      || [llength [lmap iterm $loads { if {[$iterm isInputSignal]} continue else { set iterm } }]] > 0)} {
    utl::error FLW 747 "Net [$net getName] of $old_name/$old_pin has a port or another driver, which a move can't take along."
  }
  if {[llength $loads] == 0} {
    utl::error FLW 746 "$old_name/$old_pin drives no load to move."
  }
  foreach load $loads {
    plan_move $load $driver
  }
}

# Each driver's net after the moves stays within the kit's fanout limit
set move_loads {}
dict for {load driver} $moves {
  dict lappend move_loads $driver $load
}
dict for {driver loads} $move_loads {
  set count [llength $loads]
  set net [$driver getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $moves $iterm]} {
        incr count
      }
    }
  }
  if {$count > $eco_max_fanout} {
    utl::error FLW 748 "[pin_name $driver] would drive $count loads after the moves, more than $eco_max_fanout: it would need a new cell."
  }
}

# Spare gates and tie nets are dont_touch; they are released for the edits
# and held again after them
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}
proc rewire {iterm net} {
  release [$iterm getInst]
  if {[$iterm getNet] ne "NULL"} {
    release [$iterm getNet]
    $iterm disconnect
  }
  release $net
  $iterm connect $net
}
set released {}

set start_pins [net_pins]
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Output nets: a flop keeps its Q net, which is in its scan chain
dict for {result entry} $plan {
  lassign $entry inst group function pins
  if {$function eq "flop"} {
    dict set result_nets $result [[instance_pin $inst Q] getNet]
    continue
  }
  set net [odb::dbNet_create $block ${change_name}_$result]
  if {$net eq "NULL"} {
    utl::error FLW 712 "Net ${change_name}_$result exists already."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $iterm $net
    }
  }
  dict set result_nets $result $net
}

proc signal_for {signal group} {
  if {$signal in {0 1}} {
    return [group_tie $group $signal]
  }
  if {[dict exists $::result_nets $signal]} {
    return [dict get $::result_nets $signal]
  }
  if {[dict exists $::signal_nets [list $signal $group]]} {
    return [dict get $::signal_nets [list $signal $group]]
  }
  utl::error FLW 713 "Signal $signal is neither a result nor a signal of the base layout."
}

# Inputs; a pin that stays at its tie level keeps its tie
dict for {result entry} $plan {
  lassign $entry inst group function pins
  dict for {pin signal} $pins {
    set iterm [instance_pin $inst $pin]
    set tie [tie_net $inst $pin]
    if {$signal in {0 1} && $tie ne "" && [string match *_tie_[expr {$signal ? "high" : "low"}]* [$tie getName]]} {
      continue
    }
    rewire $iterm [signal_for $signal $group]
  }
}

foreach {pin result} $eco_drives {
  lassign $pin object pin_name
  set iterm [instance_pin [base_instance $object $pin_name] $pin_name]
  rewire $iterm [dict get $result_nets $result]
}

foreach {group enable} $eco_gate_enables {
  set iterm [instance_pin [$block findInst ${group}_clock_gate] GATE]
  rewire $iterm [signal_for $enable $group]
}

# Moved pins; an open driver gets a net named after the change
set moved {}
set left_nets {}
dict for {load driver} $moves {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set name ${change_name}_[[$driver getInst] getName]_[[$driver getMTerm] getName]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
      utl::error FLW 712 "Net $name exists already."
    }
    release [$driver getInst]
    $driver connect $net
  }
  set old [$load getNet]
  lappend moved [list [pin_name $load] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName] [pin_name $driver]]
  if {$old ne "NULL"} {
    dict set left_nets $old 1
  }
  rewire $load $net
}

# A net left without a load keeps its driver and loses its wire below, as
# the open tie outputs of the base layout have a net of their own; deleting
# it would leave the driver without any connection, which the netlist
# written from the layout drops as a removed cell
set driver_only_nets 0
foreach net [dict keys $left_nets] {
  if {[sink_count $net] == 0 && [llength [$net getBTerms]] == 0} {
    incr driver_only_nets
  }
}
foreach row $moved {
  utl::info FLW 749 "[lindex $row 0]: from net [lindex $row 1] to net [lindex $row 2] of [lindex $row 3]."
}

# Nets whose pins changed lose their wires and are routed again
set changed_nets {}
set end_pins [net_pins]
dict for {name pins} $end_pins {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    dict set changed_nets $name [list [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}] $pins]
  }
}
dict for {name pins} $start_pins {
  if {![dict exists $end_pins $name]} {
    dict set changed_nets $name [list $pins {}]
  }
}
dict for {name change} $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 714 "[dict size $plan] spare cells used, [llength $moved] pins moved, $driver_only_nets nets left with their driver alone, [dict size $changed_nets] nets to route again."
global_route -end_incremental -congestion_report_file $results_dir/${stage}_congestion.rpt
detailed_route -output_drc $results_dir/${stage}_drc.rpt -verbose 1

# Antennas: a free spare diode of the nearest group on each net that breaks
# the rule, then the router again; a net with none left would need a new cell
proc antenna_nets {report} {
  check_antennas -report_file $report
  set nets {}
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
        dict set nets $name 1
      }
    }
    close $stream
  }
  dict keys $nets
}
set eco_diode_reach 40.0
set diodes {}
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  set nets [antenna_nets $results_dir/${stage}_antenna_$round.rpt]
  if {[llength $nets] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $spare_diode || ![string match $spare_prefix* [$inst getName]]
          || [dict exists $used [$inst getName]] || ![spare_is_free $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [net_distance $net [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $eco_diode_reach} {
      utl::error FLW 715 "Net $name breaks the antenna rule and no spare diode lies within $eco_diode_reach um: it would need a new cell."
    }
    dict set used [$best getName] 1
    set iterm [lindex [$best getITerms] [lsearch -exact [lmap i [$best getITerms] { [$i getMTerm] getName }] A]]
    set old [$iterm getNet]
    rewire $iterm $net
    foreach touched [list $net $old] {
      if {$touched ne "NULL"} {
        set wire [$touched getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        set touched_name [$touched getName]
        set before [expr {[dict exists $start_pins $touched_name] ? [dict get $start_pins $touched_name] : {}}]
        dict set changed_nets $touched_name [list $before [pin_names $touched]]
      }
    }
    dict set diodes [$best getName] $name
    utl::info FLW 716 [format "Spare diode %s on net %s, %.0f um from its nearest pin." [$best getName] $name $best_distance]
  }
  global_route -end_incremental
  detailed_route -output_drc $results_dir/${stage}_drc.rpt -verbose 1
}

foreach object $released {
  $object setDoNotTouch 1
}

# Checks of the routing stage; fill was never touched
global_connect
check_placement -verbose
set violations [count_route_violations $results_dir/${stage}_drc.rpt]
set antennas [check_antennas]
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 717 "$violations router violations and $antennas antenna violations after the change."
}
check_supply_pins
check_grid

# Table of the spares used and the nets routed again
set lines {}
lappend lines "Metal-only change [file tail $change_file] on $base_db"
lappend lines "Spare cells used: [expr {[dict size $plan] + [dict size $diodes]}]; spare clock gates opened: [dict size $eco_gate_enables]; pins moved: [llength $moved]; nets left with their driver alone: $driver_only_nets; nets routed again: [dict size $changed_nets]"
if {[dict size $register_of_result] > 0} {
  set unchecked [expr {[llength $moved] > 0 ? "; moved pins unchecked" : ""}]
  lappend lines "Cone check: the spare cells' terms of [join [lsort [dict values $register_of_result]] {, }]$unchecked"
} else {
  lappend lines "Cone check: none, the change builds no terms on spare cells"
}
if {[dict size $plan] + [dict size $diodes] + [dict size $eco_gate_enables] > 0} {
  lappend lines ""
  lappend lines [format "%-28s %-16s %-14s %s" cell cell_type result inputs]
}
dict for {result entry} $plan {
  lassign $entry inst group function pins
  set inputs [lmap {pin signal} $pins { string cat $pin=$signal }]
  lappend lines [format "%-28s %-16s %-14s %s" [$inst getName] [[$inst getMaster] getName] $result [join $inputs " "]]
}
dict for {name net} $diodes {
  lappend lines [format "%-28s %-16s %-14s %s" $name $spare_diode antenna A=$net]
}
foreach {group enable} $eco_gate_enables {
  lappend lines [format "%-28s %-16s %-14s %s" ${group}_clock_gate $spare_clock_gate "opened" GATE=$enable]
}
if {[llength $moved] > 0} {
  lappend lines ""
  lappend lines [format "%-40s %-40s %-40s %s" moved_pin old_net new_net driver]
  foreach row $moved {
    lappend lines [format "%-40s %-40s %-40s %s" {*}$row]
  }
}
lappend lines ""
lappend lines [format "%-40s %6s %6s  %s" net before after "pins added (+) and removed (-)"]
dict for {name change} [lsort -stride 2 -index 0 $changed_nets] {
  lassign $change before after
  set diff [concat [lmap pin $after { if {$pin ni $before} { string cat + $pin } else continue }] \
                   [lmap pin $before { if {$pin ni $after} { string cat - $pin } else continue }]]
  lappend lines [format "%-40s %6d %6d  %s" $name [llength $before] [llength $after] [join $diff " "]]
}
set stream [open $table_file w]
puts $stream [join $lines \n]
close $stream
puts [join [lrange $lines 0 1] \n]

write_stage $stage $fill_cells
