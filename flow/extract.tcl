# Parasitics of a routed DEF at the three corners, with sign-off's extractor
# and rules
#
# The layout tool's own extractor gives about 5% more capacitance than
# sign-off's on the same layout and rules (392 against 372 pF in all), while
# OpenROAD's extractor gives the same file, so the ECO stage and the views
# both take theirs from here.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set source_def [setting_from_env EXTRACT_DEF ""]
set spef_dir [setting_from_env EXTRACT_DIR ""]
if {$source_def eq "" || $spef_dir eq ""} {
  utl::error FLW 510 "EXTRACT_DEF and EXTRACT_DIR must name the routed DEF and the folder for its SPEF files."
}
file mkdir $spef_dir

read_layouts
read_def $source_def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal $spef_dir/${design}_typ_1p20V_25C.spef
write_spef $nominal

# Slow and fast corners
# The rules hold one nominal corner. Sign-off's slow and fast files are the
# nominal one with the capacitance unit scaled, which is done here as well.
set stream [open $nominal]
set parasitics [read $stream]
close $stream
set unit_line {*C_UNIT 1 PF}
if {[string first "\n$unit_line\n" [string range $parasitics 0 2000]] < 0} {
  utl::error FLW 511 "$nominal has no line '$unit_line' in its header."
}
dict for {corner scale} $corner_capacitance_scale {
  if {$scale == 1} {
    continue
  }
  set stream [open $spef_dir/${design}_$corner.spef w]
  puts -nonewline $stream [string map [list "\n$unit_line\n" "\n*C_UNIT $scale PF\n"] $parasitics]
  close $stream
}
