# Placement stage: global placement, repair, legal placement, checks

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set_thread_count $thread_count

read_libraries
read_db $results_dir/2_floorplan.odb
read_constraints $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Padded cells
set block [ord::get_db_block]
set padded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $padded_masters} {
    lappend padded $inst
  }
}
if {[llength $padded] == 0} {
  utl::error FLW 624 "No cell of $padded_masters to pad."
}
set_placement_padding -instances $padded -left $padded_sites -right $padded_sites
utl::info FLW 625 "Padding of $padded_sites sites on each side of [llength $padded] cells of $padded_masters."

# First pass, spare cells among the logic, scan chains by location, then the
# timed pass
# The pins are fixed since the floorplan, so both passes pull the logic
# towards them.
set port_place_step registers
source $flow_dir/port_registers.tcl
global_placement -density $place_density
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# A buffer at every port; buffer_ports leaves out the ports under case analysis
buffer_ports
foreach name $case_ports {
  insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $case_port_buffer -buffer_name ${name}_port
}
set port_place_step buffers
source $flow_dir/port_registers.tcl
global_placement -timing_driven -routability_driven -density $place_density

# The metal revision's tie cells beside the read terms where the timed pass
# has put them
source $flow_dir/metal_revision.tcl
source $flow_dir/clock_followers.tcl

# Slew, load and fanout repair, then legal rows
# Ports under case analysis, scan_en among them, get their trees here too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
optimize_mirroring

# Checks
global_connect
check_supply_pins
check_grid
check_placement -verbose
check_constraints

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout}

write_stage 3_place
