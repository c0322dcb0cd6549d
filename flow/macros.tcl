# SRAM placement along the north and south core edges
#
# Macros are found by master and instance path, placed from macro_plan and
# fixed. The pin edge of each macro must face the core centre, which we check
# on the placed pins rather than trust the orientation table.

proc path_key {name} {
  string map {\\ "" . /} $name
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Macros by path
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $macro_masters} {
    utl::error FLW 101 "Macro [$inst getName] of master $master_name is not planned."
  }
  dict set macros [path_key [$inst getName]] $inst
}

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# Placement from the plan
set placed {}
set row_west {north {} south {}}
foreach entry $macro_plan {
  lassign $entry path edge along orient
  set key [path_key $path]
  if {![dict exists $macros $key]} {
    utl::info FLW 102 "No macro at $path, its place stays empty."
    continue
  }
  set inst [dict get $macros $key]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  if {$edge eq "north"} {
    set rows [expr {ceil($height / $row_height)}]
    set y [expr {$core_ury - $rows * $row_height}]
  } else {
    set y $core_lly
  }

  switch $along {
    west {
      set x $core_llx
    }
    east {
      set x [snap_down [expr {$core_urx - $width}] $core_llx $site_width]
    }
    next {
      set x [snap_down [expr {[dict get $row_west $edge] - $macro_channel - $width}] $core_llx $site_width]
    }
  }
  if {$along ne "west"} {
    dict set row_west $edge $x
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed [list $inst $edge $orient]
  utl::info FLW 103 [format "Macro %s at (%.2f, %.2f) %s." $path $x $y $orient]
}

if {[llength $placed] != [dict size $macros]} {
  utl::error FLW 104 "[dict size $macros] macros in the netlist, [llength $placed] placed by the plan."
}

# Placed macro checks
set boxes {}
foreach item $placed {
  lassign $item inst edge orient
  set name [$inst getName]
  set box [$inst getBBox]
  set llx [ord::dbu_to_microns [$box xMin]]
  set lly [ord::dbu_to_microns [$box yMin]]
  set urx [ord::dbu_to_microns [$box xMax]]
  set ury [ord::dbu_to_microns [$box yMax]]

  if {$llx < $core_llx - 1e-6 || $lly < $core_lly - 1e-6 || $urx > $core_urx + 1e-6 || $ury > $core_ury + 1e-6} {
    utl::error FLW 105 "Macro $name lies outside the core."
  }
  if {[$inst getOrient] ne $orient} {
    utl::error FLW 106 "Macro $name is [$inst getOrient], planned $orient."
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 107 "Macro $name is off the manufacturing grid."
  }
  if {abs(fmod($llx - $core_llx + 1e-7, $site_width)) > 1e-6} {
    utl::error FLW 108 "Macro $name is off the site grid."
  }

  # Pin edge faces the core centre
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pin_count
  }
  set pin_y [expr {$pin_y / $pin_count / [$block getDbUnitsPerMicron]}]
  set faces [expr {abs($pin_y - $lly) < abs($pin_y - $ury) ? "south" : "north"}]
  set wanted [expr {$edge eq "north" ? "south" : "north"}]
  if {$faces ne $wanted} {
    utl::error FLW 109 "Macro $name has its pins on the $faces edge, away from the core."
  }
  lappend boxes [list $name $llx $lly $urx $ury]
}

# Overlaps and channels
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] >= 0} {
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $macro_channel - 1e-6} {
      utl::error FLW 110 [format "Macros %s and %s are %.2f um apart, less than %.1f." $name_a $name_b $gap $macro_channel]
    }
  }
}
