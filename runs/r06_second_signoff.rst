r06: name clashes, grid vias, shift clock and hold margin, second whole sign-off
================================================================================

Fixes on the r05 findings (flow commit ``ed3cf78``):

- Cells and nets made by the clock and scan scripts got distinct names
  (``clk_test_delay_net_N``, ``scan_enable_leaf_net_C_S``). The old netlist
  had 595 cell and net pairs of one name.
- The M6 to M9 via stacks use ``-cut_pitch {0.34 0.08} -max_columns 2``, so
  the V6 cuts stand 52 nm apart and the M7 landings are 0.628 um wide.
- The test-clock delay cells bring the control registers just ahead of the
  latest core register in shift mode, instead of matching their functional
  arrival, and the tree stage repairs hold in shift mode as well (715
  buffers).
- The hold margin at routing went from 5 to 10 ps (about 370 buffers).

``signoff run signoff/tahoua_rpe.toml --record``, 35 minutes::

    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.9059 % (at most 2), 27.3 mV at u_calendar.g_bank[5]...u_macro (35.252, 158.52)
            fail drop/VSS: 4.1317 % (at most 2), 28.9 mV at u_calendar.g_bank[4]...u_macro (10.52, 158.904)
    SIGNOFF FAIL tahoua_rpe (not signed off): 27 passed; failed: ir

=========================  ==========  ==========
figure                     r05         r06
=========================  ==========  ==========
setup, func SS             +57.6 ps    +76.0 ps
hold, func FF              +4.2 ps     +7.5 ps
hold, shift FF             +4.3 ps     +7.4 ps
our check, shift SS clk    356.9 ps    328.6 ps
our check, shift SS skew   94.1 ps     60.2 ps
DRC markers                1,747       0
placed cells               82,474      83,655
power (workload, TT)       -           78.8 mW
static drop, worst rail    -           4.13%
=========================  ==========  ==========

Diagnosis of the drop. A map of the VDD drop in 20 um squares shows a floor
of 6 to 9 mV near the bumps and 20 to 27 mV over the whole north band (y 120
to 180 um), where the four north calendar SRAMs sit 25 to 45 um above the
top row of bumps. M9 is thin, and a 1.6 um strap carries the current over
that distance at a 16.2 um pitch. The fix in r07 runs the M8 and M9 mesh at a
third of that pitch, which keeps every bump on a strap.
