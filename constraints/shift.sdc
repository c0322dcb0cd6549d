# Scan shift: both clocks at 25 MHz from the tester, scan_en free

# dsp_clk
create_clock -name dsp_clk -period 40.0 [get_ports dsp_clk]
set_clock_uncertainty -setup 1.2 [get_clocks dsp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dsp_clk]

# apb_clk
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 1.2 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test_mode bypasses both reset synchronizers, so the tester's resets are timed as data.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {dsp_clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

source /opt/signoff/sdc.tcl

# Tester ports on dsp_clk
set tester [at_mean_arrival dsp_clk]
set dsp_inputs [get_ports {ctl_cmd_valid ctl_cmd_data* ctl_carrier_on adc_i* adc_q* dsp_rst_n scan_en
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_outputs [get_ports {ctl_cmd_ready ctl_frame_end ctl_hop_pending dac_i* dac_q*
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$tester -max 16.0 $dsp_inputs
set_input_delay {*}$tester -min 0.0 $dsp_inputs
set_output_delay {*}$tester -max 16.0 $dsp_outputs
set_output_delay {*}$tester -min 0.0 $dsp_outputs

# Tester ports on apb_clk; scan_en and dsp_rst_n reach both domains
set tester [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_rst_n scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$tester -max 16.0 $apb_inputs
set_input_delay {*}$tester -min 0.0 $apb_inputs
set_output_delay {*}$tester -max 16.0 $apb_outputs
set_output_delay {*}$tester -min 0.0 $apb_outputs
set_input_delay {*}$tester -max 16.0 -add_delay [get_ports {scan_en dsp_rst_n}]
set_input_delay {*}$tester -min 0.0 -add_delay [get_ports {scan_en dsp_rst_n}]

source constraints/crossings.tcl
