drill-02: the metal revision flipped in metal and back, on release 2.0's database
=================================================================================

``make drill`` as in run drill-01, on the final database of run route-09
(commit c53c73e), in its own folder ``build/drill``; it is not released. The
first metal-only change moves the load of ID[0], pin B2 of the read term
``_058978_`` (an ``a22oi``), from ``g_bit[0].u_low`` to ``g_bit[0].u_high``,
and the second moves it back on the first one's database. The pair now sits
in the read term's row, 2.4 um from it, where drill-01's group sat some 250
um away.

The stage's table for the flip::

  [INFO FLW-0749] _058978_/B2: from net u_regs.u_metal_revision.g_bit\[0\].low to net u_regs.u_metal_revision.g_bit\[0\].high of u_regs.u_metal_revision.g_bit[0].u_high/L_HI.
  Spare cells used: 0; spare clock gates opened: 0; pins moved: 1; nets left with their driver alone: 1; nets routed again: 2

===============================  ================================================  ====================================
Check                            7_id0_flip (ID[0] = 1)                            7_id0_back (ID[0] = 0)
===============================  ================================================  ====================================
reference of equiv               synthesis of the copy with METAL_REVISION 8'h01   synthesis of the sources
equiv                            6 of 6; 7,734 of 7,734 registers                  6 of 6; 7,734 of 7,734 registers
gatesim (tables, lbt_last)       4 of 4, with ``+metal_revision=01``               4 of 4
[frozen]                         7 of 7; 0 cells added, removed, resized or moved  7 of 7; 0 cells changed
[frozen] nets_rerouted           2                                                 1
nets whose wiring differs (DEF)  2: g_bit[0].high +4.32 um, g_bit[0].low -3.39 um  1: g_bit[0].low, rerouted (-0.55 um)
===============================  ================================================  ====================================

Each change's verdict is ``SIGNOFF PARTIAL`` with its three checks passed,
as the drill runs only equiv, gatesim and [frozen]. The flip moves 4.32 um of
wire onto the tie-high net (drill-01: 245.72 um), on Metal2 and Metal3 with
their vias; the flip back leaves the tie-low net with the same pins and a
route 0.55 um shorter than the final layout's. [frozen] and the DEF
comparison count the same nets.

Not run here: the wrong-revision runs that drill-01 used to see the checks
fail (equiv on ``u_regs.rdata[0]``, the ID check of the bench); the drill
and its configuration are unchanged since.
