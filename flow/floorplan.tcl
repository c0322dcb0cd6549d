# Floorplan stage: outline, rows, tracks, macros, pins, scan swap, power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set_thread_count $thread_count

# Design
read_layouts
read_libraries
read_verilog $netlist
link_design $design
read_constraints $sdc_file
check_constraints

# Area after the scan swap and tie repair, for the report only
# Tie repair gives every tied pin its own tie cell, but flops' reset pins
# share one in groups.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set master_name [$master getName]
  if {[dict exists $scan_swap_map $master_name]} {
    set scan_master [$db findMaster [dict get $scan_swap_map $master_name]]
    set scan_area [expr {$scan_area + [ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]] - $area}]
  }
  if {$master_name in {sg13g2_tiehi sg13g2_tielo}} {
    set resets 0
    set others 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] eq $inst} continue
        if {[[$load getMTerm] getName] eq "RESET_B"} { incr resets } else { incr others }
      }
    }
    set ties [expr {$others + ($resets + $reset_tie_group - 1) / $reset_tie_group}]
    set tie_area [expr {$tie_area + ($ties - 1) * $area}]
  }
}
set placed_area [expr {$cell_area + $scan_area + $tie_area}]
set final_area [expr {$placed_area * (1.0 + $growth_after_place)}]

# Frozen outline, long axis west to east
# The core must be a whole number of sites and rows, or the rows would not
# fill it.
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    utl::error FLW 14 "Core size $size um is not a multiple of $step um."
  }
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
utl::info FLW 11 [format "Cells %.0f um2, scan %+.0f, ties %+.0f, macros %.0f; expected routed cells %.0f, %.1f%% of the core." \
  $cell_area $scan_area $tie_area $macro_area $final_area [expr {100.0 * ($final_area + $macro_area) / ($core_width * $core_height)}]]
utl::info FLW 12 [format "Core %.2f x %.2f um (%.4f mm2), die %.2f x %.2f um (%.0f um2)." \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

dict for {layer pitch} $track_pitch {
  make_tracks $layer -x_offset 0 -x_pitch [lindex $pitch 0] -y_offset 0 -y_pitch [lindex $pitch 1]
}

# Macros, then rows cut around them
# The kit has no tap or end cells, so cutting the rows is the whole tap step.
source $flow_dir/macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source $flow_dir/pins.tcl

# The metal revision's tie cells keep their own nets, the open ones included,
# through the scan swap's and the tie repair's clean-up and every later
# repair
set revision_count 0
foreach inst [$block getInsts] {
  if {![string match $metal_revision_cells [string map {\\ ""} [$inst getName]]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_count
}
utl::info FLW 14 "Metal revision: $revision_count tie cells kept."

# Scan flops, ahead of the grid, then one tie cell for every tied pin
# Timing drops the SDC exceptions on the flops that the swap recreates
# (STA-3294), so the constraints are checked again only in the next stage,
# which reads them afresh.
source $flow_dir/scan_swap.tcl

foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout -separation $tie_separation [get_lib_pins */$tie]
}

# The dsp domain resets synchronously, so most flops' RESET_B is tied high.
# Flops of neighbouring names (bits of one register) share a tie cell in
# groups of reset_tie_group, the kit's fanout limit, and placement keeps the
# group together.
set reset_ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [$inst isDoNotTouch]} continue
  set net [[$inst findITerm L_HI] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "RESET_B"} {
    lappend reset_ties [list [[[lindex $loads 0] getInst] getName] $inst [lindex $loads 0]]
  }
}
set reset_ties [lsort -dictionary -index 0 $reset_ties]
set removed 0
for {set first 0} {$first < [llength $reset_ties]} {incr first $reset_tie_group} {
  set keeper [lindex $reset_ties $first 1]
  set keeper_net [[$keeper findITerm L_HI] getNet]
  foreach entry [lrange $reset_ties [expr {$first + 1}] [expr {$first + $reset_tie_group - 1}]] {
    lassign $entry name tie load
    set old_net [$load getNet]
    $load disconnect
    $load connect $keeper_net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old_net
    incr removed
  }
}
utl::info FLW 13 "Reset ties shared in groups of $reset_tie_group: $removed tie cells removed."

# Power grid
source $flow_dir/pdn.tcl
check_supply_pins
check_grid -floorplanning
write_stage 2_floorplan
