top-place-02: the top placed on the routed partition's views
=============================================================

The same floorplan as top-place-01, with the views written from the routed
partition, whose ports now have buffers beside their pins.

========================================  ============  ============
Path group, slow corner, ideal clocks     top-place-01  top-place-02
========================================  ============  ============
Ports to partitions                       +196.2 ps     +233.3 ps
Partitions to ports                       -43.6 ps      +49.9 ps
Partitions to the top's registers         +54.7 ps      +116.0 ps
The top's registers to partitions         +390.9 ps     +345.2 ps
The top's registers                                     +99.6 ps
========================================  ============  ============

Every group meets setup at placement. The worst hold figure is +51.6 ps, on
the top's own registers with ideal clocks, which the top's tree will change.
