drill-01: the metal revision flipped in metal and back, on revision 2's baseline
==================================================================================

The drill tests the metal revision of ID[7:0] on the final database of run
route-08 (commit d5dbcc2), in its own folder ``build/drill``, and is not
released. ``make drill`` runs two metal-only changes, each a single move
entry of the metal-only stage (``eco/drill_id0_flip.tcl``,
``eco/drill_id0_back.tcl``): the first moves the load of ID[0] (pin A2 of
the ``a22oi`` that reads it) from ``g_bit[0].u_low`` to ``g_bit[0].u_high``,
and the second, on the first one's database, moves it back. Each result is
proved by sign-off's equiv check against a synthesis of its own RTL (the
flip against a copy of the sources with ``eco/drill_id0.patch``, which sets
METAL_REVISION to 8'h01; the flip back against the sources), runs the bench
runs tables and lbt_last on its netlists through sign-off's gatesim (every
run reads ID after each reset), and is held by [frozen] against the final
DEF (``signoff/txdfe_drill.toml``, ``--only equiv,gatesim,frozen``). The
DEF comparison (``scripts/def_wiring_diff.py``) lists every net whose wiring
differs from the final layout's.

The stage's table for the flip::

  Spare cells used: 0; spare clock gates opened: 0; pins moved: 1; nets left with their driver alone: 1; nets routed again: 2
  Cone check: none, the change builds no terms on spare cells
  _059357_/A2   u_regs.u_metal_revision.g_bit\[0\].low   u_regs.u_metal_revision.g_bit\[0\].high   g_bit[0].u_high/L_HI

========================================================================  ===============================================================  ====================================================================
Check                                                                     7_id0_flip (ID[0] = 1)                                           7_id0_back (ID[0] = 0)
========================================================================  ===============================================================  ====================================================================
reference of equiv                                                        synthesis of the copy with METAL_REVISION 8'h01                  synthesis of the sources (build/txdfe/synth.v)
equiv                                                                     6 of 6; 7,733 of 7,733 registers                                 6 of 6; 7,733 of 7,733 registers
gatesim, runs tables and lbt_last                                         pass with +metal_revision=01 on both netlists, four starts each  pass with the bench's default (0) on both netlists, four starts each
frozen: base_layers, ports, pins, pin order, outline, TopVia1, TopMetal1  0 changes                                                        0 changes
frozen: cells added, removed, resized, moved                              0, 0, 0, 0                                                       0, 0, 0, 0
frozen: nets_rerouted                                                     2                                                                1
nets whose wiring differs from the final DEF (DEF comparison)             2: g_bit[0].high +245.72 um, g_bit[0].low -247.31 um             1: g_bit[0].low, pins as in the final DEF, rerouted (-0.97 um)
router violations, antenna violations                                     0, 0                                                             0, 0
========================================================================  ===============================================================  ====================================================================

Each change took about 4 s in the stage (detailed routing 1.2 s); the two
sign-off runs took 14 minutes together, mostly gatesim.

Both counts agree: [frozen] counts exactly the nets that the DEF comparison
lists. The flip changes the two nets of the pair and nothing else. The bit's
net is about 246 um long, because its load, the read term's ``a22oi``, sits
at 713 um east and 718 um north, about 160 um west and 87 um south of the
tie group; the move itself is at the pair, where the two tie cells abut,
but the router lays the whole net again. After the flip back the pins of
every net equal the final layout's, and only the wiring of the restored
net differs (the router found a route 0.97 um shorter). The open tie
output keeps a net of its own with its driver alone, as in the base. In a
first try of the drill the stage deleted the net left without loads; sign-off's
frozen then counted one cell removed (the tie cell with no connection left
drops out of the netlist written from the layout), and the stage now keeps
the net.

Seen to fail: the flipped layout checked against the sources (ID[0] = 0),
with ``-D design=build/drill/back/design.json -D synth=build/txdfe/synth.v``,
fails as it must. The equiv check finds the one register that differs, and
the ID check of both runs fails on the final netlist (the synthesized
netlist of the sources passes)::

  FAIL  equiv   fail registers: 1 of 7733 registers' next states differ from the synthesised netlist: u_regs.rdata[0]
  FAIL  gatesim fail final/test=tables: fails from seed1, seed2, seed3, ones: BENCH FAIL (16 failed checks),
                after: CHECK FAIL @454000 tables: ID at 0000 reads 7dfe0201, expected 7dfe0200

Release 1.2's 70 rerouted nets
------------------------------

Release 1.2's stage listed 64 nets whose pins changed, where sign-off's
[frozen] counted 70 rerouted. The DEF comparison of release 1.1's final DEF
and release 1.2's finds the same 70: 25 new nets, 39 with changed pins, and
6 that kept their pins and whose wiring moved. No special net and no fill
differs. Each of the 6 had a wire on a via or pin patch that the change
added, or within the 0.21 um spacing of Metal2, and the router moved a few
micrometres of it aside:

==========================  =======================================  ==================================================================  ===================================================
Net                         What it is                               Conflict with the change                                            What the router did
==========================  =======================================  ==================================================================  ===================================================
_001936_                    signal                                   Metal2 at x 693.84 um 0.14 um from a new Via1 of eco1_rdata0_next   jog to x 694.26 um, +0.84 um
_032379_                    signal                                   Metal2 at x 961.38 um across a new patch and vias of eco1_no_table  up to Metal4 between y 780.96 and 788.16 um
net13733                    signal                                   Metal2 at x 681.66 um through new vias of eco1_word_clear           detour through x 682.08 um, +0.84 um
net7625                     reset tie of u_sched.calc_acc[18..25]    jog at y 783.84 um across a new patch of spare_g17_tie_high0_net    jog moved to y 781.44 um
spare_g16_flop2_q           unused spare flop's Q into a scan input  Metal2 at x 722.82 um across a new patch of eco1_last_high_n        onto Metal4 at x 721.56 um
u_sched.u_hop.entry[60][0]  signal                                   Metal2 at x 724.08 um 0.10 um from a new Via1 of eco1_lbt_clear_n   leaves Metal2 at y 1045.44 um, Metal4 to 1047.36 um
==========================  =======================================  ==================================================================  ===================================================

The six sit at spare groups spare_g16 and spare_g17 (about 770 to 790 um
north) and spare_g23 (about 1,046 um north). The DEF shows the conflict
and the detour, not which pass of the router made the move.

The comparison script was seen to fail on an unknown via name, a bad
coordinate, a file cut short inside NETS and a missing file; on a copy of
the base DEF with every route's pieces shuffled and split it found no
difference.
