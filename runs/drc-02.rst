drc-02: the kit's extra-rule DRC decks on the GDS of release 1.0
================================================================

The sign-off configuration leaves the kit's extra-rule decks out
(``[decks] extra_rules = false``), as a release of a design over 10,000 cells
does. ``make drc-extra`` runs them with the same configuration, ``extra_rules
= true`` and ``patience = 8``. To start the two-hour run before the final
build, the same sed edit was applied to a copy of the configuration whose
``[files]`` point at the build folder of route-06 (``build/fz50m``), and
``signoff run --only drc`` ran it into its own folder. The layout of that
folder is the one released: built again into ``build/txdfe``, the flow gave
the same DEF (md5 6ecdfbfe...), and the two GDS files hold the same records
but for the dates in their library and structure headers (compared record by
record).

Result, from the command's output::

  PASS  drc          3 of 3 items passed, 7891 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Every part of the deck gave 0 markers (``drc/*.lyrdb``: front, back, wells
and extra0 to extra5). The extra parts run flat on one core each: extra0 took
97 minutes and extra4 (latch-up) about 128, on a machine that was running
sign-off and power runs beside them. Density rules were not run (no metal
fill is drawn in the block), and the SRAMs were checked as black boxes.

====================  ============  ============
Figure                drc-01        drc-02
====================  ============  ============
layout                route-04      route-06
markers, every deck   0             0
run time              7,296 s       7,891 s
====================  ============  ============
