# Handshake between the APB slave and the register file, both modes

# apb_clk to dsp_clk: the request level and the words it qualifies
set apb_handshake [get_cells {u_apb_bridge.req* u_apb_bridge.we* u_apb_bridge.addr* u_apb_bridge.wdata*}]

# regs samples req through a two-flop synchronizer and reads we, addr and wdata only
# while req is high, so each path needs a bound of one dsp_clk period, not a timed edge.
set_max_delay 7.5 -ignore_clock_latency -from $apb_handshake -to [get_clocks dsp_clk]
# The words are held for the whole request, so no hold requirement exists at the dsp side.
set_false_path -hold -from $apb_handshake -to [get_clocks dsp_clk]

# dsp_clk to apb_clk: the acknowledge level and the read data it qualifies
set dsp_handshake [get_cells {u_regs.ack* u_regs.rdata* u_regs.slverr*}]

# apb_bridge samples ack through a two-flop synchronizer and reads rdata and slverr only
# while ack is high, so each path is bounded to one dsp_clk period like the request.
set_max_delay 7.5 -ignore_clock_latency -from $dsp_handshake -to [get_clocks apb_clk]
# rdata and slverr stay put while ack is high, so no hold requirement exists at the APB side.
set_false_path -hold -from $dsp_handshake -to [get_clocks apb_clk]
