# Delays of a layout for timed simulation at the typical corner: the routed
# layout's from sign-off's parasitics, a placed one's from estimated wires

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set source_def [setting_from_env SDF_DEF ""]
set spef [setting_from_env SDF_SPEF ""]
set sdf_file [setting_from_env SDF_OUT ""]
foreach {name value} [list SDF_DEF $source_def SDF_OUT $sdf_file] {
  if {$value eq ""} {
    utl::error FLW 520 "$name is not set: SDF_DEF and SDF_OUT name the layout's DEF and the SDF, SDF_SPEF its parasitics if routed."
  }
}

read_layouts
foreach lib $typ_libs {
  read_liberty $lib
}
read_def $source_def
if {$spef ne ""} {
  read_spef $spef
} else {
  source $rc_file
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}
# The SDC's port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints $sdc_file

# The SDC's on-chip variation would split each delay into a derated early and
# late value; the simulation takes the nominal one.
unset_timing_derate

# Options of the timer's own for the SDF writer, from the tool's make include
set sdf_options [setting_from_env FLOW_SDF_OPTIONS ""]
write_sdf -digits 4 {*}$sdf_options $sdf_file

# Worst paths at the nominal delays
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
