cdc-reset-01: a core reset swept across an APB access, judged at the die's ports
================================================================================

The bench's core reset run (``+test=core_reset``) drops ``rst_core_n`` under a
stream of APB accesses, but judges only the accesses that begin more than 40
cycles after the reset falls and end before the clear does, and those after
the clear. The access that is crossing when the reset falls is not judged. A
fault of the crossing that resets its ``acknowledge`` to 1 instead of 0
(``rtl/ckd_cdc.sv``, the core side's reset branch) therefore passes every
bench run: the core reset then hands the ``pclk`` side an acknowledge at the same
edge at which ``STATUS`` bit 0 falls, and the crossing access ends without
``apb_pslverr``, with the register file's read data.

The crossing reset run (``make cdc-reset``, bench
``tests/cdc_reset/ckd_cdc_reset_tb.sv``) holds each access to the rules of the
interface, sections Reset and clear and Register file. It finds the ``pclk``
edge S at which ``STATUS`` bit 0 falls from the ports (the second ``pclk`` edge
after the third ``clk_core`` edge that samples ``rst_core_n`` low) and the edge
E that ends the access's setup phase, and sorts each access by where it ends
(T, the edge at which ``apb_pready`` is sampled high):

- refused, when S is before E: T = E + 1 with ``apb_pslverr``;
- crossing, when S is at E or after and T is after S + 1: T = S + 2 or S + 3
  with ``apb_pslverr``;
- finished, when T is at S + 1 or before: no ``apb_pslverr``, and a read
  returns the value written before.

``rst_core_n`` falls at the first falling ``clk_core`` edge after an offset
from E, swept from -28 ns to +26 ns in 0.5 ns steps (109 trials, one
``clk_core`` cycle in about two), on a read of ``THRESHOLD``, a write of
``THRESHOLD`` and a read of ``MAP_DATA`` in turn; the reset is held 20 cycles
and the next trial begins when ``STATUS`` reads 1, after a read of
``THRESHOLD`` that must give its reset value 4. The run fails unless each
outcome is seen at least five times.

Results
-------

Commit 4aa80fc, whose RTL equals release 2.1's (51aaa43), ``make cdc-reset
THREADS=4`` in the simulator: 109 trials, 34 finished, 66 crossing, 9 refused,
no error, 0.9 s. The same bench built by hand in Verilator 5.046
(``verilator --binary --timing``) printed the same 109 trial lines.

===================== ================ ======= ======= =========
Access                Offset (ns)      S - E   T - S   Outcome
===================== ================ ======= ======= =========
read ``THRESHOLD``    -28.0 to -25.0   -1      2       refused
\                     -23.5 to 5.0     0 to 2  2       crossing
\                     6.5 to 26.0      3 to 4  1 or 0  finished
write ``THRESHOLD``   -27.5 to -24.5   -1      2       refused
\                     -23.0 to 5.5     0 to 2  2       crossing
\                     7.0 to 25.0      3 to 4  1 or 0  finished
read ``MAP_DATA``     -27.0 to -24.0   -1      2       refused
\                     -22.5 to 15.0    0 to 3  2       crossing
\                     16.5 to 25.5     4       1       finished
===================== ================ ======= ======= =========

Every crossing access ended two ``pclk`` cycles after S; no trial ended three
cycles after it, which the interface also allows. A read of ``MAP_DATA``
crosses longer, since the core domain reads the erasure map through the
partition, so it stays crossing for offsets where a ``THRESHOLD`` access has
already finished.

The fault case (``make cdc-reset-case``, case ``cdc_reset_acknowledge``)
applies the one-line fault to a copy of the RTL: the run fails, with "access
still crossing when STATUS fell ended without pslverr" in all 66 crossing
trials, and the finished and refused trials unchanged. In Verilator the same
copy stops at the first such message.

Not covered by this run: an access that follows a crossed access with no idle
``pclk`` cycle (its request rises one cycle late) when the reset falls, and a
``presetn`` together with the core reset.
