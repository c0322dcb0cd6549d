# The transmit region's clock gate next to the clock pin, after the timed
# global placement, so that the whole transmit tree hangs below it and the
# tree that runs in every state starts at the pin

set gate [$block findInst $region_gate]
set port [$block findBTerm $scan_dsp_clock]
if {$gate eq "NULL" || $port eq "NULL"} {
  utl::error FLW 621 "Region gate: no cell $region_gate or no port $scan_dsp_clock."
}
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set width [[$gate getMaster] getWidth]
set step [expr {round($site_width * $dbu)}]

# Nearest row to the pin, then the free span nearest the pin along it
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $row]
  }
}
set row [lindex $best 1]
set box [$row getBBox]
set y [$box yMin]
set x [expr {[$box xMin] + (min($pin_x, [$box xMax]) - $width - [$box xMin]) / $step * $step}]
set placed 0
for {set shift 0} {$shift < 200 && !$placed} {incr shift} {
  set at [expr {$x - $shift * $step}]
  set free 1
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    if {$at < [$other xMax] && $at + $width > [$other xMin] && $y < [$other yMax] && [$box yMax] > [$other yMin]} {
      set free 0
      break
    }
  }
  if {$free} {
    $gate setOrient [$row getOrient]
    $gate setLocation $at $y
    $gate setPlacementStatus FIRM
    set placed 1
  }
}
if {!$placed} {
  utl::error FLW 622 "Region gate: no free site near the clock pin."
}
utl::info FLW 623 [format "Region gate %s at %.2f %.2f um, the clock pin at %.2f %.2f um." $region_gate \
  [expr {double([lindex [$gate getLocation] 0]) / $dbu}] [expr {double($y) / $dbu}] \
  [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
