======================
Tahoua-RPE rebank note
======================

Tahoua-RPE was planned on six fakeram_256x128 macros, four for the calendar
slots and two for the flow table. The memory release withdrew that shape, so
the block now uses twelve fakeram_256x64 macros with the same total area. The
memory list is built from the installed kit without the withdrawn shape, and
no netlist or DEF of the block may contain a 256x128 instance.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - 256x128 plan
     - 256x64 now
   * - Calendar
     - 4 macros, two slots a word
     - 8 macros, one slot a word
   * - Flow table
     - 2 macros, one entry a word
     - 4 macros, half an entry a word
   * - Macro size
     - 16.72 x 84 um
     - 16.72 x 42 um
   * - Macro area in all
     - 8,426 um2
     - 8,426 um2
   * - Input pins
     - 6 x 138 = 828
     - 12 x 74 = 888

No access gains a cycle. With one slot in each word, an insert is a single
write. Two slots in a 128-bit word would have needed a read-modify-write,
because the macro has no write mask, and that second access would have
competed with the claims. Slot ``s`` of bucket ``b`` goes to row ``b[0]``,
column ``(s + b[2:1]) mod 4`` at address ``b[8:1]``, so a claim reads up to
four slots from the four macros of one row in one cycle. The two halves of a
flow table entry sit at the same address in the two macros of a pair and are
read, or written, in the same cycle, so a frame never sees half of an old
entry.

The cost is in the floorplan. Twice as many calendar macros sit next to the
bucket array, and the 60 extra inputs need about 300 more hold buffers. The
macros are placed as mirrored pairs around shared 8 um channels that hold
their registers and hold buffers.

Read-path slack
===============

The slack is taken from each macro's clock pin to its read data register,
at the slow corner in functional mode, on the final layout of run r06 with
the parasitics that sign-off extracted (``scripts/report_macro_paths.tcl``).
Calendar macros are named by bank, so ``g_bank[5]`` stands for
``u_calendar.g_bank[5].u_bank.u_sram.u_macro``. The flow table macros are
``u_rewriter.u_head.g_context[N].u_sram.u_macro`` with N = 2 x pair + half.
The figures rest on the typical-only SRAM model with a 10% derate, so every
one of them is an estimate. The address inputs have 196 to 376 ps
of setup slack.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Macro
     - Use
     - Slack (ps)
   * - ``g_bank[0]``
     - Calendar row 0 (even buckets), column 0
     - 851.5
   * - ``g_bank[1]``
     - Calendar row 0, column 1
     - 849.1
   * - ``g_bank[2]``
     - Calendar row 0, column 2
     - 836.8
   * - ``g_bank[3]``
     - Calendar row 0, column 3
     - 820.8
   * - ``g_bank[4]``
     - Calendar row 1 (odd buckets), column 0
     - 869.7
   * - ``g_bank[5]``
     - Calendar row 1, column 1
     - 866.8
   * - ``g_bank[6]``
     - Calendar row 1, column 2
     - 861.1
   * - ``g_bank[7]``
     - Calendar row 1, column 3
     - 851.2
   * - flow pair 0, half 0
     - Flows 0 to 255, entry bits 63:0
     - 805.6
   * - flow pair 0, half 1
     - Flows 0 to 255, entry bits 127:64
     - 811.9
   * - flow pair 1, half 0
     - Flows 256 to 511, entry bits 63:0
     - 822.4
   * - flow pair 1, half 1
     - Flows 256 to 511, entry bits 127:64
     - 858.1

Latencies
=========

The measured column comes from the testbench's workload run
(``+test=workload``) in the sign-off run r06, as the figures
``bench_due_to_fetch_cycles`` and ``bench_beat_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, in cycles without contention
     - Bound
     - Allocated
     - Measured
   * - Bucket due to first fetch request
     - 6
     - 5
     - 5
   * - Packet beat in to beat out
     - 12
     - 11
     - 11
