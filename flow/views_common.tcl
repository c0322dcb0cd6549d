# Names and steps shared by the views of the routed block and their read-back

set views_dir [setting_from_env FLOW_VIEWS $results_dir/views]
# Database of the layout whose views these are, without its extension
set view_layout [setting_from_env FLOW_VIEW_LAYOUT $results_dir/6_final]
set view_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set model_corners {
  func  {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
  shift {slow_1p08V_125C fast_1p32V_m40C}
}
# The cells' and SRAMs' Liberty at one corner; the SRAMs' fast view is at -55 C
proc corner_libraries {corner} {
  set sram_corner [string map {m40C m55C} $corner]
  set libraries [list $::cell_lib_dir/sg13g2_stdcell_$corner.lib]
  foreach master $::macro_masters {
    lappend libraries $::kit_ref/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
  return $libraries
}

proc view_corner {} {
  set corner [setting_from_env VIEW_CORNER ""]
  if {$corner ni $::view_corners} {
    utl::error FLW 501 "VIEW_CORNER must be one of $::view_corners, not '$corner'."
  }
  return $corner
}

proc view_mode {} {
  set mode [setting_from_env VIEW_MODE ""]
  if {![dict exists $::mode_sdc $mode]} {
    utl::error FLW 502 "VIEW_MODE must be one of [dict keys $::mode_sdc], not '$mode'."
  }
  return $mode
}

# Runs a command that reads, links or times a view. The session stops if the
# command fails or prints any warning or error, except those whose message
# IDs match allowed (a regular expression).
proc without_warnings {allowed args} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $args} result]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  set what "[lindex $args 0] [lindex $args end]"
  if {$failed} {
    utl::error FLW 503 "$what failed: $result"
  }
  set warnings 0
  foreach line [split $log "\n"] {
    if {![regexp {^\[?(WARNING|Warning|ERROR|Error)\M\s*([A-Z]+-[0-9]+)?} $line -> kind id]} {
      continue
    }
    if {$allowed ne "" && $id ne "" && [regexp "^($allowed)\$" $id]} {
      continue
    }
    incr warnings
  }
  if {$warnings > 0} {
    utl::error FLW 504 "$what gave $warnings warnings, see above."
  }
  return $result
}

# Findings of a read-back; the session fails at the end if there is any
set findings 0

proc finding {text} {
  puts "CHECK FAIL: $text"
  incr ::findings
}

proc end_of_checks {} {
  if {$::findings > 0} {
    utl::error FLW 505 "$::findings findings in the views, see CHECK FAIL above."
  }
}

# One line for each view, which make prints at the end
proc view_summary {view text} {
  utl::info FLW 506 "View $view: $text"
}

# Worst slack of every path group in the current scene, or "none"
proc worst_slack {delay {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay {*}$options -sort_by_slack] {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}
