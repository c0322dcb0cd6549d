# Timing model of the block in one mode (VIEW_MODE) at one corner (VIEW_CORNER)

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/views_common.tcl
set_thread_count $thread_count
set mode [view_mode]
set corner [view_corner]

# Only this corner's libraries are loaded. With several, a model takes the
# slow corner's delays (sign-off help, closing, Partitions).
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $view_layout.odb
read_spef $views_dir/${design}_$corner.spef

# The mode's constraints view, which has no drivers
read_constraints $views_dir/${design}_$mode.sdc
utl::info FLW 514 "Mode $mode at $corner: worst setup slack [worst_slack max], worst hold slack [worst_slack min]."

# The model leaves out exceptions with -to, which only the handshake between
# the clock domains has, and it lies between registers inside the block.
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $views_dir/${design}_${mode}_$corner.lib
