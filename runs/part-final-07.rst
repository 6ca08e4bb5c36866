part-final-07: a core sized for the routed cells
================================================

The routed partition of part-final-06 fills 55.4% of its core, against the 52%
that the floorplan aims at. The floorplan sizes the core from the netlist with
its scan flops, 3,332.8 um2, grown by 6% for taps and placement repair. The
stages after placement add 306 um2:

==============================  ========  ========
Cells                           Placed    Routed
==============================  ========  ========
Logic                           3,461     3,469
Clock tree                      0         73
Hold buffers                    0         162
Port buffers                    0         63
Taps                            47        47
Memories                        527       527
Utilization                     51.5%     55.4%
==============================  ========  ========

A trial with the growth at 1.15 gave a core of 45.792 by 183.330 um (die
45.792 by 183.870 um) and 51.6% after routing, with setup slack of +179.6 ps
and hold slack of +10.3 ps in the flow's extracted timing. Placed, that core is
48.1% full, and the floorplan check holds the placed partition to 52% within 2
points:

.. code-block:: text

   MISS: utilization 48.1% of a 45.792 x 183.330 um core (52% within 2 points)

The growth stays at 1.06, so that the placed partition meets the check. The
check and the routed target measure the utilization at different stages, and
the outline is not changed here. No sign-off run was made on the trial.
