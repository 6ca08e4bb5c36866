bench-2.0-01: the locked bench at 1.111 ns on release 1.1's function
=====================================================================

Release 2.0 runs ``clk_core`` at 1.111 ns against pclk's 10 ns. The bench's
clocks were 8:1 with fixed phases until now; at 9:1 their phases sweep the
whole period, so a pclk edge can fall on a clk_core edge, and the bench's
model of when an APB access reaches the core is exercised at phases it had not
met. This run repeats the bench on release 1.1's function before any change
for speed.

The sources are commit ae26587, which holds release 1.1's RTL (the ECO's RTL
patch applied to ``rtl/`` and ``sim/``) and its bench as the lock gives it,
with the designs' ``clk_core`` period set to 1.111 ns. The sign-off command
ran ``--only lock,design,bench`` on each level, which builds the bench in its
own simulator and runs each of the twelve runs with ``+period_ns=1.111``.

.. code-block:: text

   ckd_part: PASS lock 3 of 3, PASS design 14 of 14, PASS bench 13 of 13 items, 157 s
   ckd_top:  PASS lock 3 of 3, PASS design 14 of 14, PASS bench 16 of 16 items, 159 s
   figures: bench_codewords_per_kcycle=8000

Every run ends BENCH PASS with no error. The runs' summaries, from the top's
run:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Reads
     - Corrected
     - Retry
     - Poison
     - APB accesses
     - Lost marks, channel 7 (model, ``LOST_COUNT``)
   * - workload
     - 8,741
     - 17,608
     - 17,608
     - 0
     - 0
     - 116
     - 0, 0
   * - retry
     - 17,815
     - 14,593
     - 3,928
     - 5,181
     - 836
     - 208
     - 2, 2
   * - core_reset
     - 14,523
     - 6,065
     - 2,885
     - 174
     - 9
     - 200
     - 0, 0
   * - apb_reset
     - 25,647
     - 19,846
     - 19,836
     - 10
     - 0
     - 520
     - 0, 0
   * - framing
     - 15,566
     - 3,578
     - 423
     - 500
     - 421
     - 262
     - 0, 0
   * - marks
     - 36,717
     - 53,556
     - 53,551
     - 20
     - 5
     - 528
     - 1,715, 255
   * - test_mode
     - 20,512
     - 3,561
     - 3,547
     - 573
     - 14
     - 335
     - 0, 0
   * - write_hazard
     - 9,388
     - 5,600
     - 0
     - 819
     - 81
     - 132
     - 0, 0
   * - random, seed 1
     - 10,710
     - 12,305
     - 6,349
     - 1,333
     - 529
     - 185
     - 2, 2
   * - random, seed 2
     - 11,286
     - 11,663
     - 6,075
     - 1,889
     - 491
     - 190
     - 0, 0
   * - leak
     - 8,921
     - 352
     - 352
     - 0
     - 0
     - 152
     - 37 lost on leak steps (channels 3 and 6)
   * - saturation
     - 72,392
     - 0
     - 0
     - 0
     - 0
     - 118
     - 524,352 bursts dropped, as the run intends

Every lost-mark word equals the model's in every run that prints it. The
workload run keeps 8,000 codewords per 1,000 cycles on the smallest channel.
No run failed, so the bench stays as the lock holds it.

Not run here: coverage, mutants and the netlist runs, which need the layouts
of release 2.0 and come with its closing run.
