drill-03: the metal revision flipped in metal and back, on release 2.1's database
=================================================================================

``make drill`` as in runs drill-01 and drill-02, on the final database of
run route-10 (commit c5f10a0), in its own folder ``build/drill``; it is not
released. The first metal-only change moves the load of ID[0], pin B1 of
the read term ``_058459_`` (an ``a22oi``), from ``g_bit[0].u_low`` to
``g_bit[0].u_high``; the second moves it back on the first one's database::

  [INFO FLW-0749] _058459_/B1: from net u_regs.u_metal_revision.g_bit\[0\].low to net u_regs.u_metal_revision.g_bit\[0\].high of u_regs.u_metal_revision.g_bit[0].u_high/L_HI.
  Spare cells used: 0; spare clock gates opened: 0; pins moved: 1; nets left with their driver alone: 1; nets routed again: 2

The first run of the target ended with exit 2. The flip passed, but for the
flip back sign-off stopped its [frozen] check with ``error run: frozen.start
is the final layout itself``: the flip back had restored the final DEF byte
for byte (the same sha256, 0 nets differing in wiring), and the drill's
configuration compared both changes with the flow's final layout. A
metal-only change is compared with the layout it starts from, so the
configuration's [frozen] start is now a variable, the final layout for the
flip and the flip's layout for the flip back (``signoff/txdfe_drill.toml``,
``make drill``). The second run passed:

===============================  ================================================  ====================================
Check                            7_id0_flip (ID[0] = 1)                            7_id0_back (ID[0] = 0)
===============================  ================================================  ====================================
reference of equiv               synthesis of the copy with METAL_REVISION 8'h01   synthesis of the sources
[frozen] start                   the final layout (route-10)                       the flip's layout
equiv                            6 of 6; 7,733 of 7,733 registers                  6 of 6; 7,733 of 7,733 registers
gatesim (tables, lbt_last)       4 of 4, with ``+metal_revision=01``               4 of 4
[frozen]                         7 of 7; 0 cells added, removed, resized or moved  7 of 7; 0 cells changed
[frozen] nets_rerouted           2                                                 2
nets whose wiring differs from   2: g_bit[0].high +5.67 um, g_bit[0].low -3.90 um  0: the same DEF as the final layout
the final layout (DEF)
===============================  ================================================  ====================================

Each change's verdict is ``SIGNOFF PARTIAL`` with its three checks passed,
as the drill runs only equiv, gatesim and [frozen]. The flip moves 5.67 um
of wire onto the tie-high net (drill-02: 4.32 um) on Metal2 and Metal3 with
their vias.

Not run here: the wrong-revision runs that drill-01 used to see the checks
fail; only [frozen]'s start changed in the configuration since.
