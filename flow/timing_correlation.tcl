# Worst setup and hold endpoints of a final layout, timed as the ECO stage
# times it, for comparison with sign-off's figures

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set_thread_count $thread_count

set layout [setting_from_env CORR_LAYOUT ""]
set spef_dir [setting_from_env CORR_SPEF ""]
set out_dir [setting_from_env CORR_OUT ""]
if {$layout eq "" || $spef_dir eq "" || $out_dir eq ""} {
  utl::error FLW 800 "CORR_LAYOUT, CORR_SPEF and CORR_OUT must name the final DEF or ODB, its SPEF folder and the output folder."
}
if {![file isfile $layout]} {
  utl::error FLW 801 "No layout $layout."
}
# With several corners in one session, at_mean_arrival picks its reference
# register over all of them, which moved port slacks by up to 53 ps on the
# layout of release 1.1. The make function runs one corner a session, as
# sign-off does.
set corners [setting_from_env CORR_CORNERS {slow typ fast}]
set endpoint_count [setting_from_env CORR_ENDPOINTS 100]
file mkdir $out_dir

# Libraries, layout and modes as in the ECO stage
read_corner_libraries
foreach lib $typ_libs {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_layouts
  read_def $layout
}
set ::clock_tree_built 1
read_modes 0 $corners
source $rc_file

# Sign-off's parasitics, named as the flow's extraction or as sign-off names them
foreach scene [get_scenes] {
  set name [get_name $scene]
  set corner [set [lindex [split $name _] end]_corner]
  set spef ""
  foreach candidate [list $spef_dir/${design}_$corner.spef $spef_dir/$corner.spef] {
    if {[file isfile $candidate]} {
      set spef $candidate
      break
    }
  }
  if {$spef eq ""} {
    utl::error FLW 802 "No parasitics for corner $corner in $spef_dir."
  }
  read_spef -corner $name $spef
}
read_modes 1 $corners
report_parasitic_annotation

# Worst endpoints of each scene, one line each: the worst of every path group
# are gathered and the worst endpoints of them all kept.
proc worst_endpoints {scene delay count} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
                  -group_path_count $count -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
      continue
    }
    dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
  }
  set rows [lmap {endpoint entry} $worst { list {*}$entry $endpoint }]
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

foreach scene [get_scenes] {
  set name [get_name $scene]
  lassign [split $name _] mode role
  set corner [set ${role}_corner]
  set file $out_dir/${mode}_$corner.tsv
  set stream [open $file w]
  puts $stream [join {check rank slack endpoint startpoint} \t]
  foreach {check delay} {setup max hold min} {
    set rows [worst_endpoints $scene $delay $endpoint_count]
    if {[llength $rows] == 0} {
      utl::error FLW 803 "Scene $name has no $check path."
    }
    set rank 0
    foreach row $rows {
      lassign $row slack startpoint endpoint
      puts $stream [join [list $check [incr rank] [format %.4f $slack] $endpoint $startpoint] \t]
    }
    utl::info FLW 804 "Scene $name: worst $check slack [format %.4f [lindex $rows 0 0]] ns, [llength $rows] endpoints to $file."
  }
  close $stream
}
