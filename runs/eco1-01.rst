eco1-01: the metal-only stage of change eco1 on release 1.1
============================================================

Change eco1 adds STATUS[6] LBT_LAST and the metal revision in ID (0x7DFE0101)
to release 1.1 in metal only. ``make eco1`` applied ``eco/eco1.patch`` to a
copy of the sources, synthesized the copy with the base's script (51,111
cells against the base's 50,937, 7,730 registers against 7,729), and ran the
metal-only stage (``flow/metal_eco.tcl``) on the base's final database
(``build/txdfe/6_final.odb``, DEF md5 703bf382). The stage took about five
minutes in all; detailed routing of the changed nets took 1.4 s.

The cone session read the new netlist and found every base signal that a
new term reads inside its register's cone::

  [INFO FLW-0721] Register u_regs.lbt_last: 16 cells in its cones.
  [INFO FLW-0721] Register u_regs.rdata[0]: 382 cells in its cones.
  [INFO FLW-0721] Register u_regs.rdata[6]: 291 cells in its cones.
  [INFO FLW-0709] u_regs.lbt_last: its terms read lbt_busy, lbt_clear, srst, all in its new cone.

The stage then took each signal from the copy of its net nearest the group
that reads it; srst came from ``net13749``, an inverted net of the reset
tree 25 um from spare_g23 (7 loads before, 8 after), and request_addr[7]
from a buffered copy 167 um from spare_g17. The stage's table
(``build/eco1/7_eco1_changes.txt``) starts::

  Spare cells used: 26; spare clock gates opened: 1; nets routed again: 64

  spare_g23_inv_2_0    sg13g2_inv_2     lbt_clear_n  A=lbt_clear
  spare_g23_a21oi_1_0  sg13g2_a21oi_1   lbt_hold_n   A1=lbt_last A2=lbt_clear_n B1=lbt_busy
  spare_g23_o21ai_1_0  sg13g2_o21ai_1   lbt_next     A1=lbt_hold_n A2=srst B1=1
  spare_g23_flop0      sg13g2_sdfrbp_1  lbt_last     D=lbt_next
  ...
  spare_g16_mux2_1_1   sg13g2_mux2_1    rdata0_next  A0=rdata0_before A1=read_id S=read_id
  spare_g16_a21oi_1_0  sg13g2_a21oi_1   rdata6_next  A1=rdata6_low A2=read_status_n B1=0
  spare_g23_clock_gate sg13g2_slgcp_1   opened       GATE=1

The 64 nets are the 26 new ones, the base nets that gained a spare load
(request and state registers, reg_read, lbt_busy, lbt_clear, a reset-tree
net), the two old D nets of ``u_regs.rdata[0]`` and ``[6]``, the spare
tie nets that lost pins, ``spare_g23_flop0_q`` and ``spare_g23_enable_q``.
Global routing estimated 3 antenna violations; after detailed routing the
antenna check found none, so no spare diode was used, and the router's check
found no marker. Fill was not touched.

Timing on the extracted change (``build/eco1/7_eco1_timing.txt``, the
stage's own check, no repair):

=============  ====================  ====================
Scene          setup / hold, 1.1     setup / hold, eco1
=============  ====================  ====================
func_slow      +0.450 / +0.197       +0.450 / +0.197
func_typ       +2.057 / +0.114       +2.057 / +0.121
func_fast      +2.681 / +0.046       +2.681 / +0.055
shift_slow     +6.050 / +0.197       +6.044 / +0.197
shift_fast     +6.962 / +0.046       +6.960 / +0.055
=============  ====================  ====================

Release 1.1's column is the timing ECO stage's own report on the same
extraction. No slew, capacitance or fanout limit is broken. The tightest
path through a spare cell has +0.885 ns of setup (into ``u_regs.rdata[0]``
through the new multiplexer) and the least hold +0.235 ns (LBT_LAST's scan
path).

What failed first
-----------------

The first version of ``eco/eco1.tcl`` qualified the read terms with PERFORM,
reg_read and request_addr[8:2] alone, the full offset of ID and STATUS. Sign-off's
equivalence check against the new netlist then failed::

  FAIL  equiv  5 of 6 items passed, 166 s
        fail registers: 2 of 7733 registers' next states differ from the synthesised netlist: u_regs.rdata[0], u_regs.rdata[6]

LBT_LAST itself passed, so the opened spare gate and the flop's D were
right. A small evaluation of the two netlists showed the states that differ:
reg_read high with request_addr[13:9] not zero and request_addr[8:7] not
zero. The RTL takes the read value from its case on the word offset whenever
neither FIR_COEF nor HOP_LIST is hit, and with request_addr[13:9] not zero
neither is; reg_read is never high in such a state, but the check compares
the next state in every state. The terms now carry the RTL's own condition
(request_addr[8:7] == 0 or request_addr[13:9] != 0), six more spare gates of
spare_g17, and both checks pass. A version before that, without the PERFORM
term, was never run: working the RTL's branch through showed it was needed
for the same reason.

Before that, the first runs stopped on their own checks: a register name
that also matched its reset tie cell, a search for buffered copies that
matched no buffer (a pattern bug), and nets named from the stage
(``7_eco1_*``, not Verilog identifiers), which sign-off's netlist reader
refused. Those were fixed in the stage.

The stage's own checks were each seen to fail once on a bad input, in
scratch folders. With ``addr2`` of the change file pointed at
``u_sched.lbt_busy``, the cone check stopped the stage::

  [ERROR FLW-0708] Signal addr2 (u_sched.lbt_busy) is not in the cone of u_regs.rdata[0] in the resynthesized netlist.

and the timing session, run on the change's layout and parasitics with a
copy of the functional SDC whose dsp_clk period was cut to 6.5 ns, stopped
with::

  func_slow                 -0.568     0.197      889        0
  [ERROR FLW-0731] 889 timing checks fail on the changed layout; a fix would need a new cell or a repair, which a metal-only change can't make.

The picture shows the change on its DEF: the used spare cells in red, the
other spare groups dark red, and the wires of the 64 rerouted nets by layer
(Metal2 blue, Metal3 green, Metal4 yellow, Metal5 magenta).

.. image:: eco1-01.png
