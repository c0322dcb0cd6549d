# Synthesis of txdfe at the slow corner: gatesyn tools/synth.tcl FILELIST SDC OUTDIR
lassign $argv filelist sdc outdir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries: the cells first, as they set the units, then the macros
# The cells as sign-off reads them: the flow scripts' platform copy
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_thread_count 8

# Registers stay as written, stored in their own polarity, so that the rtl and eqcheck pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates get the test-enable gate, so that the scan swap can tie its SCE to scan_en.
# At most eight bits behind one gate: left to cost and drive, the mask filter's 1,024 history
# flops, which share one enable, went into 235 gates of five, each a sink of the unit's
# always-running tree and drawing clock-pin power in every cycle (run tree-03).
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8

set sources {}
set file [open $filelist]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $file
read_rtl -top txdfe {*}$sources
link_design txdfe

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $outdir/synth_stages -removed $outdir/synth_removed.txt

report_results
report_estimate -path_count 20
report_checks -path_count 20 -group_path_count 5 -digits 3
report_cell_usage
write_netlist $outdir/synth.v
write_cell_counts -netlist $outdir/synth.v -top txdfe -macro_lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $outdir/synth_cells.txt
