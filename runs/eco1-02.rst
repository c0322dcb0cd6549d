eco1-02: the change's bench on release 1.1's netlists
======================================================

The change's bench (``eco/eco1.patch``: run lbt_last, the new ID value in
every ID check, and the lbt vectors with STATUS[6]) was run on release 1.1's
synthesized and final netlists, to see its new tests fail where the change
is missing. ``make eco1-on-base`` points a copy of the change's sign-off
configuration at the base's netlists and runs the gate-level check; it
passes only when that check fails::

  FAIL  gatesim      12 of 20 items passed, 741 s
        fail synth/test=lbt_last,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL (44 failed checks),
             after: CHECK FAIL @111294000 lbt_last: after a busy listen: STATUS 00002d01, LBT_LAST (STATUS[6]) 0, expected 1
        fail synth/test=tables,cases=cases: ... CHECK FAIL @454000 tables: ID at 0000 reads 7dfe0100, expected 7dfe0101
        fail synth/test=resets,cases=cases: ... CHECK FAIL @112714000 resets: first read after dsp reset: ID 7dfe0100
        fail synth/test=lbt,cases=cases: ... CHECK FAIL @685594000 lbt:   STATUS reads 00000500 after the segment, reference 00000540
        (the same four runs fail on the final netlist)

The four runs fail on both netlists and from every start (three random, all
ones); the other six runs pass, as they touch neither STATUS[6] nor ID. On
the RTL, the run lbt_last printed 44 failed checks on release 1.1's
sources: the busy and clear orders, the EVENTS-write sweep, and the
register read-back (ID at 0x000 reads 0x7DFE0100, STATUS at 0x008 lacks bit
6); the simulator prints the first 40, so the checks after the mid-listen
reset do not show in that log. On the change's netlists every run passes
(run signoff-06).

Five hand-made faults in the new RTL (lbt_last without its reset, not
updated in a cycle with an EVENTS write, on STATUS bit 7 in place of 6,
STATUS[6] or ID[0] decoded from the low word offset alone) each failed run
lbt_last on the RTL; the last two were caught at FIR_COEF[0] and [2] and
HOP_LIST[0], [2], [32] and [34]. They were tried once in a scratch copy and
are not part of the project.
