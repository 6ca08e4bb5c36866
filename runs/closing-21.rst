closing-21: the first closing run of release 2.0, stopped on the top's scan budgets
===================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit ffb9e0c, with ``build/`` a link to an empty folder, started at
04:41. It rebuilt the partition (part-final-21) and gave:

.. code-block:: text

   SIGNOFF PASS ckd_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=12.659 period_ns=1.111 setup_slack_ns=0.05521 hold_slack_ns=0.007991 ...

While the top's sign-off ran, CI's early sign-off of the top on a clone of a
later commit failed its port check:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed, 96 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0.555] ns as written at SS (min at most 0, max at least 0.625)
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: [0, 0.555] ns as written at SS (min at most 0, max at least 0.625)

The top's configuration still gave the core scan ports the inner half period
of 800 MHz (0.625 ns), while the constraints now write half of 1.111 ns. The
same check of the closing run's top would have failed, so the entry was set
to 0.555 ns (commit dad3d04) and closing-22 started from a fresh clone of that
commit. The early sign-off of the top then passed (sdc 21 of 21).

closing-21's top sign-off was left to run beside closing-22 as an early look
at the top's checks on the same layout; the partition's figures of closing-22
equal these, as a run at the same thread count repeats exactly.
