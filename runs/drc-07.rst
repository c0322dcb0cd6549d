drc-07: the kit's extra-rule DRC decks on the GDS of release 2.2
=================================================================

The commands of ``make drc-extra`` (the sign-off configuration with
``extra_rules = true`` and ``patience = 8``, ``signoff run --only drc`` into
its own folder) ran on the GDS of candidate R2 (runs port-01, tree-03) as
built in its own folder, whose final DEF is the release build's byte for
byte (sha256 1c271875...); the GDS files differ only in the time stamp of
their header. It started at 08:16, beside the release's sign-off runs, the
drill, the power runs and the clean-clone ``make signoff``.

Result, from the command's output::

  PASS  drc          3 of 3 items passed, 4065 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Every part of the deck gave 0 markers (``drc/*.lyrdb``: front, back, wells
and extra0 to extra5, each with an empty item list). Density rules were not
run (no metal fill is drawn in the block), and the SRAMs were checked as
black boxes. The part extra4 took longest, to 09:24; the run ended at
09:24.

====================  ============  ============  ============  ============  ============
Figure                drc-03        drc-04        drc-05        drc-06        drc-07
====================  ============  ============  ============  ============  ============
layout                route-07      eco1-01       route-09      route-10      route-11
release               1.1           1.2           2.0           2.1           2.2
markers, every deck   0             0             0             0             0
run time              5,970 s       6,818 s       9,286 s       11,040 s      4,065 s
====================  ============  ============  ============  ============  ============

A first start of the same decks at 07:52 on candidate R1's GDS was stopped
at 08:16, when R2 replaced R1; its result is not recorded.
