top-place-01: the top placed on the placed partition's views
============================================================

The top's netlist (16,986 cells, the partitions as black boxes) was placed on a
floorplan of eight partitions at a 48.384 um pitch, with 10,518 port buffers in
the south and north bands. The partition's views came from its placed
database, with ideal clocks.

========================================  ==========
Path group, slow corner, ideal clocks     Setup slack
========================================  ==========
Ports to partitions                       +196.2 ps
Partitions to ports                       -43.6 ps
Partitions to the top's registers         +54.7 ps
The top's registers to partitions         +390.9 ps
========================================  ==========

The worst path ran from a retry register inside the partition to
``rty_ch7_tag[8]``. Of its 1,250 ps, 566 ps lay inside the partition's timing
view, which ended with a 260 ps slew at the partition's pin, and the top then
spent 90 to 130 ps on a slew buffer and the port buffer against the 60 ps that
the partition's constraints leave it.

The fix is in the partition: a buffer at every port, next to its pin, which the
partition's clock-tree stage now adds (part-final-02 onwards). The views of the
routed partition then gave top-place-02.

Not checked here: hold across the partition's pins with a built tree, and the
top's own tree.
