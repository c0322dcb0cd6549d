# Power of one activity file on the placed or routed txdfe, typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries and views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

# Layout
read_def $::env(POWER_DEF)

# The simulator runs the layout's own netlist, so that every cell pin in the trace
# has the name that the layout gives it.
if {[info exists ::env(POWER_NETLIST)]} {
    write_verilog $::env(POWER_NETLIST)
    exit
}

# Constraints
read_sdc $::env(POWER_SDC)

# Parasitics
# Without a SPEF the wires are estimated from the placement, with the per-layer
# resistance and capacitance that the placement flow uses.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# Activity
if {[info exists ::env(POWER_SAIF)]} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
} else {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
}
report_activity_annotation

# Results
report_power
report_power -digits 6 -format json > $::env(POWER_JSON)
report_power -instances [get_cells *] -digits 6 -format json > $::env(POWER_INSTANCES)
