# Scan chains by location, after global placement
#
# Chains 0 to 6 share the dsp_clk flops in balanced lengths, chain 7 holds the
# apb_clk flops. Each clock's flops are ordered along a serpentine of
# horizontal bands, west to east and back, and the dsp_clk order is cut into
# equal pieces, so that every chain covers one compact stretch of the core.
# scan_in[k] feeds the first SCD, each Q the next SCD, and the last Q, gated
# by test_mode, drives the buffer of scan_out[k] in place of its tie cell. A synchronizer's first
# stage never starts or ends a chain.

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates,
# and the count of inversions
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master_name]} {
      incr inversions
      set pin A
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set pin A
    } elseif {[string match sg13g2_*lgcp_* $master_name]} {
      set pin CLK
    } else {
      break
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  utl::error FLW 401 "Flop [$inst getName] has no clock port behind it."
}

# Serpentine order: bands of scan_band_height, west to east in even bands
proc scan_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(floor([ord::dbu_to_microns $y] / $::scan_band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Falling-edge flops lead their chain, so that no bit races through two stages
# in one shift cycle.
proc scan_edges_first {chain} {
  set falling [lmap inst $chain { if {![dict get $::scan_inverted $inst]} continue; set inst }]
  set rising [lmap inst $chain { if {[dict get $::scan_inverted $inst]} continue; set inst }]
  concat $falling $rising
}

# A synchronizer's first stage at either end swaps with the nearest flop inside
proc scan_keep_ends {chain} {
  set last [expr {[llength $chain] - 1}]
  foreach {end step} [list 0 1 $last -1] {
    if {![string match $::scan_sync_first [[lindex $chain $end] getName]]} {
      continue
    }
    for {set at [expr {$end + $step}]} {$at > 0 && $at < $last} {incr at $step} {
      if {![string match $::scan_sync_first [[lindex $chain $at] getName]]} {
        set first [lindex $chain $end]
        lset chain $end [lindex $chain $at]
        lset chain $at $first
        break
      }
    }
    if {[string match $::scan_sync_first [[lindex $chain $end] getName]]} {
      utl::error FLW 402 "A chain ends on the synchronizer stage [[lindex $chain $end] getName]."
    }
  }
  return $chain
}

set block [ord::get_db_block]
set scan_masters [dict values $scan_swap_map]

# Flops by clock
set scan_flops {}
set scan_inverted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [scan_clock_of $inst] clock inversions
  dict lappend scan_flops $clock $inst
  dict set scan_inverted $inst [expr {$inversions % 2}]
}
foreach clock [list $scan_dsp_clock $scan_apb_clock] {
  if {![dict exists $scan_flops $clock]} {
    utl::error FLW 403 "No scan flop on $clock."
  }
}
if {[dict size $scan_flops] != 2} {
  utl::error FLW 404 "Scan flops on clocks [dict keys $scan_flops], planned $scan_dsp_clock and $scan_apb_clock."
}

# Chains
set dsp_order [scan_order [dict get $scan_flops $scan_dsp_clock]]
set dsp_chains [expr {$scan_chain_count - 1}]
set count [llength $dsp_order]
set chains {}
for {set k 0} {$k < $dsp_chains} {incr k} {
  set from [expr {$k * $count / $dsp_chains}]
  set to [expr {($k + 1) * $count / $dsp_chains - 1}]
  lappend chains [lrange $dsp_order $from $to]
}
lappend chains [scan_order [dict get $scan_flops $scan_apb_clock]]
set chains [lmap chain $chains { scan_keep_ends [scan_edges_first $chain] }]

# test_mode behind its port buffer, for the gates on the chain ends
set test_mode_net [[$block findBTerm test_mode] getNet]
foreach iterm [$test_mode_net getITerms] {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set test_mode_net [[[$iterm getInst] findITerm X] getNet]
  }
}

# Connections
set length 0.0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 405 "No scan_in or scan_out port for chain $k."
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $in_net
  }

  # The same gate on the chain input leaves the first SCD constant outside scan
  set in_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_in_gate_$k"]
  $in_gate setLocation {*}[[lindex $chain 0] getLocation]
  $in_gate setPlacementStatus PLACED
  [$in_gate findITerm A] connect $in_net
  [$in_gate findITerm B] connect $test_mode_net
  set previous [odb::dbNet_create $block "scan_in_gated_$k"]
  [$in_gate findITerm X] connect $previous
  set last_xy {}
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    set xy [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
    if {$last_xy ne ""} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
  }

  # The port's buffer takes the last Q in place of its tie cell
  set out_net [$out_port getNet]
  set buffer [scan_driver $out_net]
  if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[[$buffer getInst] getMaster] getName]]} {
    utl::error FLW 406 "scan_out\[$k\] has no buffer of its own."
  }
  # An AND with test_mode holds the port at 0 in functional mode, so the chain
  # end toggles no pin and the scan ports need no budget outside scan.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$k"]
  $gate setLocation {*}[[$buffer getInst] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$k"]
  [$gate findITerm X] connect $gated_net
  set input [[$buffer getInst] findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $gated_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 407 "Scan chain $k: [llength $chain] flops on [expr {$k == $scan_apb_chain ? $scan_apb_clock : $scan_dsp_clock}], from [[lindex $chain 0] getName] to [[lindex $chain end] getName]."
}
utl::info FLW 408 [format "Scan chains stitched, %.0f um from flop to flop in all." $length]
