top-route-03: first clock tree and route of the top
===================================================

Views without insertion delay
-----------------------------

The first views of the routed partition stated a clock tree path of 0 ps. The
views were written with ideal clocks, because their session read the
constraints before ``clock_tree_built`` was set, and on placement estimates.
The view script now sets it for a database from the clock tree on and extracts
a routed one. The partition's insertion delay then read 222 to 330 ps at the
slow corner and 135 to 201 ps at the fast corner, from its earliest to its
latest register.

Route
-----

The tree put the top's registers at a mean of 491 ps at the slow corner and the
partitions' clock pins at 169 to 187 ps, and repair left +113 ps of setup and
+10.1 ps of hold. Global routing ended without overflow after five rounds. The
router named the tightest place at (222.3, 198.4) um, in the middle of the
north band, at 119% of what detailed routing fills with ease, and 2.7% of the
die above 100%.

Repair on global routes then added 3,278 buffers on 3,267 nets, which the
repair gave as cures of crosstalk on 3,201 nets into or over the partitions.
No limit asks for them, and they took room in the band that holds the port
buffers. Hold repair afterwards found no room for 888 of its cells and left
-47.2 ps. Detailed routing stopped at 1,217 markers, 1,014 after repair, with
the router's verdict that the layout does not close.

Of these, 437 lay on the partitions' north edge (y = 182.97 to 183.06 um),
mostly M5 spacing between a top net and the partition itself:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:net5189 inst:u_part0
       bbox = (2.7600, 182.9760) - (2.7840, 183.0600) on Layer M5

The abstract grew the partition's M5 wires into one obstruction that covered
its pins, so every wire that reached a pin broke spacing to it. Most of the
rest lay in the middle of the band (x = 200 to 240 um), over rows of OA332
cells, where the router ran out of tracks.

Fixes
-----

The abstract now keeps the partition's exact shapes within 2 um of its edge
and closes the inside, and the clock tree stage turns off the repair of
crosstalk, which the later stages keep from the database. Both are steps that
only the router's own commands carry, so they stand in ``tools/pnr_hooks.tcl``.

======================================  ============  ============
Figure                                  top-route-03  top-final-04
======================================  ============  ============
Cells added on global routes            2,503         759
Setup after repair on global routes     +71.4 ps      +132.1 ps
Hold after repair on global routes      -47.2 ps      -10.2 ps
Router markers after repair             1,014         0
Setup on extracted wires                not run       +119.2 ps
Hold on extracted wires                 not run       +10.0 ps
======================================  ============  ============

The router's own repair on extracted wires did not run in top-route-03, since
the route was far from closing. The middle of the band routed clean in
top-final-04 without a change to the placement, at 119% and 2.6%.
