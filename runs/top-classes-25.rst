top-classes-25: the top's own units read as path classes at 900 MHz
====================================================================

``make path-classes`` (``scripts/path_classes.tcl``, commit 8624837, with its
targets from 4c53168) ran on the build of closing-25, a fresh clone of commit
4f2336f whose layouts equal release 2.0's view digests (``make check-release
RELEASE=2.0`` on that build: 14 same, 0 differs, the hand-off views not
checked). Each corner is a session of its own on the flat die: both final
netlists, the top's SPEF and the partition's SPEF for each of its eight copies,
the top's functional constraints with the propagated tree, setup at SS and hold
at FF. A class is the set of the top's own registers under one unit's name;
each line gives the worst path that ends at one of them (into) and the worst
that starts at one of them (out of).

.. code-block:: text

   class: mark_arbiters 992 registers, worst setup path into: slack 131.5 ps from u_cdc.access_addr[2]$_DFF_P_/QN to g_map[6].u_mark_arbiter.apb_ahead[2]$_SDFFE_PP0P_/D
   class: mark_arbiters 992 registers, worst setup path out_of: slack 48.0 ps from g_map[2].u_mark_arbiter.queue_index[3][5]$_DFFE_PP_/QN to scan_out[2]
   pass: mark_arbiters func setup slack 48.0 ps
   class: rank_counters 1723 registers, worst setup path into: slack 42.8 ps from u_cdc.access_addr[3]$_DFF_P_/QN to u_rank_counters.read_value[18]$_DFF_P_/D
   class: rank_counters 1723 registers, worst setup path out_of: slack 43.8 ps from u_rank_counters.threshold_last[1]$_DFF_P_/QN to u_rank_counters.g_counter[54].count0[1]$_SDFFE_PP0P_/D
   pass: rank_counters func setup slack 42.8 ps
   class: report_unit 933 registers, worst setup path into: slack 47.9 ps from kind_select[14]$_SDFF_PP0_/QN to u_report.g_channel[3].g_kind[3].count[2]$_SDFF_PP0_/D
   class: report_unit 933 registers, worst setup path out_of: slack 49.5 ps from u_report.read_pointer[0]$_SDFFE_PP0P_/QN to u_report.head_entry[1]$_DFF_P_/D
   pass: report_unit func setup slack 47.9 ps
   class: register_file 234 registers, worst setup path into: slack 36.8 ps from u_part0/u_erasure.mrk_ready$_SDFF_PP0_/QN to u_registers.access_rdata[17]$_DFF_P_/D
   class: register_file 234 registers, worst setup path out_of: slack 42.8 ps from u_cdc.access_addr[3]$_DFF_P_/QN to u_rank_counters.read_value[18]$_DFF_P_/D
   pass: register_file func setup slack 36.8 ps
   CHECK PASSED: flat func slow
   pass: mark_arbiters func hold slack 10.2 ps
   pass: rank_counters func hold slack 10.9 ps
   pass: report_unit func hold slack 10.5 ps
   pass: register_file func hold slack 12.2 ps
   CHECK PASSED: flat func fast

Reading
-------

- The mark arbiters' worst setup path into them starts at the register
  file's APB access address and has 131.5 ps; the one from a partition's
  ``mrk_ready`` into ``apb_ahead`` is next. Their worst path out is a scan
  output port (48.0 ps), which the functional constraints time at the flow's
  scan output rule; within the die their worst is the mark arbiters' map read
  data into the register file, below.
- The rank counters' 1,723 registers (64 counters, eight slots in each of
  the eight channels, with their threshold and leak registers) are the top's
  largest unit.
  Their worst path is the APB read mux (42.8 ps); inside the unit, the
  threshold compare into a counter has 43.8 ps.
- The report unit's worst path is the kind select register into the
  per-channel kind counters (47.9 ps) and the log read pointer into the head
  entry (49.5 ps).
- The die's worst functional setup path at SS, +36.8 ps (flat timing,
  closing-24), is the register file's read data: a partition's ``mrk_ready``
  leaves through the partition's port buffer (139.5 ps of slew on 17.2 fF),
  crosses ten cells of the top's access logic and ends at
  ``u_registers.access_rdata[17]`` (arrival 1,502.7 ps against 1,539.5 ps
  required). It is a single-cycle path in ``clk_core`` with no exception.
- Hold at FF is +10.2 to +12.2 ps in every class, each worst on a scan input
  (the flat session times SI in the functional mode too).
- Every class passes with the period at 1,111 ps. The case
  ``make path-classes-case`` (the period cut to 900 ps) fails as it must, on
  all four classes at once: mark arbiters -154.1 ps (``apb_writing`` into
  ``u_registers.access_rdata``), rank counters -168.2 ps, report unit
  -163.1 ps, register file -174.2 ps; exit 0 of the case target.

No change followed from this reading. The register file's read mux is the
top's tightest class and carries the least room; it is the first place to look
if the top's setup slack falls in a later layout.
