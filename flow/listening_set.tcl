# The listening set's placement by power state, in two parts: energy_region
# before global placement, root_gates after the timed pass

# The energy detector in a region of the south band, between the capture
# buffer's halo and LUT 1's, sized from its cells at the block's utilization
proc energy_region {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [open $::energy_cells_file]
  set cells {}
  set area 0
  foreach name [split [read $names] "\n"] {
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 640 "Energy region: no cell $name in the netlist."
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend cells $inst
  }
  close $names
  foreach inst [$block getInsts] {
    foreach pattern $::energy_region_extra {
      if {[string match $pattern [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lappend cells $inst
      }
    }
  }

  set capture [[$block findInst $::energy_region_south_of] getBBox]
  set lut [[$block findInst $::energy_region_west_of] getBBox]
  set core [$block getCoreArea]
  set site [expr {round($::site_width * $dbu)}]
  set row [expr {round($::row_height * $dbu)}]
  set halo [expr {round($::macro_halo * $dbu)}]
  set east [expr {[$lut xMin] - $halo}]
  set east [expr {[$core xMin] + ($east - [$core xMin]) / $site * $site}]
  set west [expr {$east - round($::energy_region_width * $dbu) / $site * $site}]
  set south [expr {[$capture yMax] + $halo}]
  set south [expr {[$core yMin] + ($south - [$core yMin] + $row - 1) / $row * $row}]
  set rows_area [expr {$area * (1 + $::growth_after_place) / $::target_utilization}]
  set height [expr {int(ceil($rows_area / $::energy_region_width / $::row_height))}]
  set north [expr {$south + $height * $row}]

  set box [lmap value [list $west $south $east $north] { expr {double($value) / $dbu} }]
  create_voltage_domain $::energy_region -area $box
  set group [$block findGroup $::energy_region]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 641 [format "Energy region %s: %d cells, %.0f um2, in %.2f %.2f %.2f %.2f um (%.0f um2 of rows)." \
    $::energy_region [llength $cells] $area {*}$box [expr {($east - $west) * double($north - $south) / $dbu / $dbu}]]
}

# The region only holds the placer: taken away before repair and legal
# placement, so that buffers of the detector's nets may sit by them
proc energy_region_release {} {
  set block [ord::get_db_block]
  set group [$block findGroup $::energy_region]
  set region [$block findRegion $::energy_region]
  if {$group eq "NULL" || $region eq "NULL"} {
    utl::error FLW 642 "Energy region $::energy_region is missing."
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Gates of the set that are rarely open, by the clock pin: only their gated
# trees, which run on writes, span the die
proc root_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $::scan_dsp_clock]
  set pin_box [$port getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [expr {round($::site_width * $dbu)}]
  set reach [expr {round($::root_gate_reach * $dbu)}]

  # Fixed cells near the pin
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $pin_x - $reach && [$box yMax] > $pin_y - $reach && [$box yMin] < $pin_y + $reach} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Rows by distance from the pin
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $reach} {
      lappend rows [list $distance $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  set gates {}
  foreach name $::root_gate_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 643 "Root gates: no cell $name."
    }
    lappend gates $inst
  }
  foreach gate $gates {
    set width [[$gate getMaster] getWidth]
    set placed 0
    foreach entry $rows {
      set row [lindex $entry 1]
      set box [$row getBBox]
      set y [$box yMin]
      set top [$box yMax]
      set x [expr {[$box xMin] + (min($pin_x, [$box xMax]) - $width - [$box xMin]) / $step * $step}]
      for {set at $x} {$at > $pin_x - $reach} {incr at -$step} {
        set free 1
        foreach other $taken {
          lassign $other x0 y0 x1 y1
          if {$at < $x1 && $at + $width > $x0 && $y < $y1 && $top > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          $gate setOrient [$row getOrient]
          $gate setLocation $at $y
          $gate setPlacementStatus FIRM
          lappend taken [list $at $y [expr {$at + $width}] $top]
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      utl::error FLW 644 "Root gates: no free site for [$gate getName] within $::root_gate_reach um of the clock pin."
    }
  }
  utl::info FLW 645 "Root gates: [llength $gates] gates of the listening set within $::root_gate_reach um of the clock pin."
}
