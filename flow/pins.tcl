# Pin sides from pin_plan
#
# East and west pins keep to the band between the macro rows, because the
# SRAMs block Metal1 to Metal4 at the core's corners. North and south pins use
# the widest free stretch of their edge (north) or the one at its west end
# (south).

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set core_mid_y [expr {($core_lly + $core_ury) / 2.0}]

# Macro spans along each edge, halo included
set band_low $core_lly
set band_high $core_ury
set spans {north {} south {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set llx [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}]
  set urx [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
  set lly [ord::dbu_to_microns [$box yMin]]
  set ury [ord::dbu_to_microns [$box yMax]]
  if {$lly > $core_mid_y} {
    dict lappend spans north [list $llx $urx]
    set band_high [expr {min($band_high, $lly - $macro_halo)}]
  } else {
    dict lappend spans south [list $llx $urx]
    set band_low [expr {max($band_low, $ury + $macro_halo)}]
  }
}

proc free_stretches {taken low high} {
  set free {}
  set at $low
  foreach span [lsort -real -index 0 $taken] {
    lassign $span from to
    if {$from > $at} {
      lappend free [list $at $from]
    }
    set at [expr {max($at, $to)}]
  }
  if {$at < $high} {
    lappend free [list $at $high]
  }
  return $free
}

proc widest {stretches} {
  set best {}
  set best_width -1
  foreach stretch $stretches {
    lassign $stretch from to
    if {$to - $from > $best_width} {
      set best $stretch
      set best_width [expr {$to - $from}]
    }
  }
  return $best
}

# Port names in bus order
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  lsort -dictionary $names
}

set band_upper [expr {$band_low + 0.55 * ($band_high - $band_low)}]
set band_lower [expr {$band_low + 0.45 * ($band_high - $band_low)}]
set constrained {}
foreach {side part patterns} $pin_plan {
  set names [ports_matching $block $patterns]
  set names [lmap name $names { if {$name in $constrained} continue; set name }]
  if {[llength $names] == 0} {
    utl::error FLW 201 "No port matches $patterns."
  }

  switch -- "$side $part" {
    "west all" - "east all" {
      set range [list $band_low $band_high]
    }
    "east upper" {
      set range [list $band_upper $band_high]
    }
    "east middle" {
      set range [list $band_lower $band_upper]
    }
    "east lower" {
      set range [list $band_low $band_lower]
    }
    "north gap" {
      set range [widest [free_stretches [dict get $spans north] $core_llx $core_urx]]
    }
    "south west" {
      set range [lindex [free_stretches [dict get $spans south] $core_llx $core_urx] 0]
    }
    default {
      utl::error FLW 202 "Pin plan entry $side $part is not known."
    }
  }
  lassign $range from to
  if {$from eq "" || $from < [expr {$side in {west east} ? $core_lly : $core_llx}] - 1e-6} {
    utl::error FLW 203 "No free stretch on the $side edge for $patterns."
  }

  set edge [dict get {west left east right north top south bottom} $side]
  set region [format "%s:%.2f-%.2f" $edge $from $to]
  set_io_pin_constraint -pin_names $names -region $region -group -order
  utl::info FLW 204 "[llength $names] pins on $region."
  lappend constrained {*}$names
}

set unplanned [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $constrained || [$bterm getSigType] in {POWER GROUND}} continue
  set name
}]
if {[llength $unplanned] > 0} {
  utl::error FLW 205 "Ports without a side: $unplanned"
}
