route-02: layout of the RTL after the power changes
====================================================

Commit 892e20f (the CW fold through the NCO, the listen phasor, the gated
scheduler timers and the scan-end gates) was taken from synthesis to GDS by
``make gds``. The picture is ``route-02.png``.

==========================================  ================================
Figure                                      Value
==========================================  ================================
synthesized cells (buffers and ties aside)  49,696 (50,937 with them)
registers                                   7,729
placed cells                                62,450, of which 8,227 tie cells
placed setup WNS / TNS, func                +0.504 / 0.000 ns
placed setup WNS / TNS, shift               +6.130 / 0.000 ns
routed cells, fill aside                    65,305
utilization, routed                         48.6%
core / die                                  2,048.16 x 1,281.42 um /
                                            2,067.36 x 1,304.10 um
global route overflow, router violations    0, 0
sign-off setup (func, slow) / hold (fast)   +0.808 / +0.138 ns
==========================================  ================================

The core was sized for 52% after routing but lands at 48.6%: the floorplan's
growth estimate (1.15 times the synthesized area) was too high for this
design. At 52% and 1.6:1 the routed area would fit a core of
1,980.48 x 1,239.84 um.

One cell in eight is still a tie cell, one per flop's reset pin. Sharing
them among up to eight flops would remove about 7,000 cells; it is not done
yet.
