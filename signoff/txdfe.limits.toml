# babirusa-txdfe: the specification's limits for the flat block txdfe
kind = "block"
kit = "ihp-sg13g2"

# Ceiling for the synthesized count: twice the planned size of about 31,000 placed cells
cells = 62000

[timing]
# CDC handshake and asynchronous reset inputs: one dsp_clk period at most
max_delay_ns = 7.5

# Functional mode: dsp_clk 133 MHz, apb_clk 50 MHz, asynchronous to each other
[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Protocol controller, west edge, on the chip's balanced dsp_clk
[[timing.port]]
name = ["ctl_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Feedback ADC, east edge, timed from the clock at the block's pin
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 50

# DAC, east edge, across the analog boundary, timed from the clock at the block's pin
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 50

# APB3 host port, north edge, on apb_clk
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock inputs
[[timing.port]]
name = ["dsp_clk", "apb_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"
load_ff = 20

# Tester budget in scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Resets and test controls in functional mode: drive and load only
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# One complex sample per dsp_clk cycle at the DAC port, from the workload run
[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 1.0

# Outline, fixed at RTL freeze: 52% routed utilization at 1.6:1, long axis
# west to east, gives a core of 1,930.56 x 1,209.60 um and, with the core
# margins, a die of 1,949.76 x 1,232.28 um
[[goal]]
figure = "die_area_um2"
max = 2403000
