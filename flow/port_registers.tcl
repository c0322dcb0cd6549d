# Port registers and port buffers held beside their pins
#
# Sourced twice by the placement stage: with port_place_step "registers" before
# the first global placement, and with "buffers" after the port buffering. A
# register is found from its port through buffers and at most one two-input
# cell (a synchronous clear). Both kinds are placed FIRM at the free sites
# nearest their pins, so the scan stitch and the timed pass already see them
# there. The port buffers and the nets to the pins are dont_touch, so that no
# repair grows a buffer into a delay cell or adds one at the pin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_is_chain_cell {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc port_signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

proc port_signal_outputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

# Registers behind a port, and the first cell on the port's net
proc port_registers_of {bterm} {
  set registers {}
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set nets [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$output != [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_s?df} [$master getName]]} {
        if {[[$iterm getMTerm] getName] in {D Q}} {
          lappend registers $inst
        }
      } elseif {[port_is_chain_cell $inst]} {
        foreach next [expr {$output ? [port_signal_inputs $inst] : [port_signal_outputs $inst]}] {
          lappend nets [list [$next getNet] $depth]
        }
      } elseif {$depth == 0 && [llength [port_signal_inputs $inst]] == 2} {
        foreach next [expr {$output ? [port_signal_inputs $inst] : [port_signal_outputs $inst]}] {
          lappend nets [list [$next getNet] 1]
        }
      }
    }
  }
  lsort -unique $registers
}

# Pin centre and edge
proc port_pin {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$::block getDieArea]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  list $x $y $edge
}

# Row segments and what is held in them
proc port_rows {} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
  }
  return $rows
}

proc port_occupy {x0 y0 x1 y1} {
  set index 0
  foreach row $::port_row_list {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry0 < $y1 && $y0 < $ry1 && $rx0 < $x1 && $x0 < $rx1} {
      dict lappend ::port_taken $index [list $x0 $x1]
    }
    incr index
  }
}

proc port_held_cells {} {
  set ::port_taken {}
  foreach inst [$::block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    port_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Free site nearest a point for a cell of the given width: {x y orient}
proc port_free_site {x y width} {
  set best {}
  set best_cost Inf
  set index 0
  foreach row $::port_row_list {
    lassign $row rx0 ry0 rx1 ry1 orient step
    set row_cost [expr {abs(($ry0 + $ry1) / 2 - $y)}]
    if {$row_cost >= $best_cost || $rx1 - $rx0 < $width} {
      incr index
      continue
    }
    # Gaps between the held spans, each start snapped to the sites
    set spans [lsort -integer -index 0 [expr {[dict exists $::port_taken $index] ? [dict get $::port_taken $index] : {}}]]
    set gaps {}
    set from $rx0
    foreach span $spans {
      lassign $span s0 s1
      lappend gaps [list $from [expr {min($s0, $rx1)}]]
      set from [expr {max($from, $s1)}]
    }
    lappend gaps [list $from $rx1]
    foreach gap $gaps {
      lassign $gap g0 g1
      set g0 [expr {$rx0 + (($g0 - $rx0 + $step - 1) / $step) * $step}]
      if {$g1 - $g0 < $width} continue
      set wanted [expr {$rx0 + ((($x - $width / 2) - $rx0) / $step) * $step}]
      set cx [expr {min(max($wanted, $g0), $g0 + (($g1 - $g0 - $width) / $step) * $step)}]
      set cost [expr {$row_cost + abs($cx + $width / 2 - $x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $cx $ry0 $orient $index]
      }
    }
    incr index
  }
  if {$best eq {}} {
    utl::error FLW 661 "Port registers: no free site near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um."
  }
  return $best
}

proc port_hold {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [port_free_site $x $y $width] cx cy orient index
  $inst setOrient $orient
  $inst setLocation $cx $cy
  $inst setPlacementStatus FIRM
  dict lappend ::port_taken $index [list $cx [expr {$cx + $width}]]
  return [list $cx $cy]
}

# Ports of the held interfaces, in the order of their names
set port_bterms {}
foreach bterm [lsort -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} [$block getBTerms]] {
  foreach prefix $port_register_prefixes {
    if {[string match $prefix* [$bterm getName]]} {
      lappend port_bterms $bterm
    }
  }
}
if {[llength $port_bterms] == 0} {
  utl::error FLW 662 "Port registers: no port matches $port_register_prefixes."
}
set port_row_list [port_rows]
set band [expr {round($port_buffer_band * $dbu)}]

if {$port_place_step eq "registers"} {
  # The band along each edge is kept for the port buffers
  port_held_cells
  port_occupy [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]
  port_occupy [expr {[$core xMax] - $band}] [$core yMin] [$core xMax] [$core yMax]
  port_occupy [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]
  port_occupy [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]
  set held {}
  foreach bterm $port_bterms {
    lassign [port_pin $bterm] x y edge
    foreach register [port_registers_of $bterm] {
      if {[dict exists $held [$register getName]]} continue
      dict set held [$register getName] [port_hold $register $x $y]
    }
  }
  if {[dict size $held] == 0} {
    utl::error FLW 663 "Port registers: no register found behind the ports of $port_register_prefixes."
  }
  utl::info FLW 664 "Port registers: [dict size $held] registers held beside the pins of $port_register_prefixes."
} elseif {$port_place_step eq "buffers"} {
  # Each register port's buffer, the cell on its port net
  port_held_cells
  set count 0
  foreach bterm $port_bterms {
    if {[llength [port_registers_of $bterm]] == 0} continue
    lassign [port_pin $bterm] x y edge
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![port_is_chain_cell $inst] || [$inst isFixed]} continue
      port_hold $inst $x $y
      $inst setDoNotTouch 1
      [$bterm getNet] setDoNotTouch 1
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 665 "Port registers: no port buffer found on the register ports."
  }
  utl::info FLW 666 "Port registers: $count port buffers held between their pins and registers."
} else {
  utl::error FLW 667 "Port registers: port_place_step is $port_place_step, not registers or buffers."
}
