Ochre-CKD
=========

Ochre-CKD is the chipkill read-correct-and-retry path of an eight-channel DDR5
controller, built in ASAP7 for 900 MHz (DDR5-7200) in release 2.0, after releases
1.0 and 1.1 at 800 MHz.

- The `specification <specification.rst>`_ describes the code, the pipeline,
  the units and memories, retry and ordering, clocks and test, the floorplan,
  power and the timing budgets.
- The `interface <interface.rst>`_ chapter defines the ports, codes, latencies
  and registers of ``ckd_top`` and ``ckd_part``.
- The `integration notes <integration.rst>`_ give the deliverables, the
  placement of the partitions and bumps, the clocks and resets, and the rules
  for the blocks around the design.
- The `design review <design_review.rst>`_ lists the faults found in the plan,
  their fixes and the tests that cover them.
