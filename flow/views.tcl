# Views of the routed block for the top level: abstract, netlists, parasitics

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/views_common.tcl
set_thread_count $thread_count
file mkdir $views_dir

read_db $view_layout.odb

# Abstract
# Every layer that the block uses, Metal1 to TopMetal1, is blocked over the
# whole die, so the top routes over the block on TopMetal2 alone and joins
# its supplies there.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# Netlists, without fill cells
write_verilog -remove_cells $fill_cells $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/${design}_pwr.v
