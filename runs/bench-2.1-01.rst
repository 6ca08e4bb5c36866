bench-2.1-01: the payload-hold check through a core reset, before and after the mend
====================================================================================

The bench's payload check (``check_hold`` in ``tb/ckd_tb_pkg.sv``, the locked
bench) now runs in every cycle once a channel has run, through a core reset as
well. The twelve bench runs were made on two fresh clones with ``make sim``
(the simulator) and ``make sim-verilator`` (Verilator), 2 threads each:

- commit 2d53ba8: the new bench on release 2.0's RTL;
- commit 48ece9a and later: the same bench on the mended RTL, which loads the
  payload registers of ``ret``, ``ret_cor``, ``err``, ``rty`` and
  ``mrk_rdata`` only while the partition's ``rst_core_n`` pin is high. The
  runs here are from commit 51aaa43, whose RTL and bench equal 48ece9a's.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.0's RTL
     - Mended RTL
   * - ``+test=core_reset``
     - BENCH FAIL, 190 errors; the 40 printed before the bench stops
       printing are 16 ``ret``, 20 ``ret_cor`` and 4 ``rty`` payload changes
       with the valid low, in cycles 427, 428, 750, 751 and 1064
     - BENCH PASS
   * - ``+test=random +seed=2``
     - BENCH FAIL, 11 errors: 5 ``ret``, 5 ``ret_cor`` and 1 ``rty`` payload
       change, in cycles 2036 and 2037
     - BENCH PASS
   * - the other ten runs
     - BENCH PASS
     - BENCH PASS

The simulator and Verilator gave the same verdicts and the same error counts
on both RTLs. Every printed change falls in the two cycles after the partitions'
``rst_core_n`` pin falls, as the cause predicts. The first lines of the failing
run:

.. code-block:: text

   ERROR cycle 427: channel 0: ret_cor payload changed while ret_cor_valid was low
   ERROR cycle 427: channel 1: ret payload changed while ret_valid was low
   ERROR cycle 427: channel 1: ret_cor payload changed while ret_cor_valid was low

On the mended RTL, Verilator's runs took 23.5 s in all and report 8,000
codewords per 1,000 cycles on the workload. No ``err`` payload change was printed
on release 2.0's RTL in these runs; its load is gated in the same way, since
its valid is forced low by the same pin.

The partitions' own ports
-------------------------

The bench sees only the die's ports. The partitions' ``err`` report and
``mrk_rdata`` go to the top's own logic, which samples them only while their
valids are high, so the bench cannot see them change. The partition hold
check (``make part-hold``) binds a watcher of every payload group to each of
the eight partitions and runs the twelve bench runs with it. It was run on
both RTLs:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs that fail
     - Payloads flagged
   * - Release 2.0's (commit 2d53ba8)
     - ``core_reset`` (523 messages), ``test_mode`` (54) and ``random
       +seed=2`` (37); the other nine pass
     - ``ret``, ``ret_cor``, ``rty`` and ``err``, all in the two cycles after
       a core reset; ``mrk_rdata`` never
   * - Mended (commit 8c810e3)
     - none
     - none

So the ``err`` report broke the rule at the partition's ports in release 2.0
as the die's payloads did, and its gate in the mend is backed by a failing
run. No run shows ``mrk_rdata`` change at a core reset on release 2.0's RTL,
so its gate rests on the shared cause alone. The check fails on its two cases
(``make part-hold-case``): the read data's gate held open fails the marks run
with ``mrk_rdata changed while mrk_rvalid was low``, and the error report's
gate held open fails the retry run with ``err_kind changed while err_valid was
low``, while the bench alone passes both.
