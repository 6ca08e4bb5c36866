top-final-13: the partition's pins as the top sees them, and the core reset's synchronizer kept whole
=====================================================================================================

Built from the content of commit 6a74d90 (the partition's layout of part-final-09, its views made again,
the top synthesized and laid out again). Sign-off checks of this layout were run by hand with ``--only``;
the whole runs are those of the closing run (see ``runs/signoff.csv``).

Cause
-----

The top's whole run of top-final-12 failed routing on 3,734 LEF58 end-of-line keep-out markers on M5, all
at the inner ends of the partitions' edge pins: 944 at the north pins (y = 189.184 um) and 2,790 at the
south pins (y = 5.484 um). Each marker is a zero-width box along one side of a pin, 5 nm long, between the
top's net and ``inst:u_partN``:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_03985_ inst:u_part7
           bbox = (391.2480, 189.1810) - (391.2480, 189.1860) on Layer M5

The partition's router lands on most M5 pins from the same track: its wire runs on from the pin, or its
via's enclosure reaches a few nanometres past the pin's end. In the partition that metal and the pin are
one net. In the abstract the pin stays a 0.084 um stub and the rest is an obstruction, which at the top
is another net's shape touching the keep-out beyond the pin's end (M5: 0.02425 um beside, 0.048 um ahead).
The flat GDS has no such line end, and the GDS deck passed; the check at the top reads the abstract.

First attempt: a keep-out in the partition
------------------------------------------

A routing blockage on M3 and M5 beyond each edge pin's inner end (1,432 boxes, each as wide as the
keep-out and 0.04 to 0.06 um deep; pins lengthened to 0.2 um so that a via fits inside) was meant to make
the partition's router join each pin from within it. With pins on nearly every M5 track along both edges
(759 pins on 45.8 um), the blockages walled the pins off: the first round of detailed routing left 42,620
violations, and the router named the pin bands as the cause:

.. code-block:: text

   7266 at ( 23.01 182.95 ) - ( 24.65 183.87 ): an obstruction takes the tracks
   4697 at ( 21.57 183.20 ) - ( 23.07 183.87 ): an obstruction takes the tracks
   [WARNING DRT-9910] 42620 violations are left after 1 rounds; this call does not close the route.

The run was stopped there, and the partition's floorplan was left as it was.

Fix
---

The abstract now shows each M5 edge pin as the metal that the partition's router drew for it.
``views-part`` writes two abstracts, one exact near the edge and closed inside (as before), one exact
everywhere; ``scripts/abstract_pins.py`` takes M5 from the exact one and moves into each edge pin the
same-track shapes that touch it, so that the pin reaches as far as its own metal runs straight on. The
partition's router kept the keep-out clear at the real end of that metal, so the top now meets the same
shapes that the partition was checked against. The script fails if any shape lies in the keep-out beyond
a pin's new end, or still touches a pin (case ``tests/cases/abstract_pins_keepout``, ``make
views-part-case``).

- 759 edge pins on M5; 759 shapes moved into them; deepest 65.705 um, median 0.371 um; 12,064
  obstructions left on M5.
- The partition's layout is unchanged (part-final-09).

Markers, by the router's own check (``drt::check_drc``) on strips along the partitions' edges:

=============================================  ==========================  =========================
Layout and abstract                            u_part7, north and south    all 16 partition edges
=============================================  ==========================  =========================
top-final-12, old abstract                     118 + 348 = 466             3,734 (sign-off, whole run)
top-final-12 wires, new abstract               0 + 0                       not run
top-final-13 (rerouted on the new abstract)    0 + 0                       0
=============================================  ==========================  =========================

The top's reroute stage reported 18 trim buffers on extracted wires and 0 markers.

Other changes in this layout
----------------------------

- Synthesis keeps each reset synchronizer a module of its own. Its test-mode bypass stays behind the two
  flops, so the crossing check finds ``rst_core_n`` reaching ``u_core_reset_sync.stage1`` as a reset
  crossing. The core's bypass is built as one three-term gate (OA222) whose consensus term
  ``rst_core_n & stage2`` keeps a structural arc from the raw reset to the core registers; with the reset
  entry alone, crossings failed on 2,484 unlisted crossings. That arc is now listed as ``other`` with the
  argument that with ``test_mode = 0`` the gate's output equals ``stage2`` (which the equivalence check
  proves), and crossings passes 8 of 8 (``--only crossings``). The top's netlist grew from 16,978 to 18,121
  cells (area 2,523 to 2,619 um2); ``-in_place`` and ``-ports`` kept modules, banning OA222 and not copying
  gates for late signals all gave 18,121 to 18,253 cells and the same consensus term.
- The top's grid gives VDD and VSS pins on its M9 straps, so its abstract, GDS labels and timing views agree
  on supply pins; LVS passes 7 of 7 (``--only lvs``).
- The flow's figures on extracted wires: setup +31.1 ps (SS), hold +10.5 ps (FF), 84% utilization of the
  top's rows; place to GDS in 3 minutes at 8 threads.
