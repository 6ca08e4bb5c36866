part-final-03: first whole sign-off run
=======================================

The layout with its port buffers was run through every check of sign-off in
14 minutes. Placement, grid, routing, macros, DRC, LVS, slack, clocks,
electrical, power and the gate-level simulation passed. Five checks failed.

.. code-block:: text

   FAIL  structure  fail loop: 26 combinational loops ... (_15868_), (_15869_) ...
                    fail undriven: 726 undriven nets and pins ... hold2253.A, hold2259.A ...
                    fail drivers: 752 nets with drivers that can fight ... dfi_rddata_a[0] ...
   FAIL  rtl        fail outputs: 26 of 686 outputs differ from the RTL: mrk_ready, rdi_ready ...
   FAIL  equiv      fail loops: only in the final netlist: the loop through mrk_ready ...
   FAIL  ir         fail drop/VDD: 0.61129 % (at most 0.4), 4.28 mV at
                    clkbuf_memory_u_inflight_g_table_0_u_table_u_ram (17.442, 177.12)
   ERROR record     error run: runs/signoff.csv has no row for ckd_part

Netlist
-------

The port buffers had been inserted by moving the port to a new net. In the
database that is sound, but the netlist names a port's net by the port, so an
input port then met both the outside and its buffer's output, and an output
that the logic also reads looped through its own buffer. The three netlist
checks failed for this alone. The port now keeps its net, and the logic moves
to the new one behind or ahead of the buffer.

Static drop
-----------

The drop on both rails reached 0.61% against the partition's 0.4%. The worst
places were the top rows between the two tables and the rows along the east
edge, which lie up to 8 um from the nearest M5 strap. The rails carry the
current to the straps at about 46 ohm/um, and the straps, every 10.8 um, were
cut back around the memories. The M5 straps now stand every 5.4 um (run
part-final-05).

The record check wants a committed row of runs/signoff.csv from a run with
``--record``, which is made when the configuration is committed.
