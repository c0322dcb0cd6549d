Implementation
--------------

The block is synthesized flat at the slow corner against the functional
constraints, placed, and then judged in two timing modes, ``func`` and
``shift``. Each mode has one SDC in ``constraints/``, arranged by clock and
then by interface, and both source ``constraints/crossings.tcl`` for the APB
handshake. The sign-off configuration ``signoff/txdfe.toml`` names both modes,
the two SRAM masters, the crossings and the scan ports that layout adds.

Clocks and margins
~~~~~~~~~~~~~~~~~~

Both clocks come from ports of the same name. Setup uncertainty is 3% of the
period and covers jitter and the tree's residual skew. Derates of 5% early and
late apply to cells and nets in both modes.

=======  =====  ==========  ================  ===============
Clock    Mode   Period/ns   Setup unc./ns     Hold unc./ns
=======  =====  ==========  ================  ===============
dsp_clk  func   7.518       0.226             0.05
apb_clk  func   20.0        0.6               0.05
dsp_clk  shift  40.0        1.2               0.05
apb_clk  shift  40.0        1.2               0.05
=======  =====  ==========  ================  ===============

Inside dsp_clk a register-to-register path gets 7.518 - 0.226 = 7.29 ns. The
slow-corner flip-flop spends about 0.37 ns from clock to Q and 0.2 to 0.4 ns
of setup, and the late derate takes another 5%, so about 6.4 ns of nominal
logic remains. That is roughly 30 two-input gates, or one 24-bit carry chain
with its operand selection. A 16x16 product needs two stages.

Port budgets
~~~~~~~~~~~~

