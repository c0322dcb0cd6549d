# Settings of the physical flow, by stage

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and files
set design txdfe
set netlist [setting_from_env FLOW_NETLIST $project_dir/build/txdfe/synth.v]
set sdc_file [setting_from_env FLOW_SDC $project_dir/constraints/func.sdc]
set shift_sdc_file [setting_from_env FLOW_SHIFT_SDC $project_dir/constraints/shift.sdc]
# From the clock tree on, both modes are timed and repaired.
set mode_sdc [dict create func $sdc_file shift $shift_sdc_file]
set results_dir [setting_from_env FLOW_OUT $project_dir/build/txdfe]
set thread_count [setting_from_env FLOW_THREADS 8]

# Kit
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_lefs [lmap master $macro_masters { string cat $kit_ref/sg13g2_sram/lef/$master.lef }]
# Timing reads the standard-cell Liberty that sign-off reads, the flow scripts'
# platform copy in its installed place. The kit's newer revision gives most
# input pins a capacitance range, and on it the flow read setup 0.285 ns and
# hold 13 to 16 ps below sign-off (run timing-01).
set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_corner slow_1p08V_125C
set slow_libs [list $cell_lib_dir/sg13g2_stdcell_$slow_corner.lib]
foreach master $macro_masters {
  lappend slow_libs $kit_ref/sg13g2_sram/lib/${master}_$slow_corner.lib
}
# Hold is closed at the fast corner, where the SRAMs have their own view at -55 C.
# The ECO stage also times the typical corner, as sign-off does.
set typ_corner typ_1p20V_25C
set typ_libs [list $cell_lib_dir/sg13g2_stdcell_$typ_corner.lib]
foreach master $macro_masters {
  lappend typ_libs $kit_ref/sg13g2_sram/lib/${master}_$typ_corner.lib
}
set fast_corner fast_1p32V_m40C
set fast_libs [list $cell_lib_dir/sg13g2_stdcell_$fast_corner.lib]
foreach master $macro_masters {
  lappend fast_libs $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Sign-off's three SPEF files come from one extraction and differ only in
# C_UNIT, so its slow and fast corners are the nominal capacitance scaled by
# these factors, with the resistance as extracted. The flow does the same.
set corner_capacitance_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
set supply_nets {VDD VSS}
set supply_voltage 1.2

# Floorplan
# The outline is frozen: the core and die are the specification's figures,
# derived once at RTL freeze from the routed area of route-04 (52% at 1.6:1),
# so that no netlist change can move them.
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_width 1930.56
set core_height 1209.60
set target_utilization 0.52
set aspect_ratio 1.6
# Expected growth from the placed cells to the routed ones, which the
# floorplan check uses to judge the placed layout (route-04: 6%; 2.7% at the
# frozen outline in route-05, where placement spreads the cells more).
set growth_after_place 0.03
set core_margin_x [expr {20 * $site_width}]
set core_margin_y [expr {3 * $row_height}]
set track_pitch {Metal1 {0.48 0.48} Metal2 {0.42 0.42} Metal3 {0.48 0.48} Metal4 {0.42 0.42} Metal5 {0.48 0.48}
                 TopMetal1 {2.28 2.28} TopMetal2 {4.0 4.0}}

# Macros
# Each entry: instance path, the edge it lines, where along it, orientation.
# Every SRAM has its pins on its south edge in R0, so the north row keeps R0
# and the south row is mirrored (MX) to face the core.
set macro_halo 20.0
set macro_channel 40.0
set macro_plan {
  {u_encoder/u_edge_ram/u_macro       north west R0}
  {u_predist/g_tap[0]/u_lut/u_macro   north east R0}
  {u_predist/g_tap[2]/u_lut/u_macro   north next R0}
  {u_predist/g_tap[1]/u_lut/u_macro   south east MX}
  {u_capture/u_cap_ram/u_macro        south next MX}
}

# Pins
# Every signal pin is placed fixed from the pin table, which is written from
# release 1.2's routed layout. The layers are those of its pins.
set pin_table $flow_dir/pin_table.tsv
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Routing layers
set min_routing_layer Metal2
set max_routing_layer Metal5
set top_supply_layer TopMetal1

# Power grid (derivation in the physical design document)
set rail_width 0.44
set topmetal1_width 2.6
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
# The core's Metal5 straps lie between two rails, a VDD strap every 20 rows.
set metal5_width 1.6
set metal5_pitch 75.6
set metal5_offset 13.6
set macro_metal5_width 1.6
set macro_metal5_pitch 25.2
set macro_metal5_offset 8.0

# Scan
# Plain flops are swapped for their scan twins after the floorplan and ahead
# of the power grid. Chains 0 to 6 share the dsp_clk flops, chain 7 holds the
# apb_clk flops.
set scan_chain_count 8
set scan_apb_chain 7
set scan_dsp_clock dsp_clk
set scan_apb_clock apb_clk
# The first stage of every synchronizer (sync_2ff's and the reset
# synchronizers' meta flops) stays inside its chain.
set scan_sync_first {*.meta$_*}
# Chains follow bands of eight rows, west to east and back.
set scan_band_height 30.24
set scan_enable_port scan_en
set scan_swap_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Spare cells
# About 1.4% of the cells, in groups for small metal-only changes (register
# decode and read multiplexers, control state, datapath fixes). A grid of 7 by
# 4 squares puts a group within 100 um of every unit; each group is 28 cells
# in four rows. The spare flops clock through a spare gate that takes its
# clock from a unit's main clock gate, so that in listening only the groups
# of the units that run then see a clock edge (derivation in the
# specification, section Spare cells).
set spare_prefix spare
set spare_grid {7 4}
set spare_min_cells 200
set spare_unit_radius 100.0
set spare_rows_per_group 4
set spare_gates {
  sg13g2_inv_2 2
  sg13g2_buf_2 1
  sg13g2_nand2_1 3
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 2
  sg13g2_o21ai_1 2
  sg13g2_mux2_1 2
  sg13g2_xor2_1 1
}
set spare_flop sg13g2_sdfrbp_1
set spare_flops 4
set spare_clock_gate sg13g2_slgcp_1
set spare_diode sg13g2_antennanp
set spare_diodes 2
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_unit_gates {
  u_encoder    u_encoder.u_gate.u_cell
  u_mask_fir   u_mask_fir.u_gate.u_cell
  u_halfband   u_halfband.u_gate.u_cell
  u_cic        u_cic.u_gate.u_cell
  u_nco        u_nco.u_gate_phase.u_cell
  u_mixer      u_mixer.u_gate.u_cell
  u_predist    u_predist.u_gate_main.u_cell
  u_capture    u_capture.u_gate.u_cell
  u_energy     u_energy.u_run_gate.u_cell
  u_adc_port   u_adc_port.u_gate.u_cell
  u_sched      u_sched.u_pulse_gate.u_cell
  u_regs       u_regs.u_config_gate.u_cell
}

# Metal revision
# ID[7:0] come from a tie-high and a tie-low cell per bit; the bit's read term
# sits on one of them and the other's output is open. Each pair is fixed next
# to its read term, so that a metal-only change flips a bit with a connection
# of a few um.
set metal_revision_cells {u_regs.u_metal_revision.g_bit*}

# Placement
# The rows hold about 46% cells after placement and 48% after routing, so a
# target density of 0.5 spreads the logic nearly evenly over the core. At 0.65
# the placer packed the energy detector's channel filter (its history read
# multiplexers) and left holes elsewhere, and global routing overflowed there
# by one or two Metal3 tracks (run route-05).
set place_density 0.50
# Port registers of the controller, DAC, ADC and APB interfaces and their port
# buffers are held beside their pins (flow/port_registers.tcl). A band along
# the core edge, three buf_1 wide, is kept for the buffers.
set port_register_prefixes {ctl_ dac_ adc_ apb_p}
set port_buffer_band 6.0
# Interfaces whose port timing the clock tree and routing stages report
set port_timing_interfaces {controller ctl_* DAC dac_* ADC adc_* APB apb_p*}
# Delay cells for the held ports' hold, and the most of them on one port. An
# input needs about the clock's latency at the fast corner, so it takes the
# longer cell.
set port_output_hold_cell sg13g2_dlygate4sd1_1
set port_input_hold_cell sg13g2_dlygate4sd3_1
set port_hold_cells 4
# Every two-input AND-OR cell (a22oi) is padded by two sites on each side.
# Its four inputs need Metal2 access within 2.4 um, and each Metal2 edge that
# global routing left over its tracks sat among rows of them: the channel
# filter's history read terms (release 2.0's first layout), the
# predistorter's tap-0 multiplier terms without the region gate, and, with
# one site of padding, the scheduler's terms at (813, 725) um (route-10).
set padded_masters {sg13g2_a22oi_1}
set padded_sites 2
# Flops placed with their clock gate's other sinks (flow/clock_followers.tcl)
set clock_followers {u_nco.mode*}
set tie_separation 5.0
set reset_tie_group 8
set case_ports {scan_en test_mode}
set case_port_buffer sg13g2_buf_4
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Clock tree
# IHP's fanout limit of 8 binds the clock cells too, so leaf clusters hold at
# most 8 sinks. The skew bound keeps the registers at the ports within sign-off's
# 500 ps of the mean arrival and leaves the tree little to spend on useful skew.
set cts_cluster_size 8
set cts_max_skew 0.25
# The part of the dsp_clk tree ahead of the clock gates runs in every power
# state. With the tree builder's own slew aim (92.5 ps at the slow corner) it
# used 19 sg13g2_buf_16, each drawing about 20 uW of internal power at 133 MHz
# however light its load, and listening came to 15.6% of full load (run
# power-04). The tree aims at 0.2 ns at the slow corner instead, well inside
# sign-off's clock slew bar of 150 ps at typical, and is built from buf_1 to
# buf_8 alone.
set cts_max_slew 0.2
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# Before detailed routing, hold is repaired to 0.1 ns at the fast corner on
# estimated wires, which the SRAM inputs needed.
set hold_margin 0.1
set setup_margin 0.0

# Routing
# Global routing keeps Metal2 and Metal3 well below their track counts, which
# took under half the detailed routing time of a flat 0.2 at this size.
# Metal2 keeps 40% of its tracks: with 35% (8 of 23 per edge) the second
# global route of revision 3's first layout left one edge a track over, among
# the predistorter's tap-1 multiplier terms and the setup repair's buffers on
# their read data (run route-12).
set routing_adjustment {Metal2 0.60 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_threads 8
# Plain fill: the decap cells break rule M1.b.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Timing ECO
# On sign-off's parasitics the stage repairs only where a setup slack is
# under setup_margin, a hold slack under eco_hold_margin, or a slew,
# capacitance or fanout limit is broken. Hold keeps a smaller margin than
# before routing, because the parasitics are sign-off's own, and the 50 ps
# cover the nets that the ECO routes again. With 0.1 ns the last repair of release 1.0
# added 723 hold buffers, mostly on scan and register-to-register paths that
# already met hold, and with 0.05 it added 94 (run route-06).
set eco_hold_margin 0.05
# Rounds of antenna repair and detailed routing after the rerouted nets
set eco_antenna_rounds 3
# A DAC port register whose scan successor's SCD lies more than
# dac_scan_distance um away (x plus y) drives it through a buffer of its own
# placed beside the register, so that the scan wire does not load the Q that
# drives the DAC port. The serpentine stitch can give an east-end register a
# successor hundreds of um west: on the first layout of revision 4 (run
# route-13) successors 280 and 338 um away took clock to Q from about 0.42 to
# 0.62 and 0.69 ns at the slow corner, and the DAC output to +1.05 ns.
set dac_scan_distance 60.0
set dac_scan_buffer sg13g2_buf_1
