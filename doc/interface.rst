Interface
=========

This chapter defines what is seen at the ports of ``ckd_top`` and ``ckd_part``
and in the register file, cycle by cycle where it matters. It is written so that
a testbench can be built from it alone. Arithmetic of the code is given in the
specification chapter, section "Code and decoding". Release 2.0 runs
``clk_core`` at 900 MHz in place of 800 MHz, and every cycle that this chapter
specifies at the ports and in the register file is as in release 1.1.

Conventions
-----------

All ports of the core domain are sampled and driven on the rising edge of
``clk_core``. A cycle is one ``clk_core`` period. A transfer on a valid/ready
port happens at the rising edge where both valid and ready are high. Every
output of the core domain is driven from a register, so no output depends on an
input of the same cycle. Every payload output keeps its last value while its
valid is low.

The top's channel ports carry the channel number ``N`` (0 to 7) after the
interface prefix, so the partition port ``rdi_valid`` is ``rdi_chN_valid`` at
the top and ``ret_cor_tag`` is ``ret_chN_cor_tag``. The partition's pins connect
to the top's ports with no register between them, so all latencies below hold at
both levels.

Ports of the partition
----------------------

Clocks, reset and test
~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
clk_core       in    1     Core clock, 900 MHz (1.111 ns)
rst_core_n     in    1     Synchronized core reset, active low; registered again at the pin
scan_en        in    1     Scan shift enable
test_mode      in    1     Test mode; bypasses reset synchronizers, holds SRAMs disabled
scan_in        in    16    Scan chain inputs
scan_out       out   16    Scan chain outputs (low in the RTL; stitched in the layout)
============== ===== ===== ==============================================================

DFI read data
~~~~~~~~~~~~~

One set for each subchannel ``x`` = ``a``, ``b``.

=================== ===== ===== ============================================================
Port                Dir   Width Description
=================== ===== ===== ============================================================
dfi_rddata_x        in    320   Eight beats of 40 bits; bit ``40*b + 4*d + k`` is beat ``b`` of
                                the cycle, device ``d`` (0 to 9), DQ bit ``k``
dfi_rddata_valid_x  in    1     Data valid
=================== ===== ===== ============================================================

Read issue
~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
rdi_valid       in    1     A read has been scheduled on this channel
rdi_sub         in    1     Subchannel: 0 for A, 1 for B
rdi_tag         in    10    Fabric tag, returned with the data and the verdict
rdi_rank        in    2     Rank
rdi_bank        in    5     Bank (bank group and bank)
rdi_row         in    5     Row region (upper row address bits)
rdi_retry       in    1     This read is the re-issue of a retry request
rdi_ready       out   1     A new read (``rdi_retry`` = 0) can be taken
rdi_retry_ready out   1     A re-issued read (``rdi_retry`` = 1) can be taken
=============== ===== ===== ==============================================================

Retry request
~~~~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
rty_valid       out   1     A read must be issued again
rty_sub         out   1     Subchannel of the read
rty_tag         out   10    Tag of the read
rty_rank        out   2     Rank
rty_bank        out   5     Bank
rty_row         out   5     Row region
rty_ready       in    1     The scheduler takes the request
=============== ===== ===== ==============================================================

Return and correction
~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
ret_valid       out   1     A line is returned (speculative, not yet corrected)
ret_tag         out   10    Tag of the read
ret_status      out   2     0 first attempt, 1 retried read, 2 framing error, 3 not used
ret_data        out   512   Beat ``n``'s 32 data bits at ``32*n + 4*d + k`` (devices 0 to 7)
ret_cor_valid   out   1     The verdict of a returned line
ret_cor_tag     out   10    Tag of the read
ret_cor_verdict out   2     0 clean, 1 corrected, 2 retry, 3 poison
ret_cor_device  out   4     Failed device (0 to 9) when corrected, else 0
ret_cor_data    out   64    Byte ``i``: the device's corrected symbol of codeword ``i``
                            when corrected, else 0
=============== ===== ===== ==============================================================

