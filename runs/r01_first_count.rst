r01: first synthesis and placement at a 128-byte window
=======================================================

The whole RTL of commit 4d97af3 was synthesized at the slow corner with the
window at its planned 128 bytes, then taken through floorplan, scan swap,
global placement, scan stitching, repair and detailed placement with ideal
clocks.

============================  ============  =================
figure                        plan          r01
============================  ============  =================
synthesized cells             about 59,000  71,827
placed standard cells         about 59,000  76,043
flops                         about 14,000  18,245
cell area with scan twins     10,000 um2    12,116 um2
SLVT share                    at most 32%   5.9%
worst setup slack, clk        -             +32.2 ps
global route overflow         -             0
============================  ============  =================

The outline follows from the count: (12,116 + 321 hold buffers + 8,427 of
macros) / 0.53 = 39,365 um2, which at 1.25:1 gives a core of 221.8 x 177.7 um.
That is larger than the plan's 209 x 167 um because the netlist is.

The calendar is what is large. Synthesized alone it held 34,355 cells, of
which the occupancy loop took 21,050: each of the 512 buckets carries about 30
cells for its share of the AND-OR reads, the five-position insert and pass
terms and its count and closed-bit updates, against the plan's 8,000 for the
whole loop. The rewriter was 25,414 cells at 128 bytes and 24,625 at 64, the
scaler about 6,000.

Worst paths after placement: the scaler's 64-bit sum (``u_scaler.delta_q[0]``
to ``u_scaler.depart_q[63]``, +32 ps), then the rewriter's sequence edit. The
occupancy loop (``u_calendar.u_loop.offset_q[9]`` to
``u_calendar.u_loop.total_q[11]``) had +98 ps and the SRAM read paths +757 to
+850 ps, estimates from the typical-only SRAM model.

Decision: no window setting comes near 50,000 instances, so the window was set
to the nearest, 64 bytes (r02). Function was neither padded nor cut.