The controller and APB ports are timed from the mean clock arrival at the
registers (the sign-off's ``at_mean_arrival``), so their budgets do
not depend on the depth of the tree. The DAC and ADC ports are timed against
the clock at the block's pin, as the converters see it.

================  ============  =======  ========  ========  ==================
Ports             Clock         Input    Output    Against   Driver, load
================  ============  =======  ========  ========  ==================
ctl_*             dsp_clk       3.0      3.0       mean      buf_2, 20 fF
adc_*             dsp_clk       3.8      -         pin       buf_2, 50 fF
dac_*             dsp_clk       -        3.4       pin       buf_2, 50 fF
apb_p*            apb_clk       9.0      9.0       mean      buf_2, 20 fF
dsp_clk, apb_clk  -             -        -         -         buf_8, 20 fF
every port        both (shift)  16.0     16.0      mean      buf_2, 20 fF
================  ============  =======  ========  ========  ==================

All minimum delays are 0. Budgets are in ns.

The DAC output is the tightest port. Its register launches at the tree's
latency L and the DAC samples 3.4 ns before the next edge at the pin, so the
path gets 7.518 - 0.226 - 3.4 - L - 0.37 ns, which is about 1 ns with L held
at 2.5 ns. The DAC port registers must therefore sit at the east edge beside
the pins with nothing but a buffer after them. The ADC input gains L instead,
and has about 3.5 ns plus the tree's latency.

In ``func`` the scan ports stay idle, so scan_in and scan_out get a delay of 0
against the clock of their chain (chain 7 on apb_clk, the others on dsp_clk)
only to keep every endpoint timed. In ``shift`` every port has the tester's
16 ns: the dsp-side ports, scan chains 0 to 6 and dsp_rst_n against dsp_clk,
the APB ports, chain 7 and apb_rst_n against apb_clk, and scan_en and dsp_rst_n
against both clocks, since they reach both domains.

Exceptions
~~~~~~~~~~

Every exception has its reason in a comment directly above it. There is no
clock group and no false path that removes a setup bound.

==============================  ======  =========================================
Exception                       Mode    Reason
==============================  ======  =========================================
case test_mode = 0              func    no scan and no reset bypass in use
case scan_en = 0                func    clock-gate test enables and scan muxes
                                        stay at their functional arm
case test_mode = 1              shift   the tester drives both resets through
                                        the bypass, so they are timed as data
max_delay 7.5 from dsp_rst_n,   func    they reach only synchronizers (the reset
apb_rst_n; hold false path                synchronizers, the dsp reset's copy in
                                        the APB domain)
max_delay 7.5 from              both    four-phase request into a two-flop
u_apb_bridge req, we, addr,             synchronizer, with the words held while
wdata to dsp_clk; hold false            req is high
max_delay 7.5 from u_regs ack,  both    four-phase acknowledge, with the
rdata, slverr to apb_clk; hold          response held while ack is high
false
==============================  ======  =========================================

The bound of 7.5 ns is what the locked limits allow, and it is just under one
dsp_clk period. That is enough for the handshake. The words leave apb_bridge
on the same edge as req. The first dsp_clk edge that can see req comes no
earlier than req's own arrival, and regs reads the words one edge later, at
least 7.518 ns after that. Words that arrive within 7.5 ns of their launch are
therefore settled when they are read. On the way back, apb_bridge reads rdata
and slverr two apb_clk edges after ack, 20 ns later at least.

Every exception names ports or register cells, never module pins, because
sign-off reads the layout flat. The handshake registers are found by their RTL
names (``u_apb_bridge.req``, ``u_regs.ack`` and the rest), which synthesis
keeps. A renamed register makes the pattern match nothing, and the placement
checks then stop the flow.

Reset bypass
~~~~~~~~~~~~

The bypass multiplexers of the two reset synchronizers must stay as
multiplexers. Synthesis builds a bypass written as ``?:`` in front of a
synchronizer from gates and adds the consensus term (raw reset AND
synchronized reset) against glitches. That term is not blocked by the case
analysis on test_mode, so the raw dsp_rst_n then reaches every dsp_clk register
in ``func`` and the crossing check fails (4,030 endpoints on the first layout).
An instantiated sg13g2_mux2_1 in each of dsp_reset and apb_reset keeps the
select where the case analysis can hold it, and the crossing check then passes.

Synthesis
~~~~~~~~~

Synthesis maps onto slow_1p08V_125C with the SRAM views read after the cells,
and reads the technology and cell LEF for its wire estimate (the Liberty
wire-load model alone about doubles the area). The settings are chosen for
the register-by-register checks after it:

* registers keep their RTL names and are never stored inverted, and constant
  or equal registers are kept, so the rtl and equivalence checks pair them;
* clock gates written in the RTL are kept, and further gates are inferred
  with sg13g2_slgcp_1, whose test enable the scan swap joins to scan_en;
* eight threads, medium effort, and the inner stages are written for the
  equivalence check.

The clock is 7.518 ns from the first run. Synthesis of the complete RTL, as
first integrated, gave these figures.

==============================  ===============
Figure                          Value
==============================  ===============
Cells, macros aside             48,331
Cells without buffers and ties  47,022
SRAM macros                     4
Registers                       7,290
Clock gates, RTL                52
Clock gates, inferred           300 on 1,727 bits
Area, macros included           0.996 mm2
Estimated slack at 7.518 ns     +0.13 ns
==============================  ===============

This is half as much again as the planned 31,000 placed cells, though it
stays well under the ceiling of the size check. The flip-flops sit mostly in
mask_fir (1,714), capture (1,122) and predist (1,109). After global placement
and repair_design, with ideal clocks at the slow corner, every path met
7.518 ns. The least slack in each unit was:

============================================  ==========
Endpoint                                      Slack/ns
============================================  ==========
u_predist.u_fold.prod_im[32]                  +0.56
u_energy.u_cic.int1_i[23]                     +0.61
u_regs.rdata[0]                               +0.61
u_nco.g_stage[4].y_reg[18]                    +0.65
u_encoder.since[0]                            +0.66
u_capture.tbl_rdata[15]                       +0.68
u_mask_fir.pair[16]                           +0.79
u_cic.integ3[27]                              +0.83
u_mixer.sin_high[22]                          +0.86
u_halfband.acc[26]                            +0.89
============================================  ==========

The clock tree and global routing usually cost about 0.6 ns against these
figures on this kit, so the first five need another stage or a narrower
adder before the layout can close.

Equivalence
~~~~~~~~~~~

The placed netlist, after the scan swap, is proved equal to the RTL with
scan_en held at 0 and scan_out left out on both sides. With two clocks the
check leaves glitches and crossings to the crossing check. Only a proof
passes.
