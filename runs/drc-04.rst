drc-04: the kit's extra-rule DRC decks on the GDS of release 1.2
================================================================

``make drc-extra`` ran on the GDS of change eco1 (run eco1-01) in
``build/eco1``: the change's sign-off configuration with ``extra_rules =
true`` and ``patience = 8``, ``signoff run --only drc`` into its own folder.
It started right after the stage had written the GDS; the command copies the
GDS before the decks run, and the DEF that the decks' database came from is
byte for byte the released one (md5 8ef9297d). The whole sign-off, the power
script, the views and a clean-clone ``make signoff`` ran beside it.

Result, from the command's output::

  PASS  drc          3 of 3 items passed, 6818 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Every part of the deck gave 0 markers (``drc/*.lyrdb``: front, back, wells
and extra0 to extra5, each with an empty item list). Density rules were not
run (no metal fill is drawn in the block), and the SRAMs were checked as
black boxes. The rewired spare cells, the moved neighbouring wires and the
spare tie nets that lost pins flag nothing.

====================  ============  ============  ============
Figure                drc-02        drc-03        drc-04
====================  ============  ============  ============
layout                route-06      route-07      eco1-01
release               1.0           1.1           1.2
markers, every deck   0             0             0
run time              7,891 s       5,970 s       6,818 s
====================  ============  ============  ============
