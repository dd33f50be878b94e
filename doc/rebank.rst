======================
Tahoua-RPE rebank note
======================

Tahoua-RPE was planned on six fakeram_256x128 macros. The memory release
withdrew that shape, so the block now uses twelve fakeram_256x64 macros of
the same total area (8,426 um2), 16.72 x 42 um each. The calendar takes eight
with one slot a word, and the flow table four, as two pairs whose macros
each hold one half of a 128-bit entry. The 60 extra inputs (888 against 828)
cost about 300 more hold buffers in the channels between mirrored pairs.

No access gains a cycle. With one slot a word an insert is a single write,
where two slots in a 128-bit word would have needed a read-modify-write,
because the macro has no write mask. A claim reads up to four slots from the
four macros of one row in one cycle, and both halves of a flow table entry
are read, or written, in the same cycle, so a frame never sees half of an old
entry. Each macro's clock now runs through a clock gate enabled by its chip
enable, which adds no cycle to any access.

Memory release
==============

``make setup`` lists every fakeram shape of the installed kit with its LEF,
Liberty and Verilog model, and marks which ones the design uses. It never
lists the withdrawn 256x128 shape, and it leaves out a shape that lacks a
Liberty or a model. It stops with an error when the design asks for a shape
that is not in that list, or one whose only model is an empty module.
``make signoff`` and CI fail on any 256x128 instance in a netlist or DEF of
the build.

Read-path slack
===============

The slack runs from each macro's clock pin to its read data register, at SS
in functional mode, on the final layout of run r13 (release 1.0) and on the
ECO layout of release 1.1, each with its sign-off parasitics (``make
macro-paths``, for 1.1 on the parasitics of the sign-off check of that layout
in run r15). It rests on the typical-only SRAM model with a 10% derate, so
every figure is an estimate. The address inputs have 227 to 466 ps of setup
slack in 1.0 and 203 to 466 ps in 1.1, where new logic of the drain skip
lies beside the calendar banks' address paths. The 1 GHz grade (release
1.2) is timed the same way on its own final layout with the parasitics of
its sign-off check (run r17, ``make grade-macro-paths``): its cycle is
250 ps shorter, and its read paths keep 512 to 594 ps and its address and
write inputs 91 to 296 ps. Release 1.3, the same grade on a low-power base,
is timed the same way on its final layout (run r20, ``make
lp-macro-paths``). Its read paths keep 489 to 574 ps and its address and
write inputs 105 to 327 ps. On a layout placed anew, the calendar banks' read
paths lost 2 to 39 ps against 1.2 and the flow table's 10 to 55 ps. Release
1.4, a metal-only change of 1.3, reads the same to 0.1 ps on its own
sign-off parasitics (run r22, ``make e14-macro-paths``), so the 1.3 column
stands for it.

====================  =======================================  ==========  ==========  ==========  ==========
Macro                 Use                                      1.0 (ps)    1.1 (ps)    1.2 (ps)    1.3 (ps)
====================  =======================================  ==========  ==========  ==========  ==========
``g_bank[0]``         Calendar row 0 (even buckets), column 0  821.0       821.1       528.6       489.3
``g_bank[1]``         Calendar row 0, column 1                 821.5       821.5       516.1       502.1
``g_bank[2]``         Calendar row 0, column 2                 818.1       814.2       525.3       494.1
``g_bank[3]``         Calendar row 0, column 3                 817.8       812.8       525.8       493.9
``g_bank[4]``         Calendar row 1 (odd buckets), column 0   855.2       855.2       577.8       574.3
``g_bank[5]``         Calendar row 1, column 1                 840.2       846.6       571.1       569.5
``g_bank[6]``         Calendar row 1, column 2                 838.2       832.2       565.3       562.2
``g_bank[7]``         Calendar row 1, column 3                 853.3       847.5       581.7       564.9
flow pair 0, half 0   Flows 0 to 255, entry bits 63:0          780.6       780.0       511.6       501.7
flow pair 0, half 1   Flows 0 to 255, entry bits 127:64        793.1       792.4       530.9       516.1
flow pair 1, half 0   Flows 256 to 511, entry bits 63:0        836.5       836.5       579.6       547.4
flow pair 1, half 1   Flows 256 to 511, entry bits 127:64      844.8       844.8       593.5       538.6
====================  =======================================  ==========  ==========  ==========  ==========

``g_bank[N]`` stands for ``u_calendar.g_bank[N].u_bank.u_sram.u_macro``, and
a flow table macro is ``u_rewriter.u_head.g_context[N].u_sram.u_macro`` with
N = 2 x pair + half.

Latencies
=========

The occupancy loop reads a bucket's count and writes it back in the same
cycle. The bench run ``+test=loop`` shows it by offering four descriptors
back to back into one bucket and twenty that carry over five buckets, all of
which must be fetched from their expected buckets. Had the write-back taken
a second cycle, the second of two back-to-back inserts would read a stale
count and take the slot of the first. The other two figures are
``bench_due_to_fetch_cycles`` and ``bench_beat_latency_cycles`` of the
workload run (``+test=workload``), both in run r13 at commit ``1f10996``.

=====================================  =====  ========  ====================
Figure, in cycles without contention   Bound  Designed  Measured in run r13
=====================================  =====  ========  ====================
Occupancy loop, count read to write    1      1         1 (``+test=loop``)
Bucket due to first fetch request      6      5         5
Packet beat in to beat out             12     11        11
=====================================  =====  ========  ====================
