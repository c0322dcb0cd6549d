# Fan-in cones of the changed registers in the resynthesized netlist, for the
# metal-only stage: the cells in each register's D and clock cones

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set change_file [setting_from_env FLOW_ECO_CHANGE ""]
set new_netlist [setting_from_env FLOW_ECO_NETLIST ""]
set cone_file [setting_from_env FLOW_ECO_CONES ""]
# A change of moved pins alone has no registers
set eco_registers {}
source $change_file

read_libraries
read_verilog $new_netlist
link_design $design
set block [ord::get_db_block]

# Registers by name without the suffix that synthesis gives the cell
proc register_instance {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 720 "Register $name matches [llength $found] cells in $::new_netlist."
  }
  return [lindex $found 0]
}

set stream [open $cone_file w]
puts $stream "# Fan-in cones of the changed registers in $new_netlist"
foreach name $eco_registers {
  set inst [register_instance $name]
  set cells {}
  foreach pin_name {D CLK} {
    set pin [sta::find_pin [$inst getName]/$pin_name]
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      lappend cells [string map {\\ ""} [get_full_name $cell]]
    }
  }
  set cells [lsort -unique $cells]
  utl::info FLW 721 "Register $name: [llength $cells] cells in its cones."
  puts $stream [list dict set eco_cones $name $cells]
}
close $stream
