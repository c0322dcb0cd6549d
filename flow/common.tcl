# Steps common to the flow stages

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_layouts {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# The SDC must apply in full, so every warning while reading it (a pattern
# that matches nothing, say) stops the stage.
proc read_constraints {file} {
  if {![file exists $file]} {
    utl::error FLW 1 "No constraints file $file."
  }
  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 2 "Constraints $file: $message"
  }
  set warnings [regexp -all -line {^\[?(WARNING|Warning|ERROR|Error)} $log]
  if {$warnings > 0} {
    utl::error FLW 3 "Constraints $file gave $warnings warnings."
  }
}

# Every endpoint is constrained, and clocks and loops are sound. Ports
# without a delay are left to the SDC's own checks.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    utl::error FLW 4 "Timing setup is incomplete, see above."
  }

  # An endpoint that only a set_max_delay from an unclocked port reaches is
  # listed as unconstrained, though it has a timed path.
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set open_ends {}
  foreach line [lrange [split $log "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] > 0 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      continue
    }
    lappend open_ends $name
  }
  if {[llength $open_ends] > 0} {
    utl::error FLW 5 "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]."
  }
}

# Every placed cell and macro has its supply pins on VDD and VSS
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 6 "[llength $open] supply pins off VDD and VSS, such as [lrange $open 0 4]."
  }
}

proc check_grid {args} {
  foreach net $::supply_nets {
    check_power_grid -net $net {*}$args
  }
}

proc write_stage {name} {
  file mkdir $::results_dir
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  write_verilog $::results_dir/$name.v
}
