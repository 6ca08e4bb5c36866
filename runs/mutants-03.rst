mutants-03: surviving control mutants
=====================================

The mutants check of sign-off passed at both levels but left six control
mutants alive: 91, 99 and 106 in the top's whole run (top-signoff-12) and 94,
104 and 105 in the partition's (part-final-09). Each was written as a patch to
a copy of the RTL, run through the twelve bench runs, and read against the
Interface and the Specification to find what a port may show. One is now killed
by a new section of the marks run. The other five change nothing that the
Interface constrains, so no test was forced for them.

.. list-table::
   :header-rows: 1
   :widths: 8 12 46 34

   * - Mutant
     - Level
     - Change
     - Outcome
   * - 99
     - top
     - ``g_map[1].u_mark_arbiter.apb_ahead`` bit 2 set in every cycle
       without ``map_start``
     - Killed by the marks run, ``APB access to 024 never ended``
       (case ``apb_ahead_bit2_stuck``)
   * - 91
     - top
     - ``u_part1.u_retry.readback_wanted`` without its ``!waiting_none`` term
     - Equivalent
   * - 106
     - top
     - ``u_part4.u_capture.syndrome_valid[0]`` stuck at 1
     - Equivalent
   * - 94
     - partition
     - No bypass of table B's write to its head buffer
     - Changes only the order of retry requests between subchannels, which is
       free
   * - 104
     - partition
     - Lane 1 loads half 1 of its location in every cycle
     - Equivalent
   * - 105
     - partition
     - ``u_retry.taken[7]`` stuck at 0
     - Cannot be reached

Killed
------

Mutant 99 sets bit 2 of the arbiter's count of marks ahead of a waiting APB map
access. An access that finds no mark queued and the output stage free is loaded
in the next cycle and is not affected, and that was every access of channel 1
in the old runs. An access that meets a mark waits for at least four more in
every later cycle and never ends.

The marks run now ends with ``map_behind_marks``. It sets ``THRESHOLD`` to 1
and runs every channel at full rate with a failing device in every rank, so
that each corrected report marks, one a cycle, faster than the erasure map port
takes marks, and the queue of four stays full. Meanwhile it writes, reads,
writes bytes 1 and 2 of, and reads again an entry of each channel beside the
traffic's row regions. Every ``MAP_DATA`` access must end within the bench's
APB time-out and read back what was written (Interface, sections Register file
and Rank counters, where a counter mark and an APB write of the same cycle are
both performed, the mark first). The patched copy fails the marks run with
``APB access to 024 never ended`` and is kept as ``apb_ahead_bit2_stuck``, so
``make bench-mutations`` also fails if the section ever stops meeting a full
queue. The sign-off mutants check of the top, run again alone on the new bench,
reports 99 caught by the marks run:

::

   PASS  mutants      2 of 2 items passed, 754 s
   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: survivor 91 (control): rtl/ckd_retry.sv:147: ...
   note: survivor 106 (control): rtl/ckd_capture.sv:64: ...

Survivors
---------

Mutant 91 drops ``!waiting_none`` from ``readback_wanted``, which differs only
while no request of the subchannel waits in its table and the scan pointer
stands on a pending slot short of the verdict pointer. That state does not
arise. While nothing waits, every verdict moves the scan pointer to the verdict
pointer, past a failure that goes straight to the queue, or onto one that waits,
which makes the count 1. The last waiting request is claimed in scan order and
the pointer moves past it, and a failure among the slots after it would have
waited too and been claimed later. A probe that reported the state in every
cycle of the twelve runs never fired.

Mutant 106 makes A's four lanes load their location and clean registers in
every cycle, into the half named by ``syndrome_second``. That is 1 only after a
second half, where the load happens anyway, so the extra loads all go to half 0
(codewords 0 to 3). The agreement reads half 0 in cycle 3 (Specification,
section Partition pipeline), and the last load before that is the burst's own
at the end of cycle 1, since in cycle 2 the second half's syndromes load half 1.
After a framing error or dropped data the locations are not used (Interface,
section DFI framing). Mutant 104 is the same case for half 1 of lane 1, whose
last load before cycle 3 is the burst's own second-half load at the end of
cycle 2. Both are equivalent.

Mutant 94 leaves table B's write to an empty table in the table, to be read
ahead in the next cycle, which never holds a write of that table because reads
of a subchannel are two cycles apart (Interface, section Read-issue port). The
entry reaches the head buffer two cycles later, still well before its burst,
which comes at least 12 cycles after the read is taken. The read-ahead takes a
table cycle that a read-back could have used, so a request waiting in its slot
is presented later. A request waits in its slot only when the retry port
already holds others or an older one of its subchannel waits, and the
Interface sets no latency for it (sections Latency and Retry port) and leaves
the order between subchannels free. The order within a subchannel is kept.
Port traces of the retry, random, core reset, framing and write hazard runs
against the unpatched RTL differ only in the retry run, first where channel 2
presented subchannel A's requests of bursts at cycle 4278 and later ahead of
B's older request of cycle 4261, which was still waiting for its read-back.

Mutant 105 holds bit 7 of ``taken``, the count of retry requests taken and not
yet re-issued, which would need 128. Each counted request is a failed first
attempt that has not been re-issued. From the cycle in which the first of them
shows retry, ``rdi_ready`` stays low until every failed read is re-issued
(Interface, section Read-issue port), so all of them were in the tables at that
cycle. A new read is taken only while both tables have two free entries, which
allows 63 a table and 126 in all. A probe of the count over the twelve runs
peaks at 125 in the retry run's scenario of taken requests at the table depth,
where ``taken_bit6_stuck`` kills bit 6. A re-issue needs ``rdi_retry_ready``,
which is high only while the count is above 0, so the count never wraps below 0
either.

Each survivor's patched copy, applied to every partition rather than the one
instance, passes all twelve runs. These copies are not kept under
``tests/cases/bench_mutations``, because no run can fail them. The partition's
mutants check, run again alone on the new bench, passes as before with 17 of 20
control mutants caught and 94, 104 and 105 left.

Bench runs
----------

Only the marks run changed, from 25,080 to 29,936 cycles, with the same count
in both simulators. Wall times are of one pass, with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Runs
     - Simulator, before (s)
     - Simulator, after (s)
     - Verilator, before (s)
     - Verilator, after (s)
   * - marks
     - 2.1
     - 2.1
     - 3.0
     - 4.3
   * - all twelve
     - 21.5
     - 16.2
     - 27.5
     - 30.0

Wall times vary by up to a second between passes of the same bench in the
simulator, and the cycle counts do not.
