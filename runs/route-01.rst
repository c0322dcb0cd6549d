route-01: first clock tree, routing and GDS
============================================

The RTL of commit 6574c26 went through the layout stages of commit d42e39a:
scan stitching after global placement, the clock tree, repair on the tree,
global and detailed routing, repair on extracted wires, fill and GDS. On
8 threads the whole flow from synthesis to GDS takes about a minute and a
half. The picture is ``route-01.png``.

================================  ======================================
Figure                            Value
================================  ======================================
scan chains                       7 x 1,028 to 1,029 dsp_clk flops, 1 x 88
                                  apb_clk flops
dsp_clk insertion (slow)          1.51 to 1.72 ns, skew 0.21 ns (flow)
clock buffers, hold buffers       1,393 and 406, then 530 more on
                                  extracted wires
global route overflow             0 (1,962 tracks over at the first pass)
detailed route violations         0, also after fill; 0 antenna
cells (no fill, no macros)        60,679
utilization, routed               48%
================================  ======================================

Sign-off's timing checks on this layout (``signoff run --only
slack,electrical,clocks``, extracted parasitics, 5% OCV), excerpts:

::

  slack setup/func/slow_1p08V_125C   0.83283 ns (at least 0), u_mask_fir.tap[1] to u_mask_fir.pair[16]
  slack output_setup/func/slow       1.0615 ns, u_predist.dac_q[13] to dac_q[13]
  slack hold/func/fast_1p32V_m40C    0.126 ns, u_capture.mem_addr[0] to u_capture.u_cap_ram.u_macro/A_ADDR[0]
  slack setup/shift/slow_1p08V_125C  6.1274 ns, u_regs.slverr to u_apb_bridge.pslverr
  clocks port_skew/func/slow/dsp_clk 0.055157 ns (at most 0.5), 0 of 107 port registers over
  clocks slew/func/typ_1p20V_25C     56.142 ps (at most 150), 0 of 7290 pins over
  electrical slew/func/slow          0 pins over; worst u_predist.g_tap[1].u_lut.u_macro/A_MEN 0.155 ns
  figures: clock_latency_ns 1.625, clock_skew_ns 0.125, port_skew_ns 0.074

Two faults were found and mended on the way. The grid generator stopped on
the Metal5 straps across the core (PDN-0178/0179) because the Metal1 rails and
the Metal5 straps both run horizontally and never cross; the rails now join
TopMetal1 directly and the Metal5 straps return. The first routed layout
missed hold by 40 ps from scan_in[2], whose long wire was faster on the
global-route estimate than after extraction; the route stage now repairs
setup and hold again on extracted wires before fill.

Not covered here: the whole sign-off run (see signoff-01), and the RTL
changes made after commit 6574c26 (the CW fold through the NCO and the
scheduler's gated timers), whose layout closed in a separate run at +0.42 ns
setup and +0.14 ns hold in the flow's own timing.
