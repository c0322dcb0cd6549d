# Holds a placed layout to the floorplan and scan targets of flow/settings.tcl and
# to the pin table, and traces every scan chain from scan_out to scan_in
# Run from the repository root by make floorplan-check (tools/tools.mk has the command)
# Reads $FLOW_OUT/3_place.def, or the DEF named by CHECK_DEF; exits 1 on any finding.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl
source $project_dir/flow/common.tcl
set core_width_plan $core_width
set core_height_plan $core_height

set def_file [setting_from_env CHECK_DEF $results_dir/3_place.def]
read_layouts
read_def $def_file
set block [ord::get_db_block]
set findings 0

proc finding {text} {
  puts "FLOORPLAN FAIL: $text"
  incr ::findings
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc path_key {name} {
  string map {\\ "" . /} $name
}

# Outline
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set core_area [expr {$core_width * $core_height}]

# Areas
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macros [path_key [$inst getName]] $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set expected [expr {($cell_area * (1.0 + $growth_after_place) + $macro_area) / $core_area}]
puts [format "core %.2f x %.2f um, %.3f mm2, aspect %.3f" $core_width $core_height [expr {$core_area / 1e6}] [expr {$core_width / $core_height}]]
puts [format "cells %.0f um2, macros %.0f um2, utilization %.1f%% placed, %.1f%% expected routed" \
  $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $expected}]]

if {$utilization > $target_utilization} {
  finding [format "placed utilization %.1f%% is over the routed target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
if {abs($expected - $target_utilization) > 0.04} {
  finding [format "expected routed utilization %.1f%% is more than 4 points off %.0f%%" [expr {100 * $expected}] [expr {100 * $target_utilization}]]
}

# Frozen outline and aspect ratio, long axis west to east
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set planned_die_width [expr {$core_width_plan + 2 * $core_margin_x}]
set planned_die_height [expr {$core_height_plan + 2 * $core_margin_y}]
puts [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
if {abs($core_width - $core_width_plan) > 1e-3 || abs($core_height - $core_height_plan) > 1e-3} {
  finding [format "core %.2f x %.2f um, the specification's is %.2f x %.2f" $core_width $core_height $core_width_plan $core_height_plan]
}
if {abs($die_width - $planned_die_width) > 1e-3 || abs($die_height - $planned_die_height) > 1e-3} {
  finding [format "die %.2f x %.2f um, the specification's is %.2f x %.2f" $die_width $die_height $planned_die_width $planned_die_height]
}
if {abs($core_llx - [um [$die xMin]] - $core_margin_x) > 1e-3 || abs($core_lly - [um [$die yMin]] - $core_margin_y) > 1e-3} {
  finding "core is not centred in the die with margins of $core_margin_x and $core_margin_y um"
}
if {abs($core_width / $core_height - $aspect_ratio) > 0.01} {
  finding [format "aspect ratio %.3f, planned %.2f west to east" [expr {$core_width / $core_height}] $aspect_ratio]
}

# Macros: plan, edge, orientation, pin edge, channels
set planned {}
foreach entry $macro_plan {
  lassign $entry path edge along orient
  set key [path_key $path]
  if {![dict exists $macros $key]} {
    continue
  }
  lappend planned $key
  set inst [dict get $macros $key]
  set box [$inst getBBox]
  set llx [um [$box xMin]]
  set lly [um [$box yMin]]
  set urx [um [$box xMax]]
  set ury [um [$box yMax]]
  if {[$inst getOrient] ne $orient} {
    finding "macro $path is [$inst getOrient], planned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    finding "macro $path is [$inst getPlacementStatus], not fixed"
  }
  if {($edge eq "north" && $ury < $core_ury - $row_height - 1e-6) || ($edge eq "south" && $lly > $core_lly + 1e-6)} {
    finding "macro $path is off the $edge edge"
  }
  if {$along eq "west" && $llx > $core_llx + 1e-6} {
    finding "macro $path is off the west end"
  }
  if {$along eq "east" && $urx < $core_urx - $site_width - 1e-6} {
    finding "macro $path is off the east end"
  }
  if {$llx < $core_llx - 1e-6 || $urx > $core_urx + 1e-6 || $lly < $core_lly - 1e-6 || $ury > $core_ury + 1e-6} {
    finding "macro $path lies outside the core"
  }
  set pin_y 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {$pin_y + [um [$pin_box yMin]] + [um [$pin_box yMax]]}]
      incr pin_count
    }
  }
  set pin_y [expr {$pin_y / 2.0 / $pin_count}]
  set faces [expr {abs($pin_y - $lly) < abs($pin_y - $ury) ? "south" : "north"}]
  if {$faces ne [expr {$edge eq "north" ? "south" : "north"}]} {
    finding "macro $path has its pins on its $faces edge, away from the core"
  }
}
dict for {key inst} $macros {
  if {$key ni $planned} {
    finding "macro [$inst getName] is not in the plan"
  }
}
foreach first [dict values $macros] {
  foreach second [dict values $macros] {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set gap_y [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    if {max($gap_x, $gap_y) < $macro_channel - 1e-6} {
      finding [format "macros %s and %s are %.2f um apart" [$first getName] [$second getName] [expr {max($gap_x, $gap_y)}]]
    }
  }
}

# Keep-outs: no cell inside a macro's halo
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    finding "cell [$inst getName] is not placed"
    continue
  }
  set cell_box [$inst getBBox]
  foreach macro [dict values $macros] {
    set box [$macro getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
        && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        finding "cell [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  finding "$intruders cells in all lie in macro halos"
}

# Pins against the pin table, fixed
set pin_rows [read_pin_table $pin_table]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pin_rows $name]} {
    finding "port $name has no row in the pin table"
    continue
  }
  set wanted [lrange [dict get $pin_rows $name] 1 end]
  set shapes [pin_shapes $bterm]
  if {[llength $shapes] != 1 || [lrange [lindex $shapes 0] 0 4] ne $wanted} {
    finding "port $name has the shapes {[lmap shape $shapes { lrange $shape 0 4 }]}, the pin table {$wanted}"
  } elseif {[lindex $shapes 0 5] ne "FIRM"} {
    finding "port $name is [lindex $shapes 0 5], not fixed"
  }
  dict unset pin_rows $name
}
foreach name [dict keys $pin_rows] {
  finding "pin table row $name has no port"
}

