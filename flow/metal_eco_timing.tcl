# Timing of a metal-only change on sign-off's parasitics: every mode at the
# slow, typical and fast corners, with no repair. A setup or hold slack
# below zero, or a broken slew, capacitance or fanout limit, stops the stage.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/endpoint_class.tcl

set stage [setting_from_env FLOW_ECO_STAGE eco]
set spef_dir [setting_from_env FLOW_ECO_SPEF $results_dir/spef]
set report_file $results_dir/${stage}_timing.txt

read_corner_libraries
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
set corners {slow typ fast}
read_modes 0 $corners
foreach scene [get_scenes] {
  set name [get_name $scene]
  set corner [set [lindex [split $name _] end]_corner]
  set spef $spef_dir/${design}_$corner.spef
  if {![file isfile $spef]} {
    utl::error FLW 730 "No parasitics $spef for scene $name."
  }
  read_spef -corner $name $spef
}
read_modes 1 $corners
report_scenes

# Worst slack of each scene, and the worst paths through the spare cells used
set lines {}
lappend lines "Timing of $results_dir/$stage.odb on the parasitics in $spef_dir"
lappend lines ""
lappend lines [format "%-22s %9s %9s %8s %8s" scene setup hold "setup<0" "hold<0"]
set failing 0
foreach scene [get_scenes] {
  set row [list [get_name $scene]]
  set counts {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0.0]
    set worst [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
    lappend row [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
    lappend counts [llength $paths]
    incr failing [llength $paths]
  }
  lappend lines [format "%-22s %9s %9s %8d %8d" {*}$row {*}$counts]
}
set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
              fanout [sta::max_fanout_violation_count]]
incr failing [tcl::mathop::+ {*}[dict values $limits]]
lappend lines ""
lappend lines "Limit violations: [join [lmap {kind count} $limits { string cat "$count $kind" }] {, }]"

set spares {}
set stream [open $results_dir/${stage}_changes.txt]
foreach line [split [read $stream] \n] {
  lassign $line cell master
  if {[string match ${spare_prefix}_* $cell] && [string match sg13g2_* $master] && $master ne $spare_clock_gate} {
    lappend spares $cell
  }
}
close $stream
lappend lines ""
lappend lines "Worst paths through each spare cell used (setup at any corner, hold at any corner)"
lappend lines [format "%-28s %9s %-21s %9s %-21s" cell setup class hold class]
foreach cell $spares {
  set output ""
  foreach pin [get_pins -quiet -of_objects [get_cells $cell]] {
    if {[get_property $pin direction] eq "output" && ![string match */Q_N [get_full_name $pin]]} {
      set output $pin
    }
  }
  set row [list $cell]
  foreach delay {max min} {
    set best ""
    if {$output ne ""} {
      foreach scene [get_scenes] {
        foreach path [find_timing_paths -through $output -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
          if {$best eq "" || [get_property $path slack] < [get_property $best slack]} {
            set best $path
          }
        }
      }
    }
    if {$best eq ""} {
      lappend row - untimed
    } else {
      lappend row [format %.3f [get_property $best slack]] [lindex [path_class $best] 0]
    }
  }
  lappend lines [format "%-28s %9s %-21s %9s %-21s" {*}$row]
}

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
report_checks -path_delay max -through [get_pins -quiet -of_objects [get_cells $spares]] -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -through [get_pins -quiet -of_objects [get_cells $spares]] -group_path_count 3 -format full_clock_expanded

if {$failing > 0} {
  utl::error FLW 731 "$failing timing checks fail on the changed layout; a fix would need a new cell or a repair, which a metal-only change can't make."
}
utl::info FLW 732 "Every mode and corner meets timing on the changed layout."
