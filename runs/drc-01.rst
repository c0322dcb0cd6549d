drc-01: the kit's extra-rule DRC decks on the signed-off GDS
=============================================================

The sign-off configuration leaves the kit's extra-rule decks out
(``[decks] extra_rules = false``), as a release of a design over 10,000 cells
does. To see them run once, the GDS of route-04 (commit 3203e7f, the one
signed off in signoff-03) was checked with the same configuration but
``extra_rules = true`` and ``patience = 8`` (eight times the time-outs), by
``signoff run --only drc`` into ``build/signoff/drc_extra``. ``make
drc-extra`` writes that configuration and runs it (it was added after this
run, with the same sed edit; the configuration it writes is identical to the
one used here).

Result, from the command's output::

  PASS  drc          3 of 3 items passed, 7296 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked
  SIGNOFF PARTIAL txdfe_extra (not signed off): 1 passed; not run: ... (every other check)

Every part of the deck gave 0 markers (``drc/*.lyrdb``: front, back, wells
and extra0 to extra5). The extra parts run flat on one core each: extra0
(179 front-end rules) took 89 minutes and extra4 (latch-up, LU.c and LU.c1)
118 minutes; the main deck about 10 minutes. An earlier attempt on the GDS of
route-01 was stopped after 90 minutes with extra0 and extra4 unfinished.
Density rules were not run (no metal fill is drawn in the block).
