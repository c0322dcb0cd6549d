# Read-back of the abstract and the netlists against the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/views_common.tcl

proc layer_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $boxes]
}

# Instances and their connections as the netlist view has them: without fill
# cells and, unless supplies is set, without supply pins
proc netlist_connections {block supplies} {
  set connections {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::fill_cells} {
      continue
    }
    set name [$inst getName]
    dict set connections $name $master
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || (!$supplies && [[$iterm getMTerm] getSigType] in {POWER GROUND})} {
        continue
      }
      dict set connections $name/[[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $connections
}

proc compare_netlist {view expected} {
  without_warnings {} read_verilog $::views_dir/$view
  without_warnings {} link_design $::design
  set block [ord::get_db_block]
  set supplies [string match *_pwr.v $view]
  set actual [netlist_connections $block $supplies]
  set cells 0
  set differences 0
  dict for {key value} $expected {
    if {[string first / $key] < 0} {
      incr cells
    }
    if {![dict exists $actual $key] || [dict get $actual $key] ne $value} {
      if {$differences < 10} {
        finding "$view: $key is [expr {[dict exists $actual $key] ? [dict get $actual $key] : "missing"}], the layout has $value"
      }
      incr differences
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::fill_cells} {
      finding "$view: fill cell [$inst getName] is in the netlist"
    }
  }
  if {$differences > 0 || [dict size $actual] != [dict size $expected]} {
    finding "$view: $differences instances or connections differ from the layout, [dict size $actual] against [dict size $expected]"
  }
  set supply_pins 0
  foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found ne "NULL"} {
      incr supply_pins [llength [$found getITerms]]
    }
  }
  if {$supplies && $supply_pins == 0} {
    finding "$view: no instance pin on VDD or VSS"
  }
  if {!$supplies && $supply_pins > 0} {
    finding "$view: $supply_pins instance pins on VDD or VSS"
  }
  view_summary $view "[llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, $supply_pins supply pins,\
    $differences differences from the routed layout without its fill cells"
}

# Routed layout
read_libraries
read_db $view_layout.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set ports {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    lappend shapes {*}[$bpin getBoxes]
  }
  dict set ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [layer_boxes $shapes]]
}
set with_supplies [netlist_connections $block 1]
set without_supplies [netlist_connections $block 0]

# Netlists
compare_netlist ${design}_pwr.v $with_supplies
compare_netlist $design.v $without_supplies

# Abstract
without_warnings {} read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  utl::error FLW 521 "$design.lef has no macro $design."
}
if {[$master getType] ne "BLOCK"} {
  finding "$design.lef: class [$master getType], not BLOCK"
}
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  finding "$design.lef: size [$master getWidth] x [$master getHeight], the die is $width x $height"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  finding "the die does not start at 0 0, so the abstract's shapes are shifted"
}

# Pins, as the layout has them
set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
set signal_pins 0
set stripes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $ports $name]} {
    finding "$design.lef: pin $name is no port of the layout"
    continue
  }
  lassign [dict get $ports $name] direction type boxes
  set shapes {}
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
  set pin_boxes [layer_boxes $shapes]
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $type} {
    finding "$design.lef: pin $name is [$mterm getIoType] [$mterm getSigType], the port is $direction $type"
  }
  if {$pin_boxes ne $boxes} {
    finding "$design.lef: pin $name has other shapes than its port, first [lindex $pin_boxes 0] against [lindex $boxes 0]"
  }
  foreach box $pin_boxes {
    lassign $box layer x0 y0 x1 y1
    if {$type in {POWER GROUND}} {
      if {$layer ne $top_supply_layer} {
        finding "$design.lef: supply pin $name has a shape on $layer"
      }
    } elseif {$layer ni $pin_layers} {
      finding "$design.lef: pin $name lies on $layer"
    } elseif {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} {
      finding "$design.lef: pin $name lies inside the die"
    }
  }
  if {$type in {POWER GROUND}} {
    dict set stripes $name [llength $pin_boxes]
  } else {
    incr signal_pins
  }
}
foreach name [dict keys $ports] {
  if {[$master findMTerm $name] eq "NULL"} {
    finding "$design.lef: no pin for the port $name"
  }
}
if {[dict size $stripes] != 2} {
  finding "$design.lef: supply pins [dict keys $stripes], not VDD and VSS"
}

# Obstructions: every layer from Metal1 to the top supply layer is blocked
# over the whole die, and the layer above is left free.
set blocked {}
set free_layer ""
set below_top 1
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {!$below_top} {
    set free_layer [$layer getName]
    break
  }
  lappend blocked [$layer getName]
  if {[$layer getName] eq $top_supply_layer} {
    set below_top 0
  }
}
set obstructions [layer_boxes [$master getObstructions]]
foreach layer $blocked {
  if {[list $layer 0 0 $width $height] ni $obstructions} {
    finding "$design.lef: $layer is not blocked over the whole die"
  }
}
foreach box [concat $obstructions {*}[lmap {name port} $ports { lindex $port 2 }]] {
  if {[lindex $box 0] eq $free_layer} {
    finding "$design.lef: a shape on $free_layer, which the top needs"
  }
}
if {$free_layer eq ""} {
  finding "no routing layer above $top_supply_layer"
}
view_summary $design.lef "[format %.2f [expr {$width / 1000.0}]] x [format %.2f [expr {$height / 1000.0}]] um,\
  $signal_pins signal pins on [join $pin_layers /] at the edge,\
  [join [lmap {name count} $stripes { string cat "$name $count" }] " and "] stripes on $top_supply_layer,\
  obstructions on [lindex $blocked 0] to [lindex $blocked end], $free_layer free"

end_of_checks
