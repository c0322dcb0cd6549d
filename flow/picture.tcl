# Layout picture of a stage's DEF

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set stage [setting_from_env FLOW_STAGE 3_place]
set picture [setting_from_env FLOW_PICTURE $results_dir/$stage.png]
read_layouts
read_def $results_dir/$stage.def

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible true
save_image -width 2400 $picture
