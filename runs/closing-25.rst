closing-25: release 2.0's layouts rebuilt, and both release runs
================================================================

Run on a fresh clone of commit 4f2336f (whose sources equal 3ddc2cb's, the
commits since holding records and documents only), with ``build/`` a link to
an empty folder, on 8 threads:

1. ``make signoff-part THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record``,
   17:00 to 17:21: the partition from the RTL to GDS and the sign-off command
   on it (part-final-25, part-signoff-25).
2. ``make signoff-layouts THREADS=8`` beside it, 17:01 to 17:05: the
   partition's views, the top's synthesis and the top to GDS (top-final-25).
3. ``signoff run signoff/ckd_top.toml -j 7 --release --out
   build/signoff/ckd_top.release``, 17:21 to 18:24 (top-release-25).
4. ``signoff run signoff/ckd_part.toml -j 4 --release --out
   build/signoff/ckd_part.release``, 17:26 to 18:01 (part-release-25).

The top's whole run with ``--record`` and the project's scripts were not run
again on this build: closing-23 and closing-24 ran them on the same sources,
and this build's layouts are equal to theirs, view by view:

.. code-block:: text

   make check-release RELEASE=2.0 RELEASE_BUILD=<this build> RELEASE_HANDOFF=no
   view_digests: ... against releases/2.0/views.csv: 14 same, 0 differs, 0 missing, 0 unreadable, 14 skipped: passed

(the 14 skipped are the hand-off views, which were not built here). The
partition's run with ``--record`` left ``runs/signoff.csv`` unchanged, so its
figures equal closing-23's and closing-24's.

.. code-block:: text

   part-signoff-25: SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top-release-25:  SIGNOFF PASS ckd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   part-release-25: SIGNOFF PASS ckd_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each release run compared its figures with the record (``record``: 16 of 16
items at the top, 15 of 15 at the partition) and passed its levels check (the
top) and every other check. Their figures, as the command printed them:

.. code-block:: text

   ckd_top:  synth_cells=18581 cell_area_um2=4117.4 power_mw=107.26 period_ns=1.111 setup_slack_ns=0.060773 hold_slack_ns=0.008393 timed_endpoints=38652
   ckd_part: synth_cells=15858 cell_area_um2=3866.4 power_mw=12.659 period_ns=1.111 setup_slack_ns=0.05521 hold_slack_ns=0.007991 timed_endpoints=27022

With top-release-25, both levels of release 2.0 have a release run that gives
SIGNOFF PASS. The excerpts are in ``doc/reports/signoff_ckd_top_2.0.txt`` and
``doc/reports/signoff_ckd_part_2.0.txt``. The same build served the path classes
of the top (top-classes-25).
