# Read-back of the netlist, parasitics and constraints views: one mode (VIEW_MODE) timed at one corner (VIEW_CORNER)

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/views_common.tcl
set_thread_count $thread_count
set mode [view_mode]
set corner [view_corner]

read_layouts
foreach library [corner_libraries $corner] {
  read_liberty $library
}
without_warnings {} read_verilog $views_dir/$design.v
without_warnings {} link_design $design
without_warnings {} read_spef $views_dir/${design}_$corner.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers\.\n(.*)Found ([0-9]+) partially unannotated drivers} $annotation -> unannotated listed partial]} {
  utl::error FLW 542 "No count in the parasitic annotation report:\n$annotation"
}
# An input port that nothing reads (apb_paddr[1:0]) has no wire, so the
# extractor writes no net for it.
set missing 0
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    continue
  }
  # So has an output that drives nothing, such as a spare gate's
  # (the timer hands back an empty net object for an unconnected pin).
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
    set net [get_nets -quiet -of_objects $pin]
    if {[catch {get_full_name $net}] || ([llength [get_pins -quiet -of_objects $net]] == 1
                                          && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      continue
    }
  }
  incr missing
}
if {[llength [split [string trim $listed] "\n"]] != $unannotated && $unannotated > 0} {
  utl::error FLW 543 "The annotation report lists other than $unannotated drivers:\n$annotation"
}
if {$missing + $partial > 0} {
  finding "${design}_$corner.spef: $missing drivers without parasitics and $partial in part"
}
without_warnings {} read_sdc $views_dir/${design}_$mode.sdc

# Slack
set setup [without_warnings {} worst_slack max]
set hold [without_warnings {} worst_slack min]
foreach {kind slack} [list setup $setup hold $hold] {
  if {$slack eq "none" || $slack < 0} {
    finding "$mode at $corner: worst $kind slack $slack"
  }
}

# Ports with timed paths, which the mode's timing models must have arcs for
set timed {}
foreach port [all_inputs -no_clocks] {
  if {[llength [find_timing_paths -from $port -path_delay min_max]] > 0} {
    lappend timed [get_full_name $port]
  }
}
foreach port [all_outputs] {
  if {[llength [find_timing_paths -to $port -path_delay min_max]] > 0} {
    lappend timed [get_full_name $port]
  }
}
set stream [open $views_dir/logs/timed_ports_${mode}_$corner.txt w]
puts $stream [join [lsort $timed] "\n"]
close $stream

view_summary "$design.v, ${design}_$corner.spef, ${design}_$mode.sdc" "$mode at $corner,\
  [llength [get_cells *]] instances linked, every driver annotated, [llength $timed] ports timed,\
  worst setup slack $setup ns, worst hold slack $hold ns"

end_of_checks
