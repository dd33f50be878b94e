r13: make signoff from a clean checkout, with the calendar fix R37
==================================================================

``make signoff SIGNOFF_FLAGS="--record -j 12"`` in a fresh clone of commit
``1f10996`` with an empty build folder: synthesis, layout, views, the whole
sign-off run and the project's own checks, in 86 minutes. The layout is new,
because the calendar's empty flag gained a term (R37). It wrote
``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 977 s
    PASS  exceptions   3 of 3 items passed, 4814 s
    PASS  clocks       13 of 13 items passed, 4814 s
    PASS  constrained  19 of 19 items passed, 4815 s
    PASS  sdc          20 of 20 items passed, 4816 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tahoua_rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed and the target exited 0: clock
tree in both modes at SS, TT and FF, scan shift through 16 chains (1,127 to
1,141 flops), four-state reset, memories, floorplan, random-start resets
(6 of 6), the twelve bench runs in the four-state simulator (12 of 12) and
the SLVT share (4.0%).

=========================  ==========  ==========
figure                     r12         r13
=========================  ==========  ==========
power (workload, TT)       54.7 mW     54.5 mW
static drop, VDD           1.46%       1.56%
static drop, VSS           1.42%       1.42%
setup, func SS             +74.2 ps    +131.2 ps
setup, shift SS            +1.14 ns    +1.15 ns
hold, func FF              +5.7 ps     +6.9 ps
hold, shift FF             +5.7 ps     +1.7 ps
clk insertion at SS        300-344 ps  301-349 ps
clk skew at SS             44.1 ps     47.9 ps
clk_ctrl insertion at SS   351-355 ps  363-367 ps
placed cells               84,459      85,324
synthesized cells          71,370      71,691
SLVT share                 3.7%        4.0%
=========================  ==========  ==========

The VDD drop is worst at a cell near (25.8, 138.0) um, west of the north
calendar macros, and the VSS drop at ``g_bank[4]``. Hold in shift mode at
FF is the thinnest margin of the block, 1.7 ps. The clock tree figures are
those of the project's clock tree check with this run's parasitics.

Not run here: the hand-off view cases (``make check-views-cases``) and the
read-path slack of each SRAM, which follow in the release record.
