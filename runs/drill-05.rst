drill-05: the metal revision drill on release 2.3's layout
==========================================================

``make drill`` on release 2.3's final layout (run route-12), with the
scripts of drill-04 and the drill patch's ID context moved to revision 3
(ID 0x7DFE0301 with the flip): ID[0] flipped to 1 by a metal-only change
(``eco/drill_id0_flip.tcl``) and flipped back, each proved by ``signoff run
signoff/txdfe_drill.toml --only equiv,gatesim,frozen``, the flip against the
final layout and the flip back against the flip's layout, in 20 minutes
beside other runs::

  [INFO FLW-0714] 0 spare cells used, 1 pins moved, 1 nets left with their driver alone, 2 nets to route again.
  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  gatesim      4 of 4 items passed
  SIGNOFF PARTIAL txdfe_drill_7_id0_flip (not signed off): 3 passed
  SIGNOFF PARTIAL txdfe_drill_7_id0_back (not signed off): 3 passed

The flip moves one pin, the read term's ``_058757_/A2`` from the bit's
tie-low net to its tie-high net, and reroutes the two nets (+6.99 and
-5.46 um on Metal2, Metal3, Via1 and Via2); no cell is added, removed or
moved. The router also moved ``u_sched.lbt_busy``, a neighbour of the new
tie-high wire, by 0.84 um of Metal2 (``def_wiring_diff.py``: moved beside a
rewired net, 0.00 um away on Metal2).

The flip back restores the two tie nets, but unlike drill-04 it does not
give the final DEF byte for byte: ``u_sched.lbt_busy`` keeps the wiring that
the flip's routing gave it, because the stage routes again only the nets
whose pins changed::

  Wiring of build/drill/7_id0_back.def against build/txdfe/6_final.def
  NETS: 1 nets differ in wiring (57698 nets before, 57698 after; 0 added, 0 removed, 0 with changed pins, 1 with the same pins)
  u_sched.lbt_busy  changed  signal  n     Metal2          5       1       0      0      0       0       +0.84      wiring changed, no rewired net within 2 um

Every other net's wiring, every cell and every pin equal the final DEF's,
and the flip back is proved equal to the sources' RTL. The partial verdicts
are the drill's own, which runs three checks only.

=================================  ==========================  ==========================
Figure                             drill-05 (release 2.3)      drill-04 (release 2.2)
=================================  ==========================  ==========================
cells added, removed, moved        0, 0, 0                     0, 0, 0
nets rerouted by the flip          2, and 1 neighbour moved    2
flip proved (equiv, gatesim)       yes                         yes
flip back proved                   yes                         yes
flip back against the final DEF    1 net's wiring differs      byte for byte
=================================  ==========================  ==========================

Not checked: the flip's and the flip back's timing and DRC outside the
router's own check, as in every drill; a flip back that routes the moved
neighbour again was not tried.
