drc-06: the kit's extra-rule DRC decks on the GDS of release 2.1
=================================================================

The commands of ``make drc-extra`` (the sign-off configuration with
``extra_rules = true`` and ``patience = 8``, ``signoff run --only drc`` into
its own folder) ran on the GDS of release 2.1's layout as built in the
candidate's folder (commit 435e91f, route-10), whose final DEF is the
release build's byte for byte (sha256 62af4cf8...); the GDS files differ
only in the time stamp of their header. It started at 03:26, beside the
candidates' power runs, two sign-off runs, the drill and a clean-clone
``make signoff``.

Result, from the command's output::

  PASS  drc          3 of 3 items passed, 11040 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Every part of the deck gave 0 markers (``drc/*.lyrdb``: front, back, wells
and extra0 to extra5, each with an empty item list). Density rules were not
run (no metal fill is drawn in the block), and the SRAMs were checked as
black boxes. The part extra4 alone took from 03:28 to 06:30, most of the
run, on a loaded machine.

====================  ============  ============  ============  ============
Figure                drc-03        drc-04        drc-05        drc-06
====================  ============  ============  ============  ============
layout                route-07      eco1-01       route-09      route-10
release               1.1           1.2           2.0           2.1
markers, every deck   0             0             0             0
run time              5,970 s       6,818 s       9,286 s       11,040 s
====================  ============  ============  ============  ============

The same decks on the first fallback layout (the same commands in the
release folder, started at 02:42) were stopped at 04:16, when that layout
was not taken; their result is not recorded.
