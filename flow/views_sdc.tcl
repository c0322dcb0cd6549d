# Constraints view of one mode (VIEW_MODE) on the built clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/views_common.tcl
set_thread_count $thread_count
set mode [view_mode]

# Layout and parasitics at the slow and the fast corner, as the flow closed it
read_corner_libraries
read_db $view_layout.odb
set_mode $mode
foreach corner {slow_1p08V_125C fast_1p32V_m40C} libraries [list $slow_libs $fast_libs] {
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
  read_spef -corner ${mode}_$corner $views_dir/${design}_$corner.spef
}

# Constraints without drivers
# The input drivers name the slow library, which every other corner's timing
# and timing model would then take too, and the clock port's driver would be
# counted into every arc of a timing model. The top's own cells drive the ports.
set undriven $views_dir/logs/${mode}_undriven.sdc
write_undriven_sdc [dict get $mode_sdc $mode] $undriven

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints $undriven $mode
check_constraints
utl::info FLW 513 "Mode $mode: worst setup slack [worst_slack max], worst hold slack [worst_slack min]."
write_sdc -mode $mode $views_dir/${design}_$mode.sdc