# Routing and supply layers
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        finding "net [$net getName] has a wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    finding "no supply net $net_name"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          finding "supply pin of $net_name on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]} {
        finding "supply $net_name has a wire on [$layer getName]"
        break
      }
    }
  }
}

# Scan: flop types, enables, clock domains and chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a net back through buffers, inverters and, for clocks, clock gates.
# Gives what it ends at (port NAME, pin ITERM or none) and the inversions.
proc trace_back {net through} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set next ""
    foreach {pattern pin} $through {
      if {$next eq "" && [string match $pattern $master_name]} {
        set next $pin
      }
    }
    # the chain ends' gates with test_mode pass the chain on their A pin
    if {$next eq "" && [string match sg13g2_and2_* $master_name] && [regexp {^scan_(in|out)_gate_[0-9]+$} [$inst getName]]} {
      set next A
    }
    if {$next eq ""} {
      return [list pin $driver $inversions]
    }
    if {[string match sg13g2_inv_* $master_name]} {
      incr inversions
    }
    set net [[$inst findITerm $next] getNet]
  }
  return [list none "" $inversions]
}

set scan_port [$block findBTerm $scan_enable_port]
set clock_path {sg13g2_buf_* A sg13g2_inv_* A sg13g2_slgcp_* CLK sg13g2_lgcp_* CLK}
set data_path {sg13g2_buf_* A sg13g2_inv_* A sg13g2_dly* A}
set plain_masters [dict keys $scan_swap_map]
set scan_masters [dict values $scan_swap_map]
set domains {}
set clock_of {}
set wrong_enable 0
set stitched 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $plain_masters} {
    finding "flop [$inst getName] is a plain $master_name"
    continue
  }
  if {$master_name ni $scan_masters && ![string match sg13g2_slgcp_* $master_name]} {
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  lassign [trace_back $enable $data_path] kind source inversions
  if {$kind ne "port" || $source ne $scan_enable_port || $inversions % 2 != 0} {
    incr wrong_enable
    if {$wrong_enable <= 5} {
      finding "[$inst getName] has SCE off $scan_enable_port"
    }
  }
  if {$master_name in $scan_masters} {
    lassign [trace_back [[$inst findITerm CLK] getNet] $clock_path] kind clock
    dict incr domains [expr {$kind eq "port" ? $clock : "unknown"}]
    dict set clock_of $inst [expr {$kind eq "port" ? $clock : "unknown"}]
    lassign [trace_back [[$inst findITerm SCD] getNet] $data_path] kind driver
    if {$kind eq "pin" && [$driver getInst] ne $inst} {
      incr stitched
    }
  }
}
if {$wrong_enable > 5} {
  finding "$wrong_enable scan cells in all have SCE off $scan_enable_port"
}
foreach port {scan_in scan_out} {
  set width [llength [lmap bterm [$block getBTerms] { if {![string match $port\\\[* [$bterm getName]]} continue; set bterm }]]
  if {$width != $scan_chain_count} {
    finding "$port has $width bits for $scan_chain_count chains"
  }
}
if {[dict exists $domains unknown]} {
  finding "[dict get $domains unknown] scan flops have no clock port behind them"
}
set dsp_flops [expr {[dict exists $domains dsp_clk] ? [dict get $domains dsp_clk] : 0}]
set apb_flops [expr {[dict exists $domains apb_clk] ? [dict get $domains apb_clk] : 0}]
set dsp_chains [expr {$scan_chain_count - 1}]
puts [format "scan: %d dsp_clk flops in %d chains of up to %d, %d apb_clk flops in chain %d, %s" \
  $dsp_flops $dsp_chains [expr {($dsp_flops + $dsp_chains - 1) / $dsp_chains}] $apb_flops $scan_apb_chain \
  [expr {$stitched > 0 ? "$stitched flops stitched" : "not stitched yet"}]]

# Chains, traced from each scan_out back to its scan_in: every scan flop on
# one chain, one clock to a chain (chain 7 on apb_clk), dsp_clk chains within
# one flop of each other, and no synchronizer's first stage at either end.
set on_chain {}
set dsp_lengths {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$out_port eq "NULL" || [$out_port getNet] eq "NULL"} {
    finding "chain $k has no scan_out"
    continue
  }
  lassign [trace_back [$out_port getNet] $data_path] kind driver
  set chain {}
  set ended ""
  while {$kind eq "pin"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $scan_masters || [[$driver getMTerm] getName] ne "Q"} {
      set ended "at [$inst getName], which is no scan flop's Q"
      break
    }
    if {[dict exists $on_chain $inst]} {
      set ended "at [$inst getName] a second time"
      break
    }
    dict set on_chain $inst $k
    set chain [linsert $chain 0 $inst]
    lassign [trace_back [[$inst findITerm SCD] getNet] $data_path] kind driver
  }
  if {$ended eq "" && ($kind ne "port" || $driver ne "scan_in\[$k\]")} {
    set ended [expr {$kind eq "port" ? "at port $driver" : "without a driver"}]
  }
  if {$ended ne ""} {
    finding "chain $k ends $ended, not at scan_in\[$k\]"
    continue
  }
  if {[llength $chain] == 0} {
    finding "chain $k holds no flop"
    continue
  }
  set wanted [expr {$k == $scan_apb_chain ? "apb_clk" : "dsp_clk"}]
  set strays [lmap inst $chain { if {[dict get $clock_of $inst] eq $wanted} continue; set inst }]
  if {[llength $strays] > 0} {
    finding "chain $k on $wanted holds [llength $strays] flops of another clock, such as [[lindex $strays 0] getName]"
  }
  foreach inst [list [lindex $chain 0] [lindex $chain end]] {
    if {[string match $scan_sync_first [$inst getName]]} {
      finding "chain $k ends on the synchronizer stage [$inst getName]"
    }
  }
  if {$k != $scan_apb_chain} {
    lappend dsp_lengths [llength $chain]
  }
  puts "scan chain $k: [llength $chain] flops on $wanted"
}
set unchained [expr {$dsp_flops + $apb_flops - [dict size $on_chain]}]
if {$unchained > 0} {
  finding "$unchained scan flops are on no chain"
}
if {[llength $dsp_lengths] > 0 && [tcl::mathfunc::max {*}$dsp_lengths] - [tcl::mathfunc::min {*}$dsp_lengths] > 1} {
  finding "dsp_clk chains of [lsort -integer $dsp_lengths] flops are not balanced"
}

if {$findings > 0} {
  puts "FLOORPLAN FAIL: $findings findings in $def_file"
  exit 1
}
puts "FLOORPLAN PASS: $def_file"
