drill-04: the metal revision drill on release 2.2's layout
==========================================================

``make drill`` on release 2.2's final layout (run route-11), in the flow
and with the scripts of drill-03: ID[0] flipped to 1 by a metal-only change
(``eco/drill_id0_flip.tcl``) and flipped back, each proved by ``signoff run
signoff/txdfe_drill.toml --only equiv,gatesim,frozen``, the flip against
the final layout and the flip back against the flip's layout, in 11 minutes
beside other runs::

  [INFO FLW-0714] 0 spare cells used, 1 pins moved, 1 nets left with their driver alone, 2 nets to route again.
  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  gatesim      4 of 4 items passed
  SIGNOFF PARTIAL txdfe_drill_7_id0_flip (not signed off): 3 passed
  SIGNOFF PARTIAL txdfe_drill_7_id0_back (not signed off): 3 passed

The flip moves one pin, the read term's ``A2`` from the bit's tie-low net to
its tie-high net, and reroutes the two nets (+7.42 and -5.67 um, 3 wires, 4
vias and a patch on Metal2, Metal3, Via1 and Via2); no cell is added,
removed or moved. The flip back gives the final DEF again byte for byte
(``def_wiring_diff.py``: 0 nets differ). The partial verdicts are the drill's
own, which runs three checks only.
