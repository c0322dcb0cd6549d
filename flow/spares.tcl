# Spare cells, after the first global placement and ahead of scan stitching
#
# The core is cut into a grid of squares, and each square that holds enough
# logic gets one group of spare cells at the centre of its cells. A group is
# packed into legal sites of the rows around that point and fixed there. Gate
# and diode inputs are tied low, the flops' resets high, each tie cell serving
# at most spare_tie_fanout pins. Gates, diodes and tie cells are dont_touch.
# The flops stay free for the tree builder and scan stitching.
#
# The spare flops clock through a spare clock gate of the group's own, whose
# test enable is scan_en, so they shift with the chains. Its functional
# enable comes from one more scan flop of the group whose D is tied low: that
# flop loads 0 on the first clock edge that it sees, and the gate then stays
# shut in every functional state. A tie cell on the enable would do the same
# in silicon, but the timer then takes the flops as unclocked in functional
# mode, and sign-off's constrained check fails on them. A metal-only change
# moves the enable to the new logic. The gate takes its clock from the main
# clock gate of the unit with the most registers near the group.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 601 "No master $name for the spare cells."
  }
  return $master
}

# Placed standard cells and the registers of each unit, in microns
set cell_points {}
set unit_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend cell_points $point
  if {[$master getName] in [dict values $scan_swap_map]} {
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $spare_unit_gates $unit]} {
      dict lappend unit_registers $unit $point
    }
  }
}

# Group points: the centre of the cells in each grid square
lassign $spare_grid columns rows
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set sums {}
foreach point $cell_points {
  lassign $point x y
  set column [expr {min($columns - 1, int($x * $columns / $die_width))}]
  set row [expr {min($rows - 1, int($y * $rows / $die_height))}]
  set key [list $column $row]
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0}
  }
  lassign [dict get $sums $key] count sum_x sum_y
  dict set sums $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set group_points {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $sums]]] {
  lassign [dict get $sums $key] count sum_x sum_y
  if {$count >= $spare_min_cells} {
    lappend group_points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

# Unit of a group: most registers within spare_unit_radius, else the nearest
proc group_unit {point} {
  lassign $point gx gy
  set best ""
  set best_count 0
  set nearest ""
  set nearest_distance Inf
  dict for {unit points} $::unit_registers {
    set count 0
    foreach register $points {
      lassign $register x y
      set distance [expr {hypot($x - $gx, $y - $gy)}]
      if {$distance <= $::spare_unit_radius} {
        incr count
      }
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $unit
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best $unit
    }
  }
  expr {$best ne "" ? $best : $nearest}
}

# Rows by their lower edge, for packing
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_step [expr {round($site_width * $dbu)}]

# Packs masters side by side from the group point into the nearest rows,
# each row up to an even share of the width. Returns {x y orient} for each.
proc pack_group {point masters} {
  lassign $point gx gy
  set gx [expr {round($gx * $::dbu)}]
  set gy [expr {round($gy * $::dbu)}]
  set width 0
  set widest 0
  foreach master $masters {
    incr width [$master getWidth]
    set widest [expr {max($widest, [$master getWidth])}]
  }
  set per_row [expr {$width / $::spare_rows_per_group + $widest}]
  set start [expr {$gx - $per_row / 2}]
  set candidates [lsort -integer -index 0 [lmap row $::row_list {
    lassign $row y x_min x_max
    if {$start < $x_min || $start + $per_row > $x_max} {
      continue
    }
    list [expr {abs($y - $gy)}] {*}$row
  }]]
  set places {}
  set index 0
  foreach row [lrange $candidates 0 [expr {$::spare_rows_per_group - 1}]] {
    lassign $row distance y x_min x_max orient
    set x [expr {$x_min + (($start - $x_min) / $::site_step) * $::site_step}]
    set filled 0
    while {$index < [llength $masters]} {
      set master [lindex $masters $index]
      if {$filled + [$master getWidth] > $per_row} {
        break
      }
      lappend places [list $x $y $orient]
      incr x [$master getWidth]
      incr filled [$master getWidth]
      incr index
    }
  }
  if {$index < [llength $masters]} {
    utl::error FLW 602 "The spare group at [lmap value $point { format %.0f $value }] um does not fit the rows there."
  }
  return $places
}

# Net named for a spare pin, new
proc spare_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 604 "Net $name exists already."
  }
  return $net
}

