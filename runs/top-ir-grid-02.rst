top-ir-grid-02: grid-only drop on the final partition outline
=============================================================

The partition grew to 45.792 um (part-final-08), so the pitch became 50.112 um,
the channels 4.320 um and the die 399.168 by 210.600 um. The bump map was made
again for this die (8 by 4 bumps) and the analysis of top-ir-grid-01 repeated
with the same grid and the same estimated load.

=========  =================  =================
Rail       top-ir-grid-01     top-ir-grid-02
=========  =================  =================
VDD        1.629%             1.808%
VSS        1.389%             1.615%
=========  =================  =================

The bump columns now fall 26.7 to 27.5 um from each partition's origin, almost
the same offset at every placement, where the narrower die spread them from
22.3 to 33.6 um. The worst drop at a partition's pins is 1.638% (VDD, u_part7).
Both rails stay under the top's 2.5% at 1.25 times the estimated peak.
