drc-09: the kit's extra-rule DRC decks on the GDS of release 2.4
=================================================================

The commands of ``make drc-extra`` (the sign-off configuration with
``extra_rules = true`` and ``patience = 8``, ``signoff run --only drc`` into
its own folder) ran on release 2.4's GDS (run route-13), whose final DEF
the clean clone rebuilt byte for byte (run release-2.4). They were run by
hand, as the target's recipe gives them, so that make did not run beside
the other makes on the same build folder. It started at 23:58, beside the
release sign-off, the power runs, the drill and the clean-clone ``make
signoff``.

Result, from the command's output::

  PASS  drc          3 of 3 items passed, 11330 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Every part of the deck gave 0 markers (``drc/*.lyrdb``: front, back, wells
and extra0 to extra5, each with an empty item list). Density rules were not
run (no metal fill is drawn in the block), and the SRAMs were checked as
black boxes. The parts extra0 and extra4 took longest, to 02:47 and 03:07.

====================  ============  ============  ============
Figure                drc-07        drc-08        drc-09
====================  ============  ============  ============
layout                route-11      route-12      route-13
release               2.2           2.3           2.4
markers, every deck   0             0             0
run time              4,065 s       11,603 s      11,330 s
====================  ============  ============  ============