set scan_net [[$block findBTerm $scan_enable_port] getNet]
set flop_master [spare_master $spare_flop]
set gate_master [spare_master $spare_clock_gate]
set diode_master [spare_master $spare_diode]
set tie_low [spare_master $spare_tie_low]
set tie_high [spare_master $spare_tie_high]
set spare_count 0
set group 0
foreach point $group_points {
  set prefix [format "%s_g%02d" $spare_prefix $group]
  set unit [group_unit $point]
  set source_gate [$block findInst [dict get $spare_unit_gates $unit]]
  if {$source_gate eq "NULL"} {
    utl::error FLW 605 "No clock gate [dict get $spare_unit_gates $unit] for the spares of $unit."
  }
  set unit_clock [[$source_gate findITerm GCLK] getNet]

  # Cells of the group, largest first
  set cells {}
  for {set k 0} {$k < $spare_flops} {incr k} {
    lappend cells [list ${prefix}_flop$k $flop_master]
  }
  lappend cells [list ${prefix}_enable $flop_master]
  lappend cells [list ${prefix}_clock_gate $gate_master]
  dict for {name count} $spare_gates {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [list ${prefix}_[string map {sg13g2_ ""} $name]_$k [spare_master $name]]
    }
  }
  for {set k 0} {$k < $spare_diodes} {incr k} {
    lappend cells [list ${prefix}_diode$k $diode_master]
  }

  # Inputs to tie: every input of the gates and diodes and the flops' D low,
  # the flops' resets high
  set low_pins {}
  set high_pins {}
  foreach entry $cells {
    lassign $entry name master
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$master eq $flop_master} {
        switch -- $pin {
          D { lappend low_pins [list $name $pin] }
          RESET_B { lappend high_pins [list $name $pin] }
        }
      } elseif {$master ne $gate_master} {
        lappend low_pins [list $name $pin]
      }
    }
  }
  set ties {}
  foreach {kind pins master} [list low $low_pins $tie_low high $high_pins $tie_high] {
    set count [expr {([llength $pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set k 0} {$k < $count} {incr k} {
      set tie_name ${prefix}_tie_${kind}$k
      lappend cells [list $tie_name $master]
      lappend ties [list $tie_name [lrange $pins [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]]]
    }
  }

  # Placement
  set places [pack_group $point [lmap entry $cells { lindex $entry 1 }]]
  foreach entry $cells place $places {
    lassign $entry name master
    lassign $place x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr spare_count
  }

  # Ties
  foreach tie $ties {
    lassign $tie tie_name pins
    set tie_inst [$block findInst $tie_name]
    set output [lindex [lmap iterm [$tie_inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [spare_net ${tie_name}_net]
    $output connect $net
    foreach pin $pins {
      lassign $pin name pin_name
      [[$block findInst $name] findITerm $pin_name] connect $net
    }
  }

  # Clock gate, its enable flop and the flops
  set clock_gate [$block findInst ${prefix}_clock_gate]
  [$clock_gate findITerm CLK] connect $unit_clock
  [$clock_gate findITerm SCE] connect $scan_net
  set group_clock [spare_net ${prefix}_clock]
  [$clock_gate findITerm GCLK] connect $group_clock
  set enable_net [spare_net ${prefix}_enable_q]
  [$clock_gate findITerm GATE] connect $enable_net
  set flop_names {}
  for {set k 0} {$k < $spare_flops} {incr k} {
    lappend flop_names flop$k
  }
  foreach name [concat $flop_names enable] {
    set flop [$block findInst ${prefix}_$name]
    [$flop findITerm CLK] connect $group_clock
    [$flop findITerm SCE] connect $scan_net
    set q_net [$block findNet ${prefix}_${name}_q]
    if {$q_net eq "NULL"} {
      set q_net [spare_net ${prefix}_${name}_q]
    }
    [$flop findITerm Q] connect $q_net
  }

  # Gates, diodes and ties stay as they are through every repair
  foreach entry $cells {
    lassign $entry name master
    if {$master ne $flop_master && $master ne $gate_master} {
      set_dont_touch [get_cells $name]
    }
  }
  foreach tie $ties {
    set_dont_touch [get_nets [lindex $tie 0]_net]
  }

  utl::info FLW 606 [format "Spare group %s at %.0f %.0f um: %d cells, clock from %s." $prefix {*}$point \
    [llength $cells] [dict get $spare_unit_gates $unit]]
  incr group
}
utl::info FLW 607 "$spare_count spare cells in $group groups."

# Reach: for each unit, the nearest group to any of its registers, the
# share of its registers with a group within spare_unit_radius, and the
# farthest that any of its registers is from a group
dict for {unit points} $unit_registers {
  set nearest Inf
  set farthest 0
  set within 0
  foreach register $points {
    lassign $register x y
    set distance Inf
    foreach point $group_points {
      set distance [expr {min($distance, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
    }
    set nearest [expr {min($nearest, $distance)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance <= $spare_unit_radius} {
      incr within
    }
  }
  utl::info FLW 608 [format "Spares for %-12s nearest group %4.0f um from a register, %3.0f%% of %d registers within %.0f um, all within %.0f um." \
    $unit $nearest [expr {100.0 * $within / [llength $points]}] [llength $points] $spare_unit_radius $farthest]
}
