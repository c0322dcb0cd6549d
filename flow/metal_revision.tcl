# Tie cells of the metal revision, after the timed global placement: bit n's
# tie-high and tie-low cells side by side in the row of the read term that the
# bit drives, next to it and fixed, so that a metal-only change moves one short
# connection; the floorplan stage has made them and their nets dont_touch

proc plain_name {name} {
  string map {\\ ""} $name
}

set revision_cells {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match $metal_revision_cells $name]} {
    dict set revision_cells $name $inst
  }
}
if {[dict size $revision_cells] != 16} {
  utl::error FLW 611 "Metal revision: [dict size $revision_cells] tie cells found, not 16."
}

# Boxes that a pair must not overlap: macros, blockages and fixed cells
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

# The loads on a tie cell's output, other than the cell
proc tie_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        lappend loads [$load getInst]
      }
    }
  }
  return $loads
}

set site_step [expr {round($site_width * $dbu)}]
set rows [$block getRows]
for {set bit 0} {$bit < 8} {incr bit} {
  set high [dict get $revision_cells "u_regs.u_metal_revision.g_bit\[$bit\].u_high"]
  set low [dict get $revision_cells "u_regs.u_metal_revision.g_bit\[$bit\].u_low"]
  set loads [concat [tie_loads $high] [tie_loads $low]]
  if {[llength $loads] != 1} {
    utl::error FLW 612 "Metal revision: bit $bit drives [llength $loads] cells, not one read term."
  }
  set load [lindex $loads 0]
  lassign [$load getLocation] load_x load_y
  set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]

  # The row of the load, then the rows above and below it; in each, the free
  # span nearest the load's west side, then its east side
  set candidates [lsort -integer -index 0 [lmap row $rows {
    set box [$row getBBox]
    list [expr {abs([$box yMin] - $load_y)}] $row
  }]]
  set found ""
  foreach candidate [lrange $candidates 0 4] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set west [expr {[$box xMin] + (($load_x - $pair_width - [$box xMin]) / $site_step) * $site_step}]
    set east [expr {$west + $pair_width + [[$load getMaster] getWidth] + $site_step}]
    for {set shift 0} {$shift < 40} {incr shift} {
      foreach x [list [expr {$west - $shift * $site_step}] [expr {$east + $shift * $site_step}]] {
        if {$x >= [$box xMin] && $x + $pair_width <= [$box xMax]
            && [span_is_free $x $y [expr {$x + $pair_width}] [expr {$y + $height}]]} {
          set found [list $x $y $row]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    utl::error FLW 613 "Metal revision: no free span for bit $bit near [$load getName]."
  }
  lassign $found x y row
  foreach inst [list $high $low] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  lappend taken [list [lindex $found 0] $y $x [expr {$y + [[$high getMaster] getHeight]}]]
  utl::info FLW 614 [format "Metal revision: bit %d pair at %.2f %.2f um, its read term %s at %.2f %.2f um." \
    $bit [expr {double([lindex $found 0]) / $dbu}] [expr {double($y) / $dbu}] [plain_name [$load getName]] \
    [expr {double($load_x) / $dbu}] [expr {double($load_y) / $dbu}]]
}
