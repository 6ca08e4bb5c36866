release-1.1-rebuild: release 1.1's views rebuilt from commit 4976b3e
=====================================================================

Release 1.1 was signed off from commit 4976b3e in closing-16, and the digests
of its 28 views are committed in ``releases/1.1/views.csv``. Main now holds
release 2.0 and no longer carries the ECO, so release 1.1 is rebuilt from its
own commit. This run is ``make release-1.1`` at main's commit 13b2fe7, with
the default of 8 threads for the commit's build. It exported 4976b3e with
``git archive`` to ``/var/tmp/ochre-ckd-release-1.1/tree``, ran the tree's
install script and then its own targets ``gds-part views-part synth-top
gds-top eco-gds``. The top's hand-off views came from the tree's view
sessions with the settings of its hand-off, and no sign-off, flat drop or
view check was run. The views were then held to the digests through the same
folder of links as the committed file was written from, with the ECO'd top
``ckd_top_eco1`` standing as ``ckd_top``.

Every view is the same. The whole run took 5 min 20 s (04:10:33 to 04:15:53
UTC on 2026-12-22), from the export to the check.

.. code-block:: text

   install: all tools present
   Note: [FLOW-040] 15821 cells, 6314 of them registers, area 3367.0; the clock of 1250 ps is met with 1 ps to spare, ...
   Note: [FLOW-040] 18129 cells, 3974 of them registers, area 2620.5; the clock of 1250 ps is met with 7 ps to spare, ...
   Note: [FLOW-040] 18684 cells, 4134 of them registers, area 2700.6; the clock of 1250 ps is met with 0 ps to spare, ...
   eco: 6 released cells removed, 1002 added, 0 resized, 0 moved, 1329 nets routed again
   eco: 0 markers after repair
   view_digests: /var/tmp/ochre-ckd-release-1.1/views against releases/1.1/views.csv: 28 same, 0 differs, 0 missing, 0 unreadable, 0 skipped: passed

The three synthesis lines are the partition, the release 1.0 top and the
ECO's patched top, as in closing-16's log.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
     - Digest same
     - Digest differs
     - File equal in bytes to closing-16's
   * - ``ckd_part``
     - 14
     - 14
     - 0
     - 13 (all but the GDS)
   * - ``ckd_top`` (the ECO'd top)
     - 14
     - 14
     - 0
     - 13 (all but the GDS)

The digests leave out date lines, so the files were also compared byte for
byte with closing-16's. The 26 text views are equal, among them the SPEF
files, whose date line is empty. The two GDS files are of equal length and
differ only in their date stamps, in the library's header record and in each
cell's start record (126 of the partition's 128 cells and 187 of the top's
189). Their digests, taken over the geometry, are equal.

Two further checks ran on the same build. ``make release-1.1-manifest``
wrote a file equal to ``releases/1.1/views.csv`` in every line but the first,
which names the folder it was written from, and so did the same target on
closing-16's build. ``make check-release RELEASE=1.0`` on the tree's build
found the rebuilt release 1.0 top and the partition equal to release 1.0 in
all 14 views that a build holds (the 14 hand-off views were not made for the
1.0 top and were skipped).

Not run: the sign-off command on any level, the bench, the flat drop, the
hand-off's view checks and manifest, and the hand-off's copies of the GDS and
netlists, which the digests do not read. Release 1.1's limits (1.25 ns) and
bench are no longer the locked ones, so a sign-off of the rebuilt layouts
against main's configuration would not be release 1.1's. The build was made
with 8 threads only and no other count was tried.
