# Swap plain flops for scan flops
#
# Each flop of scan_swap_map is replaced by its scan twin under the same name,
# with SCE on scan_en. Until the chains are stitched by location, SCD is tied
# to the flop's own Q: that adds no cell and puts on each Q the one extra load
# that the stitched chain will. This must run before the power grid is built.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm $scan_enable_port]
if {$scan_port eq "NULL"} {
  utl::error FLW 301 "No port $scan_enable_port."
}
set scan_net [$scan_port getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap_map $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap_map $master_name]]
  if {$scan_master eq "NULL"} {
    utl::error FLW 302 "No master [dict get $scan_swap_map $master_name]."
  }

  # Old connections
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  # Scan twin
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_net
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_inst findITerm Q] connect [dict get $nets Q]
  }
  [$scan_inst findITerm SCD] connect [dict get $nets Q]
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# Test enables of the clock gates
# Synthesis ties SCE low on the gates it infers, which would leave their
# flops unclocked in shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_net} {
    $enable disconnect
    $enable connect $scan_net
    incr gates
  }
}

# Tie cells left without a load, but for those kept on purpose
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Every flop with a reset pin is now a scan flop
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm RESET_B] ne "NULL" && [$master findMTerm SCE] eq "NULL"
      && [string match sg13g2_df* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 303 "[llength $plain] flops have no scan twin, such as [lindex $plain 0]."
}
utl::info FLW 304 "$swapped flops swapped to scan flops, $gates clock gates put on $scan_enable_port."
