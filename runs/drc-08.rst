drc-08: the kit's extra-rule DRC decks on the GDS of release 2.3
=================================================================

The commands of ``make drc-extra`` (the sign-off configuration with
``extra_rules = true`` and ``patience = 8``, ``signoff run --only drc`` into
its own folder) ran on release 2.3's GDS (run route-12), whose final DEF
the clean clone rebuilt byte for byte (run release-2.3). It started at
18:17, beside the record and release sign-offs, the power runs, the drill
and the clean-clone ``make signoff``.

Result, from the command's output::

  PASS  drc          3 of 3 items passed, 11603 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Every part of the deck gave 0 markers (``drc/*.lyrdb``: front, back, wells
and extra0 to extra5, each with an empty item list). Density rules were not
run (no metal fill is drawn in the block), and the SRAMs were checked as
black boxes. The parts extra0 and extra4 took longest, to 21:06 and 21:30,
on a machine that ran up to four other jobs beside them.

====================  ============  ============  ============  ============  ============  ============
Figure                drc-03        drc-04        drc-05        drc-06        drc-07        drc-08
====================  ============  ============  ============  ============  ============  ============
layout                route-07      eco1-01       route-09      route-10      route-11      route-12
release               1.1           1.2           2.0           2.1           2.2           2.3
markers, every deck   0             0             0             0             0             0
run time              5,970 s       6,818 s       9,286 s       11,040 s      4,065 s       11,603 s
====================  ============  ============  ============  ============  ============  ============
