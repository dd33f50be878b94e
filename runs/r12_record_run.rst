r12: whole sign-off on the layout with the sized SRAM gates, recorded
=====================================================================

``signoff run signoff/tahoua_rpe.toml --record`` on the layout of commit
``c502c89``, built in a clone of the repository from the floorplan on, with
an empty pending list. It wrote ``runs/signoff.csv``::

    PASS  bench        15 of 15 items passed, 75 s
    PASS  gatesim      24 of 24 items passed, 442 s
    PASS  lvs          7 of 7 items passed, 492 s
    PASS  drc          3 of 3 items passed, 648 s
    PASS  slack        36 of 36 items passed, 722 s
    PASS  ir           2 of 2 items passed, 900 s
    ERROR sdc          0 of 1 items passed, 4314 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
            see .../timing/shift/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 4314 s
    ERROR clocks       0 of 1 items passed, 4314 s
    ERROR constrained  0 of 1 items passed, 4314 s
    SIGNOFF FAIL tahoua_rpe (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

=========================  ==========  ==========  ==========
figure                     r08         r11         r12
=========================  ==========  ==========  ==========
power (workload, TT)       78.8 mW     54.6 mW     54.7 mW
static drop, VDD           3.91%       1.46%       1.46%
static drop, VSS           4.13%       1.42%       1.42%
setup, func SS             +76.0 ps    +32.8 ps    +74.2 ps
setup, shift SS            +1.00 ns    +1.16 ns    +1.14 ns
hold, func FF              +7.5 ps     +2.3 ps     +5.7 ps
hold, shift FF             +7.4 ps     +2.7 ps     +5.7 ps
clk insertion at SS        268-329 ps  302-384 ps  300-344 ps
clk skew at SS             60.2 ps     82.2 ps     44.1 ps
placed cells               83,655      84,420      84,459
SLVT share                 3.8%        2.3%        3.7%
=========================  ==========  ==========  ==========

The clock tree figures come from the project's clock tree check on this
layout with its sign-off parasitics (all six mode and corner pairs pass),
run before this record on the same database. The SRAMs' read paths have
771 to 849 ps of slack at SS and their address inputs 94 to 412 ps
(``make macro-paths``, estimates on the typical-only SRAM model).

Every check that finished passed, the drop among them. The four groups that
rest on the timer's audit of each mode did not: the shift-mode audit at SS
had written 63,599 lines after 60 minutes, against 141,346 lines in 33
minutes for the whole audit in run r11, whose SRAM gates still sat behind
their own buffers. The cause is not yet found. The four groups stand in
``signoff/pending`` with that reason for a while.

A rerun of only those four groups on the same layout, with the sign-off
command's patience raised to 6 in ``signoff/tahoua_rpe.toml``
(``--only clocks,sdc,constrained,exceptions``, 78 minutes)::

    PASS  exceptions   3 of 3 items passed, 4649 s
    PASS  constrained  19 of 19 items passed, 4650 s
    PASS  clocks       13 of 13 items passed, 4650 s
    PASS  sdc          20 of 20 items passed, 4652 s
    SIGNOFF PARTIAL tahoua_rpe (not signed off): 4 passed

The audit finished in about 70 minutes; it was slow, not stuck. Every check
of the sign-off command has now passed on the r12 layout, but in two runs,
not one, and not from a clean checkout. That whole run is still to do.
