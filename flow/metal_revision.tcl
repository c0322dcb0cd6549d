# Tie cells of the metal revision, after the timed global placement: pairs of
# bit n's tie-high and tie-low cells side by side, in the rows nearest the
# read-data registers of ID[7:0], fixed; the floorplan stage has made them
# and their nets dont_touch

proc plain_name {name} {
  string map {\\ ""} $name
}

set revision_cells {}
set revision_registers {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match $metal_revision_cells $name]} {
    lappend revision_cells [list $name $inst]
  } elseif {[string match $metal_revision_registers $name] && [[$inst getMaster] isSequential]} {
    lappend revision_registers $inst
  }
}
if {[llength $revision_cells] != 16 || [llength $revision_registers] != 8} {
  utl::error FLW 611 "Metal revision: [llength $revision_cells] tie cells and [llength $revision_registers] read-data registers found, not 16 and 8."
}

# Bit order, tie-high before tie-low
set revision_cells [lsort -dictionary -index 0 $revision_cells]

# Centre of the read-data registers
set centre_x 0
set centre_y 0
foreach inst $revision_registers {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr {$centre_x / 8}]
set centre_y [expr {$centre_y / 8}]

# Boxes that the group must not overlap: macros, their halos and fixed cells
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_is_free {x_min y_min x_max y_max} {
  foreach box $::taken {
    lassign $box left bottom right top
    if {$x_min < $right && $x_max > $left && $y_min < $top && $y_max > $bottom} {
      return 0
    }
  }
  return 1
}

# Rows by distance from the centre; in each, the free span nearest the centre
set per_row [expr {16 / $metal_revision_rows}]
set row_width 0
foreach entry [lrange $revision_cells 0 [expr {$per_row - 1}]] {
  incr row_width [[[lindex $entry 1] getMaster] getWidth]
}
set site_step [expr {round($site_width * $dbu)}]
set candidates [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  list [expr {abs([$box yMin] - $centre_y)}] $row
}]]
set placed_rows 0
set index 0
foreach candidate $candidates {
  if {$placed_rows == $metal_revision_rows} {
    break
  }
  set row [lindex $candidate 1]
  set box [$row getBBox]
  set y [$box yMin]
  set height [expr {[$box yMax] - $y}]
  set start [expr {[$box xMin] + (($centre_x - $row_width / 2 - [$box xMin]) / $site_step) * $site_step}]
  set found ""
  for {set shift 0} {$shift < 400} {incr shift} {
    foreach x [list [expr {$start + $shift * $site_step}] [expr {$start - $shift * $site_step}]] {
      if {$x >= [$box xMin] && $x + $row_width <= [$box xMax]
          && [span_is_free $x $y [expr {$x + $row_width}] [expr {$y + $height}]]} {
        set found $x
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    continue
  }
  set x $found
  foreach entry [lrange $revision_cells $index [expr {$index + $per_row - 1}]] {
    set inst [lindex $entry 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  lappend taken [list $found $y $x [expr {$y + $height}]]
  incr index $per_row
  incr placed_rows
}
if {$placed_rows < $metal_revision_rows} {
  utl::error FLW 612 "Metal revision: no free rows for the tie cells near the read-data registers."
}

utl::info FLW 613 [format "Metal revision: 16 tie cells in %d rows near %.1f %.1f um." \
  $metal_revision_rows [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
