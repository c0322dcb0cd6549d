# Clock tree stage: trees of dsp_clk and apb_clk, the constraints on the built
# tree, setup and hold repair in both modes at both corners, legal rows

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set_thread_count $thread_count

read_corner_libraries
read_db $results_dir/3_place.odb
read_modes 0 {slow fast} {fast}
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -max_slew $cts_max_slew -buf_list $cts_buffers
report_clock_latency
report_clock_skew

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_modes 1 {slow fast} {fast}
check_constraints

# Repair: setup, then hold at the fast corner with a margin
estimate_parasitics -placement
report_scenes
repair_timing -setup -setup_margin $setup_margin
repair_port_hold
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Checks
global_connect
check_supply_pins
check_grid

# Report
estimate_parasitics -placement
report_design_area
report_clock_latency
report_clock_skew
report_scenes
report_port_timing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_stage 4_cts
