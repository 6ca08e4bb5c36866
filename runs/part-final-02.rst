part-final-02: first GDS and timing sign-off
============================================

The first complete layout reached the GDS with no router marker. The timing
groups of sign-off (slack, electrical and clocks) were run on it.

=====================================  ===========
Figure                                 Value
=====================================  ===========
Setup slack, func, SS                  +123.3 ps
Hold slack, func, FF                   +11.7 ps
Setup slack of the flow, extracted     +123.9 ps
Hold slack of the flow, extracted      +11.5 ps
Port skew                              15.7 ps
Clock skew                             32.3 ps
Clock slew at register pins, TT        43.0 ps
=====================================  ===========

The flow's own figures on extracted wires match sign-off's within 0.6 ps.
Slack and clocks passed, and electrical failed one item:

.. code-block:: text

   fail port_buffers: 16 ports meet logic with no buffer or pad between:
        dfi_rddata_valid_a, mrk_valid, rdi_valid, scan_out[0], scan_out[10] and 11 more

Sign-off wants each port to meet only buffers or inverters. Placement repair
had buffered most of the high-fanout ports but left these, and every chain's
last flop drove its scan output directly. The clock tree stage now gives each
such port a buffer of its own before the tree is built and keeps it through
later repair. The next run, part-final-03, added 765 port buffers.
