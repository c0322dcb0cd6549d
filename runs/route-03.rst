route-03: shared reset ties and a core sized for 52%
=====================================================

route-02 left two things off target. One placed cell in eight was a tie
cell, because tie repair gave every flop's RESET_B a tie of its own, and the
routed utilization was 48.6% against 52%, because the floorplan expected the
cells to grow by 15% from placement to routing where they grew by 6%.
Commit 25dd2f9 groups the reset pins of flops with neighbouring names eight
to a tie cell (the kit's fanout limit) and sizes the core with a growth of
6%. The picture is ``route-03.png``.

==========================================  ==============  ==============
Figure                                      route-02        route-03
==========================================  ==============  ==============
tie cells                                   8,227           1,506
placed cells                                62,450          55,668
routed cells, fill aside                    65,305          58,340
core                                        2,048.16 x      1,940.64 x
                                            1,281.42 um     1,213.38 um
die                                         2,067.36 x      1,959.84 x
                                            1,304.10 um     1,236.06 um
utilization, routed                         48.6%           51.8%
placed setup WNS / TNS, func (slow)         +0.504 / 0.000  +0.465 / 0.000
placed setup WNS / TNS, shift (slow)        +6.130 / 0.000  +5.920 / 0.000
flow setup / hold after routing             +0.58 / +0.13   +0.51 / +0.13
global route overflow, router violations    0, 0            0, 0
==========================================  ==============  ==============

The floorplan and scan check, the equivalence of the placed netlist with the
RTL and the placement checks in both modes passed. At 52% and 1.6:1 the
routed area fits a core of 1,938.24 x 1,213.38 um, within 3 um of the one
built, so this outline is the one to propose for the limits at RTL freeze.
