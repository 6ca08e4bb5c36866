top-scanout-26: the scan output rule at the measured offset, a trial
=====================================================================

The flow's constraint on the core scan outputs is held tighter than
sign-off's by the offset between the top's own register mean and the die's
port-register mean at SS, where it is positive, plus 20 ps (finding S3). The
constraints carry the offset of top-final-18, -9.9 ps, so the margin is 20 ps.
Release 2.0's layout (top-final-23, the same in closing-24 and closing-25)
measures +1.0 ps, for which the rule asks 21 ps.

Trial
-----

A scratch clone of commit 25d08f4 with ``scan_out_offset`` set to the measured
+1.0 ps in the top's flow constraints (margin 21 ps), and nothing else
changed, was laid out by ``make gds-part views-part synth-top gds-top
THREADS=8``; the partition's final DEF came out byte for byte equal to
release 2.0's. ``make port-clocks flat-timing path-classes THREADS=4`` then
ran on it. Sign-off was not run on this layout.

.. code-block:: text

   release 2.0 (closing-25 build)                trial (margin 21 ps)
   final: slow corner, top registers 511.6 ps    506.5 ps
   flow's own setup slack at final   +22.9 ps    +5.4 ps
   offset, SS (top mean - die mean)   +1.0 ps    -4.3 ps
   offset, FF                        +14.1 ps    +9.1 ps
   die's port registers from mean    19.0 / 32.8 ps (SS / FF)   20.5 / 23.8 ps
   flat func setup, SS              +36.8 ps    +6.3 ps
   flat func hold, FF               +10.1 ps    +10.1 ps
   flat shift setup                +863.0 ps    +868.1 ps
   path classes, setup at SS: register file  36.8 ps   6.3 ps
                              rank counters  42.8 ps   39.5 ps
                              mark arbiters  48.0 ps   59.8 ps
                              report unit    47.9 ps   60.3 ps

The trial meets the rule (its offset is negative, so 20 ps would have done),
but the one-picosecond change moved the top's tree and repair: the top's
register mean came 5.1 ps earlier, the partitions' clock pins moved by -1.7
to +1.9 ps at SS, and the die's worst setup path, the register file's read
data from a partition's ``mrk_rvalid`` (the same cone as the worst path of
top-classes-25), fell from +36.8 to +6.3 ps:

.. code-block:: text

   Startpoint: u_part0/u_erasure.mrk_rvalid$_SDFF_PP0_
   Endpoint: u_registers.access_rdata[25]$_DFF_P_
               563.8  563.8   clock network delay (propagated)
    21.8  173.6   86.7  887.6 ^ rebuffer13311/Y (INVx2_ASAP7_75t_R)
    21.7  142.8   87.4 1351.0 ^ _22005_/Y (OR2x2_ASAP7_75t_L)
               474.6 1585.6   clock network delay (propagated)
                        6.3   slack (MET)

Decision
--------

The constraint stays at release 2.0's (margin 20 ps, from top-final-18's
offset): its layout keeps 30.5 ps more flat setup slack, and sign-off and flat
timing time the scan outputs from the die's mean, where both pass. The rule's
shortfall of 1.0 ps on the released layout stays in the README's open items.
The trial shows the cost of chasing an offset that the layout itself moves by
several picoseconds: a margin set from one layout's offset is met or missed by
the next layout's tree.
