drc-06: the kit's extra-rule DRC decks on the GDS of release 2.1
=================================================================

The commands of ``make drc-extra`` (the sign-off configuration with
``extra_rules = true`` and ``patience = 8``, ``signoff run --only drc`` into
its own folder) ran on the GDS of release 2.1's layout as built in the
candidate's folder (commit 435e91f, route-10), whose final DEF is the
release build's byte for byte; the GDS files differ only in the time stamp
of their header. It started at 03:26, beside the candidates' power runs, two
sign-off runs, the drill and a clean-clone ``make signoff``.

At this commit the run has not finished: the part extra4 was still running
after 2 h 52 min (in drc-05 it took 2 h 32 min of a 2 h 35 min run). The
result is added here when it ends.