The fabric applies a correction by writing the low nibble of byte ``i`` of
``ret_cor_data`` into beat ``2i`` and the high nibble into beat ``2i+1`` of the
named device, when the device is 0 to 7. A correction of device 8 or 9 changes
no data bit. There is no backpressure on the return port.

Error report (partition to top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
err_valid       out   1     An error event
err_kind        out   2     0 corrected, 1 retry, 2 poison, 3 dropped data
err_sub         out   1     Subchannel
err_rank        out   2     Rank of the read (0 for dropped data)
err_bank        out   5     Bank of the read (0 for dropped data)
err_row         out   5     Row region of the read (0 for dropped data)
err_device      out   4     Located device when corrected; 15 for a poison caused by a
                            framing error; 0 otherwise
=============== ===== ===== ==============================================================

Erasure map access (top to partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
mrk_valid       in    1     An access to the erasure map
mrk_ready       out   1     The access can be taken
mrk_write       in    1     1 write, 0 read
mrk_index       in    8     Entry: ``{subchannel, rank[1:0], row[4:0]}``
mrk_wdata       in    32    Entry to write
mrk_rvalid      out   1     Read data of the oldest outstanding read
mrk_rdata       out   32    Entry read
=============== ===== ===== ==============================================================

Ports of the top
----------------

The top has each channel's DFI, read-issue, retry, return and correction ports
under the channel names above, and the following.

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
clk_core        in    1     Core clock, 900 MHz (1.111 ns)
rst_core_n      in    1     Core reset, asynchronous, active low
pclk            in    1     APB clock, 100 MHz, asynchronous to ``clk_core``
presetn         in    1     APB reset, asynchronous, active low
scan_en         in    1     Scan shift enable
test_mode       in    1     Test mode
scan_in         in    17    Chains 0 to 15 run through the partitions, chain 16 holds
                            the ``pclk`` registers
scan_out        out   17    Scan chain outputs
apb_psel        in    1     APB4 select
apb_penable     in    1     APB4 enable
apb_pwrite      in    1     APB4 write
apb_paddr       in    12    Byte address
apb_pwdata      in    32    Write data
apb_pstrb       in    4     Byte strobes of a write
apb_pprot       in    3     Protection type, ignored
apb_prdata      out   32    Read data
apb_pready      out   1     End of the access phase
apb_pslverr     out   1     The access had no effect
=============== ===== ===== ==============================================================

Decoding
--------

A burst is the pair of valid cycles on one subchannel. Beats 0 to 7 arrive in
the first, beats 8 to 15 in the second. Symbol ``j`` of codeword ``i`` (0 to 7)
is device ``j``'s byte, with the nibble of beat ``2i`` as its low half and the
nibble of beat ``2i+1`` as its high half. Codewords 0 to 3 therefore lie in the
first half and codewords 4 to 7 in the second.

Each codeword has the syndromes ``S0`` (the sum of its ten symbols) and ``S1``
(the sum of ``alpha^j`` times symbol ``j``) over GF(2^8) with the polynomial
0x11D and ``alpha`` = 0x02. A codeword is classified as follows.

======================= ============================================================
Classification          Condition
======================= ============================================================
clean                   ``S0`` = 0 and ``S1`` = 0
single error at ``j``   ``S0`` /= 0 and ``S1`` = ``alpha^j`` ``S0`` for a ``j`` in 0 to 9
uncorrectable           any other pair
======================= ============================================================

In erasure mode, used only for a retried read whose erasure map entry is marked
with a device ``m`` of 0 to 9, a single error counts only at ``j`` = ``m``; a
single error at another device is uncorrectable.

A burst is clean when all eight codewords are clean. It is corrected when every
codeword that is not clean has a single error and all of them name the same
device. Otherwise it is uncorrectable. The error value of a codeword is ``S0``,
so its corrected symbol at the device is the received symbol plus ``S0``; the
corrected symbol of a clean codeword is the received one.

===================================== ==================== ==============
Burst                                 ``ret_cor_verdict``  ``ret_status``
===================================== ==================== ==============
clean, first attempt                  clean                first attempt
corrected, first attempt              corrected            first attempt
uncorrectable, first attempt          retry                first attempt
clean or corrected, retried read      clean or corrected   retried read
uncorrectable, retried read           poison               retried read
framing error                         poison               framing error
===================================== ==================== ==============

DFI framing
-----------

A valid cycle that follows an idle cycle, or follows the second half of a
burst, is the first half of a burst. The valid cycle after it is the second
half. A first half followed by an idle cycle is a framing error. The PHY
delivers every burst as two consecutive valid cycles, so a PHY that loses one
valid cycle inside a back-to-back stream misframes every following burst until
the next idle cycle, and no syndrome shows it. This is a stated limit of the
design.

Each subchannel's reads are returned by the DRAM in issue order, so each burst
belongs to the oldest read of its subchannel that has not yet received data.

==================================== =====================================================
Event                                Outcome
==================================== =====================================================
Burst with a read in flight          One ``ret`` and one ``ret_cor`` with the read's tag
First half, idle, read in flight     The read is finished: one ``ret`` with status
                                     framing error (``ret_data`` not defined) and one
                                     ``ret_cor`` with verdict poison; error report
                                     poison with device 15
Burst or lone first half, no read    Dropped; error report dropped data
Any valid cycle during reset or the  Dropped silently
post-reset clear
==================================== =====================================================

Latency
-------

Cycle 0 is the cycle in which a burst's second half is at the DFI port. For a
framing error, cycle 0 is the idle cycle that follows the first half.

=========================================== ================= =====================
Output                                      Cycle, alone      Cycle, at most
=========================================== ================= =====================
``ret_valid`` with the line                 2                 3
``ret_cor_valid`` with the verdict          5                 6
``err_valid`` with the event                5                 6
``rty_valid`` with the request              5                 6, if the retry port
                                                              holds no other request
=========================================== ================= =====================

At 900 MHz the bounds of 3 and 6 cycles are 3.33 ns and 6.67 ns. Releases 1.0
and 1.1 had the same cycles at 800 MHz, 3.75 ns and 7.5 ns.

When both subchannels have an event at cycle 0 in the same cycle (a burst, a
framing error or dropped data), subchannel A is served at the first cycle in
the table and B one cycle later, on every output.
Returns, verdicts and error events of one subchannel leave in burst order.
Verdicts of A and B of the same cycle leave A first. The fabric sees each read's
``ret`` before its ``ret_cor``.

Read-issue port
---------------

A read is taken at a rising edge where ``rdi_valid`` is high and the ready of
its kind is high: ``rdi_ready`` when ``rdi_retry`` is 0, ``rdi_retry_ready``
when it is 1. ``rdi_valid`` and its payload need not wait for a ready. They may
change while no read is taken, so the scheduler can replace a new read that was
not taken with a re-issued one. The scheduler issues the read to the DRAM only
after the transfer.

Both readies are registers. A ready at cycle ``t+1`` reflects every transfer up
to cycle ``t``.

The scheduler keeps these rules.

- At most one read of each subchannel is taken every two cycles. This is
  DDR5-7200's burst spacing at DFI's 1:4 ratio. A cycle carries eight beats and
  a BL16 burst takes two valid cycles, so back-to-back bursts of one subchannel
  come every two cycles (2.22 ns). Reads of the other subchannel may be taken
  in between.
- The first valid cycle of a read's burst comes at least 12 cycles after the
  read is taken. This shortest round trip covers the read-ahead of the
  in-flight table and, for a re-issued read, the erasure map lookup.
- A re-issued read carries the subchannel, tag, rank, bank and row of a retry
  request that was taken, and requests are re-issued in the order in which they
  were taken.

``rdi_ready`` is low during reset and the post-reset clear, while either
in-flight table has fewer than two free entries, and from the cycle in which
``ret_cor_verdict`` shows retry until every read that failed so far has been
re-issued. It is therefore low no later than the cycle in which the retry
request is first presented. A table entry is in use from its read's transfer
until the partition releases it. An entry whose verdict at ``ret_cor_valid`` in
cycle ``t`` is not retry is released in cycle ``t+1`` at the earliest, and one
whose retry request is taken in cycle ``u`` in cycle ``u+3`` at the earliest.
Each table releases its entries in issue order, one a cycle, and ``rdi_ready``
reflects the releases up to the cycle before. No new read of the channel is
taken between a retry request and its re-issue, so the re-issued read comes
ahead of every younger read to its bank. Reads taken before the verdict are
already at the DRAM and are not reordered.

``rdi_retry_ready`` is high while at least one retry request that was taken
waits to be re-issued, and low during reset and the clear. It does not depend
on ``rdi_ready``, and the scheduler must not make ``rty_ready`` or a re-issue
wait for ``rdi_ready``, or the two ports can deadlock.

Retry port
----------

A retry request is presented with ``rty_valid`` and keeps ``rty_valid`` and its
payload until it is taken at a rising edge where ``rty_ready`` is high. The
scheduler may hold ``rty_ready`` low for any time. A first attempt whose burst
is uncorrectable always gets a retry request, whatever the number of requests
that wait. A framing error is poisoned at once (section DFI framing). Requests
of one subchannel are presented in the order in which their reads were issued;
the order between the two subchannels is free.

Behind the port the partition keeps a queue of eight requests. A request that
finds the queue full, or an older request of its subchannel waiting in the
in-flight table, waits in its table entry instead. It is read back into the
queue in a cycle in which its subchannel's table has no write and no
read-ahead. A request that waits in the queue is presented in the cycle after
the request ahead of it is taken. A request that waits in its table entry is
presented at most 113 cycles after the request ahead of it is taken. It waits
that long only while the scheduler re-issues reads of its subchannel one every
two cycles and that subchannel's bursts arrive every two cycles, because the
writes and read-ahead of the table then take every cycle.

Writes and retries
------------------

A retried read returns the data of the line as it stands when the read is
issued again. The fabric sends no write to a line until every older read of
that line has its final verdict (clean, corrected or poison). A verdict of
retry is not final.

Erasure map port
----------------

An access is taken at a rising edge where ``mrk_valid`` and ``mrk_ready`` are
high. A read's entry comes back on ``mrk_rdata`` with ``mrk_rvalid`` at least
two cycles later. Reads complete in the order in which they were taken.

The entry format is below. Bits 31 to 6 are stored as written. An entry counts
as marked only when its state is 1 and its device is 0 to 9.

========= ======== =========================================================
Bits      Field    Meaning
========= ======== =========================================================
3:0       device   Marked device
5:4       state    0 not marked, 1 marked, 2 and 3 not marked (stored as written)
31:6      spare    Stored as written
========= ======== =========================================================

A retried read looks its entry up (index ``{subchannel, rank, row}``) one cycle
after the re-issued read is taken, and the marked device is kept in its
in-flight table entry. A write taken at least four cycles before
the re-issued read is taken is seen by its lookup; a write taken after the first
valid cycle of its burst is not; in between the order is free.

Reset and clear
---------------

``rst_core_n`` resets the core domain alone. While it is low and for 256 cycles
after the partition's own registered copy of it rises, the partition clears the
256 erasure map entries to 0, one a cycle. During reset and the clear,
``rdi_ready``, ``rdi_retry_ready`` and ``mrk_ready`` are low, every valid output
is low, and DFI data is dropped. A core reset drops every read in flight, and
their bursts are dropped during the clear. The PHY must deliver every burst of
a read taken before the reset before the clear ends, because a burst that comes
later is taken as the data of the oldest new read. The scheduler discards the
retry requests it took before the reset, since ``rdi_retry_ready`` will not
rise for them.

``presetn`` resets the ``pclk`` domain alone. The register values of the core
domain survive it. An access in progress is ended, and it takes effect once or
not at all. From the third ``pclk`` edge after ``presetn`` falls until it rises,
``apb_pready`` and ``apb_pslverr`` are low, since the reset passes two
synchronizer stages first.

No port takes a transfer while the logic behind it is in reset.

At the top, ``rst_core_n`` passes two synchronizer stages and the partition's
pin register, so the outputs and readies of the core domain go low within four
cycles of the pin falling, and the clear ends between 256 and 264 cycles after
the pin rises. ``STATUS`` bit 0 falls at the second ``pclk`` edge after the
third ``clk_core`` edge that samples ``rst_core_n`` low, and rises at the second
``pclk`` edge after the 266th ``clk_core`` edge that samples it high.

Register file
-------------

APB4 accesses take at least two ``pclk`` cycles. Registers other than ``ID``
and ``STATUS`` live in the core domain, and ``apb_pready`` stays low while the
access crosses to it and back. While ``STATUS`` bit 0 is 0 (section Reset and
clear), every access other than to ``ID`` and ``STATUS``, listed or not, ends at
once with ``apb_pslverr`` high and no effect. An access that is still
crossing when ``STATUS`` bit 0 falls ends two or three ``pclk`` cycles later,
with ``apb_pslverr`` high. A write changes only the bytes
whose ``apb_pstrb`` bit is set. A write to a read-only register changes nothing
and ends without error. An address not listed reads 0 and ignores writes,
without error. Bits outside the listed fields read 0, and an address whose two
low bits are not 0 counts as not listed. ``apb_pprot`` is ignored.

``pclk`` may stop between accesses, but runs while ``presetn`` is low. For an
access whose setup phase ends at one of the first two ``pclk`` edges after it
runs again, ``STATUS`` and the ``apb_pslverr`` answer can still show the core
domain's state from before the stop.

======== ============== ====== ========================================================
Address  Name           Access Content
======== ============== ====== ========================================================
0x000    ID             RO     0x434B_0001
0x004    STATUS         RO     Bit 0: core domain ready (section Reset and clear)
0x008    CONTROL        RW     Bit 0: marking enable (reset 1)
0x00C    THRESHOLD      RW     Bits 7:0: count at which a device is marked (reset 4);
                               0 disables marking
0x010    LEAK_INTERVAL  RW     Bits 23:0: cycles between leak steps (reset 0: no leak)
0x020    MAP_SELECT     RW     Bits 10:8 channel (reset 0), bits 7:0 entry index
                               (reset 0)
0x024    MAP_DATA       RW     A write writes the selected entry; a read reads it
0x100    RANK_COUNT     RO     64 words at ``0x100 + 4*(8*channel + 4*sub + rank)``:
                               bits 3:0 device 0, 11:4 count 0, 19:16 device 1,
                               27:20 count 1
0x200    ERROR_COUNT    RO     32 words at ``0x200 + 16*channel + 4*n``, n = 0 corrected,
                               1 retry, 2 poison, 3 dropped data; 16-bit saturating
0x040    LOST_COUNT     RO     8 words at ``0x040 + 4*channel``, from release 1.1:
                               bits 7:0 marks of the channel lost at a full mark
                               queue, saturating at 255
0x060    LOST_MARK      RO     8 words at ``0x060 + 4*channel``, from release 1.1:
                               the channel's last lost mark, bits 3:0 device,
                               bits 15:8 entry index ``{sub, rank[1:0], row[4:0]}``
                               as in ``MAP_SELECT``; 0 until a mark is lost
0x300    LOG_DATA       RO     Oldest logged event, removed by the read: bit 31 valid,
                               29:28 kind, 26:24 channel, 23 sub, 22:21 rank,
                               20:16 bank, 12:8 row, 3:0 device; 0 when empty
0x304    LOG_OVERFLOW   RO     Bits 15:0: saturating count of events not logged
======== ============== ====== ========================================================

The ``ERROR_COUNT``, ``RANK_COUNT``, ``LOST_COUNT``, ``LOST_MARK``, log and
core registers are reset by ``rst_core_n`` alone. A read clears none of them
except ``LOG_DATA``. Release 1.0 has no ``LOST_COUNT`` or ``LOST_MARK``, and
reads 0 at their addresses.

Rank counters
-------------

Each rank of each subchannel of each channel has a counter with two pairs of a
device and a count. On an error report of kind corrected naming device ``d``:

1. A pair with a nonzero count and device ``d`` counts up by one, saturating at
   255.
2. Otherwise a pair whose count is 0 takes device ``d`` with count 1, pair 0
   first.
3. Otherwise the report is not counted. A device never restarts the count of
   another.

When marking is enabled and ``THRESHOLD`` is nonzero, a pair whose count
reaches ``THRESHOLD`` or more after rule 1 or 2 marks its device: the entry
``{sub, rank, row}`` of the report that reached it is written with state 1 and
the device, and the pair's count returns to 0. The mark writes the whole entry,
with bits 31 to 6 at 0. Each channel queues up to four marks for its partition;
a mark that finds the queue full is lost, and the pair still returns to 0.

Every ``LEAK_INTERVAL`` cycles, when it is nonzero, each nonzero count counts
down by one, except a count that counts up in the same cycle. A pair whose
count returns to 0 keeps its device.

A write of ``LEAK_INTERVAL``, whose cycle ``A`` is given in section Lost marks,
governs the steps from cycle ``A+3``. It does not restart the timer, which
counts from the last step, or from cycle ``A+2`` of the write that started the
leak. The next step comes ``LEAK_INTERVAL`` cycles after that, or in cycle
``A+3`` if that has passed.

A counter mark and an APB write that reach the same channel's arbiter in the
same cycle are both performed, the mark first, so the APB value remains.

Lost marks
~~~~~~~~~~

A mark that finds its channel's queue full is lost, whatever holds the queue
(marks ahead of it, an APB map access, or re-issued reads' lookups holding the
partition's map port). Each lost mark counts up the channel's ``LOST_COUNT`` by
one, saturating at 255, and ``LOST_MARK`` takes its entry index and device. The
pair that reached ``THRESHOLD`` returns to 0 as for a mark that is queued, so
``RANK_COUNT`` cannot tell the two apart. Software can repeat a lost mark by
writing ``MAP_SELECT`` with the channel and ``LOST_MARK`` bits 15:8, and then
``MAP_DATA`` with state 1 and the device.

=========================================== ==========================================
Event in the cycle of a lost mark           Outcome
=========================================== ==========================================
APB access of ``MAP_DATA`` on the channel   Both take effect: the access is performed
reaching the arbiter                        as it would be alone, and the mark is
                                            counted as lost and leaves the map as it is
Leak step                                   Both take effect: the leak step acts on
                                            every count as it would alone, and the
                                            mark is counted as lost
Core reset (``rst_core_n`` low)             The counts and words return to 0; marks
                                            still in the queue are dropped and are not
                                            counted as lost
``presetn`` alone                           No effect on the counts, the words or the
                                            queue
=========================================== ==========================================

The pair that marked returned to 0 one cycle before its mark is offered, when it
counted up. A leak step in that earlier cycle does not act on it, since a count
that counts up skips the leak step of its cycle.

The queue holds four marks, counting one that the arbiter presents on the
partition's ``mrk_*`` port. An APB access that the arbiter presents takes no
place in it. The cycle timing below is exact, so that a testbench can predict
every lost mark from the ports.

- A verdict of corrected at ``ret_cor_valid`` in cycle ``t`` is counted in its
  rank counter in cycle ``t+1``, and a mark that it causes is offered to the
  channel's queue in cycle ``t+2``.
- An offered mark enters the queue when fewer than four marks are held at the
  start of its cycle. A mark leaves the queue in the cycle in which the
  partition takes it. A mark that leaves in the same cycle as an offer makes no
  room for it, so the offered mark is lost.
- The arbiter presents one access at a time, from the cycle after it is loaded
  until the cycle in which the partition takes it. A mark is loaded at the end
  of cycle ``c`` when it entered the queue before cycle ``c``, nothing is
  presented in cycle ``c`` or the presented access is taken in it, and no APB
  access holds the port. A mark offered in cycle ``c`` is therefore presented
  from cycle ``c+2`` at the earliest.
- The partition takes a presented access whenever ``mrk_ready`` is high. An
  access taken in cycle ``c`` uses the map in cycle ``c+1`` unless the lookup of
  a re-issued read uses it then, and waits one cycle for each such lookup. A
  lookup uses the map in the cycle after its re-issued read is taken.
  ``mrk_ready`` is low from cycle ``c+1`` through the cycle in which the access
  uses the map, and high again from the next cycle. It is also low during reset
  and the clear. A read that uses the map in cycle ``u`` returns its data with
  ``mrk_rvalid`` in cycle ``u+2``.
- An APB access of ``MAP_DATA`` waits for the marks queued before it, including
  a mark offered in the cycle in which the access reaches the arbiter. It is
  loaded at the end of the first later cycle that finds every one of those
  marks loaded and in which nothing is presented or the presented access is
  taken. Marks behind it are not loaded while it waits.
- An APB access holds the port from the cycle in which it is loaded. A full
  write (``apb_pstrb`` = 0xF) holds it through the cycle in which the partition
  takes it. A read holds it through the cycle in which its data return. A
  partial write is first presented as a read, and in the cycle after its data
  return it is presented again as a write of the merged entry, which holds the
  port through the cycle in which it is taken. Marks wait in the queue
  meanwhile. When the hold ends with cycle ``h``, the next mark is loaded at
  the end of cycle ``h+1`` at the earliest.

A ``MAP_DATA`` access reaches the arbiter in one ``clk_core`` cycle, here
called cycle ``A``, that follows from the APB ports when the two clocks have a
fixed phase. Let ``E`` be the ``pclk`` rising edge that ends the access's setup
phase (``apb_psel`` high and ``apb_penable`` low), and count the ``clk_core``
rising edges after ``E``. An edge at the same instant as ``E`` does not count,
since the synchronizer samples the request as it was before ``E``.

================================================ ================================
Step                                             ``clk_core`` edge after ``E``
================================================ ================================
Request enters the first synchronizer stage      1st
Request leaves the second synchronizer stage     2nd
Core registers take the access                   3rd
Arbiter sees the access, cycle ``A`` begins      4th
Arbiter takes the access, cycle ``A`` ends       5th
================================================ ================================

This holds when the core domain is out of reset and its clear, the crossing is
idle, and the clocks run at their periods of 1.111 ns and 10 ns. The crossing
is idle again once the core domain has finished an access that ``presetn``
ended, so the first access after ``presetn`` can reach its cycle ``A`` later
than the table gives. An access may follow another access that crossed to the
core domain with no idle ``pclk`` cycle between them, so that ``E`` is the
second ``pclk`` edge after the edge at which the previous ``apb_pready`` rose.
The acknowledge of the previous access has then not yet fallen at ``E``, so the
request rises one ``pclk`` cycle later and every edge in the table counts from
the next ``pclk`` edge instead of ``E``. With one idle ``pclk`` cycle or more
there is no such delay.

Every access to a core register reaches the core in its cycle ``A`` as above. A
read returns ``RANK_COUNT``, ``ERROR_COUNT``, ``LOG_DATA`` and ``LOG_OVERFLOW``
with every error report up to cycle ``A-3`` (the cycle of its ``ret_cor_valid``,
or cycle 5 or 6 of dropped data) and none later. It returns ``CONTROL``,
``THRESHOLD``, ``LEAK_INTERVAL``, ``MAP_SELECT``, ``LOST_COUNT`` and
``LOST_MARK`` as they stand at the start of cycle ``A``, so a lost-mark word
includes every mark lost before that cycle and not one lost in it. A write of
``CONTROL``, ``THRESHOLD``, ``LEAK_INTERVAL`` or ``MAP_SELECT`` changes it at
the end of cycle ``A``. ``CONTROL`` and ``THRESHOLD`` then act on the reports
whose ``ret_cor_valid`` is in cycle ``A+1`` or later.

Report unit
-----------

Each error report counts in its channel's ``ERROR_COUNT`` word of its kind.
Events of kind retry, poison and dropped data also enter a 16-entry log. The
log takes at most one event a cycle, the lowest channel number first; an event
that is not taken, or that finds the log full, counts in ``LOG_OVERFLOW``.

The log takes or refuses an event in the cycle after its error report. A
``LOG_DATA`` read returns the oldest entry as it stands at the start of cycle
``A-1`` and frees it at the end of cycle ``A``, so an event that finds the log
full in cycle ``A`` counts in ``LOG_OVERFLOW``.
