drill-06: the metal revision drill on release 2.4's layout
==========================================================

``make drill`` on release 2.4's final layout (run route-13), with the
scripts of drill-05 and the drill patch's ID context moved to revision 4
(ID 0x7DFE0401 with the flip): ID[0] flipped to 1 by a metal-only change
(``eco/drill_id0_flip.tcl``) and flipped back, each proved by ``signoff run
signoff/txdfe_drill.toml --only equiv,gatesim,frozen``, the flip against the
final layout and the flip back against the flip's layout, in about 35
minutes beside the release sign-off, the extra-rule DRC decks and a clean
clone's build::

  [INFO FLW-0714] 0 spare cells used, 1 pins moved, 1 nets left with their driver alone, 2 nets to route again.
  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  gatesim      4 of 4 items passed
  SIGNOFF PARTIAL txdfe_drill_7_id0_flip (not signed off): 3 passed
  SIGNOFF PARTIAL txdfe_drill_7_id0_back (not signed off): 3 passed

The flip moves one pin, the read term's ``_044161_/B2`` from the bit's
tie-low net to its tie-high net, and reroutes the two nets (+8.06 and
-4.08 um on Metal2, Metal3, Via1 and Via2); no cell is added, removed or
moved, and no other net's wiring changed::

  Wiring of build/drill/7_id0_flip.def against build/txdfe/6_final.def
  NETS: 2 nets differ in wiring (58400 nets before, 58400 after; 0 added, 0 removed, 2 with changed pins, 0 with the same pins)

The flip back gives the final DEF byte for byte (``cmp`` of
``build/drill/7_id0_back.def`` and ``build/txdfe/6_final.def``), as drill-04
did on release 2.2; on release 2.3 a neighbour's moved wire had stayed
(drill-05). The partial verdicts are the drill's own, which runs three
checks only.

=================================  ==========================  ==========================
Figure                             drill-06 (release 2.4)      drill-05 (release 2.3)
=================================  ==========================  ==========================
cells added, removed, moved        0, 0, 0                     0, 0, 0
nets rerouted by the flip          2                           2, and 1 neighbour moved
flip proved (equiv, gatesim)       yes                         yes
flip back proved                   yes                         yes
flip back against the final DEF    byte for byte               1 net's wiring differs
=================================  ==========================  ==========================

Not checked: the flip's and the flip back's timing and DRC outside the
router's own check, as in every drill.
