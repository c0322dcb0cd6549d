# Functional mode: dsp_clk 133 MHz, apb_clk 50 MHz, asynchronous to each other

# dsp_clk
create_clock -name dsp_clk -period 7.518 [get_ports dsp_clk]
set_clock_uncertainty -setup 0.226 [get_clocks dsp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dsp_clk]

# apb_clk
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan is off in functional mode, so the shift paths and the reset bypass are left out of timing.
set_case_analysis 0 [get_ports test_mode]
# Holding scan_en low keeps the clock gates' test enables and the scan muxes at their functional arm.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {dsp_clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [get_ports {dsp_clk apb_clk}]
set_load 0.020 [get_ports {ctl_* apb_p* dsp_rst_n apb_rst_n test_mode scan_*}]
set_load 0.050 [get_ports {dac_* adc_*}]

source /opt/signoff/sdc.tcl

# Protocol controller, west edge, against the mean dsp_clk arrival
set controller [at_mean_arrival dsp_clk]
set_input_delay {*}$controller -max 3.0 [get_ports {ctl_cmd_valid ctl_cmd_data* ctl_carrier_on}]
set_input_delay {*}$controller -min 0.0 [get_ports {ctl_cmd_valid ctl_cmd_data* ctl_carrier_on}]
set_output_delay {*}$controller -max 3.0 [get_ports {ctl_cmd_ready ctl_frame_end ctl_hop_pending}]
set_output_delay {*}$controller -min 0.0 [get_ports {ctl_cmd_ready ctl_frame_end ctl_hop_pending}]

# Feedback ADC and DAC, east edge, against dsp_clk at the block's pin
set_input_delay -clock dsp_clk -max 3.8 [get_ports {adc_i* adc_q*}]
set_input_delay -clock dsp_clk -min 0.0 [get_ports {adc_i* adc_q*}]
set_output_delay -clock dsp_clk -max 3.4 [get_ports {dac_i* dac_q*}]
set_output_delay -clock dsp_clk -min 0.0 [get_ports {dac_i* dac_q*}]

# APB3 host port, north edge, against the mean apb_clk arrival
set host [at_mean_arrival apb_clk]
set_input_delay {*}$host -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$host -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$host -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$host -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]


# Asynchronous resets
set resets [get_ports {dsp_rst_n apb_rst_n}]
# Both resets enter only through synchronizers (dsp_rst_n in both domains, apb_rst_n at the
# clear pins of its own), so a bound of one dsp_clk period replaces the timed edge.
set_max_delay 7.5 -ignore_clock_latency -from $resets
# The synchronizers take the resets at any time, so no hold requirement exists.
set_false_path -hold -from $resets

source constraints/crossings.tcl
