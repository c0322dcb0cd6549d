# Routing stage: global route, timing on the global routes, antenna repair,
# detailed route, fill cells

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set_thread_count $route_threads

read_corner_libraries
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_modes 0 {slow fast} {fast}
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Global route
dict for {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes

# Setup and hold on the global routes, then the routes of what moved
repair_timing -setup -setup_margin $setup_margin
repair_port_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
utl::redirectStringBegin
global_route -congestion_report_file $results_dir/5_congestion.rpt -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
estimate_parasitics -global_routing

# Detailed routing starts only from global routes without overflow: an edge
# left over its tracks by the global router becomes a knot of detailed
# routing violations or a long detour.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $log -> over_h over_v over_total]} {
  utl::error FLW 36 "No total line in the global router's congestion report."
}
foreach line [regexp -all -inline -line {^Metal\d\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*[1-9]\d*\s*$} $log] {
  utl::warn FLW 37 "Global route overflow: $line"
}
if {$over_total > 0} {
  utl::error FLW 38 "Global route leaves $over_total gcell edges over their tracks; detailed routing is not started."
}
utl::info FLW 39 "Global route overflow: 0 gcell edges on every layer."
report_scenes
report_port_timing

# Antennas, on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# Detailed route
detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1
utl::info FLW 31 "Router violations after detailed routing: [count_route_violations $results_dir/5_route_drc.rpt]."

# Fill cells, then the checks again
filler_placement $fill_cells
global_connect
check_placement -verbose
set violations [count_route_violations $results_dir/5_route_drc.rpt]
set antennas [check_antennas]
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 32 "$violations router violations and $antennas antenna violations on the routed layout."
}
utl::info FLW 33 "No router or antenna violation on the routed layout."
check_supply_pins
check_grid

# Report
# Timing on extracted wires is the ECO stage's, which reads sign-off's parasitics.
report_design_area
report_cell_usage

write_stage 5_route $fill_cells
