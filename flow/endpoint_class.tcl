# Endpoint classes of timing paths, shared by the ECO stage and the
# hold-buffer table. A path goes to the first class that fits: SRAM inputs,
# ADC inputs, SRAM outputs, scan, crossings, register to register, other.

set endpoint_classes {"SRAM inputs" "ADC inputs" "SRAM outputs" scan crossings "register to register" other}

proc port_group {name} {
  regsub {\[[0-9]+\]$} $name {} group
  return $group
}

# The SRAM instances read as memories, not as macros, in the timer
proc is_sram {inst} {
  expr {[get_property $inst is_memory] || [get_property $inst is_macro]}
}

proc pin_label {pin} {
  if {[get_property $pin is_port]} {
    return "port [port_group [get_full_name $pin]]"
  }
  set inst [get_property $pin instance]
  if {[is_sram $inst]} {
    return "SRAM [get_property $pin name]"
  }
  if {[get_property $inst is_sequential]} {
    return "register [get_property $pin name]"
  }
  return "[get_property $inst ref_name] [get_property $pin name]"
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

# Class of a timing path by its ends: {class detail}
proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_port [get_property $start is_port]
  set start_name [get_full_name $start]
  set finish_cell [expr {[get_property $finish is_port] ? "" : [get_property $finish instance]}]
  set finish_pin [get_property $finish name]
  set detail "[pin_label $start] to [pin_label $finish]"

  if {$finish_cell ne "" && [is_sram $finish_cell]} {
    return [list "SRAM inputs" $detail]
  }
  if {$start_port && [string match adc_* $start_name]} {
    return [list "ADC inputs" $detail]
  }
  if {!$start_port && [is_sram [get_property $start instance]]} {
    return [list "SRAM outputs" $detail]
  }
  if {$finish_pin in {SCD SCE} || ($start_port && [port_group $start_name] in [list scan_in $::scan_enable_port])} {
    return [list scan $detail]
  }
  set sync_first [expr {$finish_cell ne "" && [string match $::scan_sync_first [get_full_name $finish_cell]]}]
  set start_clock [clock_name [get_property $end startpoint_clock]]
  set finish_clock [clock_name [get_property $end endpoint_clock]]
  if {$sync_first || $start_clock ne $finish_clock || ($start_port && $start_name in {dsp_rst_n apb_rst_n})} {
    return [list crossings $detail]
  }
  if {!$start_port && $finish_cell ne "" && [get_property $finish_cell is_sequential]
      && [get_property [get_property $start instance] is_sequential]} {
    return [list "register to register" $detail]
  }
  return [list other $detail]
}
