drc-03: the kit's extra-rule DRC decks on the GDS of release 1.1
================================================================

``make drc-extra`` ran on the GDS of run route-07 in ``build/txdfe``: the
sign-off configuration with ``extra_rules = true`` and ``patience = 8``,
``signoff run --only drc`` into its own folder. Unlike drc-02, it ran the
target itself on the released build folder, started right after the final
build. The command copies the GDS into its own folder before the decks run,
so a later rebuild of ``build/txdfe`` (same DEF, new header dates in the GDS)
did not touch what the decks read.

Result, from the command's output::

  PASS  drc          3 of 3 items passed, 5970 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Every part of the deck gave 0 markers (``drc/*.lyrdb``: front, back, wells
and extra0 to extra5). The extra parts run flat on one core each: extra0 took
85 minutes and extra4 (latch-up) 96, beside sign-off, power and clean-clone
runs. Density rules were not run (no metal fill is drawn in the block), and
the SRAMs were checked as black boxes. The spare cells add nothing that the
decks flag: the tied inputs, open outputs and the spare diodes on tie nets
are ordinary cell use.

====================  ============  ============  ============
Figure                drc-01        drc-02        drc-03
====================  ============  ============  ============
layout                route-04      route-06      route-07
markers, every deck   0             0             0
run time              7,296 s       7,891 s       5,970 s
====================  ============  ============  ============
