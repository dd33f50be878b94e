r16: release 1.1, make signoff from a clean checkout
====================================================

``make signoff SIGNOFF_FLAGS="-j 6"`` in a fresh clone of commit
``edcbbeb`` with an empty build folder, 115 minutes. Synthesis and layout
rebuilt 1.0 with its final DEF byte-identical to r13's (md5
``dc662a21e622f037ae52bfa5cf66f03e``). The ECO stage gave the DEF of run r15
(md5 ``de4db862f5d31e30d6494e79961ae3fb``), and the views of both were
written and read back. The LEF, pin table and pin script of 1.1 are
byte-identical to those of 1.0.

The two sign-off runs went side by side with the own checks of 1.0. About
ten minutes in, with 44 GB of the machine's 47 in use, the kernel killed
the run of 1.1 for want of memory, after seven of its checks had passed
(``Out of memory: Killed process 18461 (python3) ... anon-rss:8617648kB``),
so the target itself ended with an error. ``signoff run
signoff/tahoua_rpe_eco11.toml --release -j 5`` was then run alone on the
same build, beside the rest of the 1.0 run.

1.0::

    PASS  ir           2 of 2 items passed, 1484 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tahoua_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.1 with the release bars::

    PASS  frozen       10 of 10 items passed, 321 s
    PASS  equiv        6 of 6 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 473 s
    PASS  slack        36 of 36 items passed, 1015 s
    PASS  ir           2 of 2 items passed, 1531 s
    PASS  drc          3 of 3 items passed, 2299 s
    PASS  exceptions   3 of 3 items passed, 3123 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tahoua_rpe-eco11: 31 passed; not applicable: antenna, levels, faults

Own checks, all passing. 1.0: memories (no 256x128 in 70 netlists and
DEFs), floorplan 25 of 25 and 42 of 42, four-state reset, scan shift of 16
chains, random-start resets 6 of 6, the bench in the four-state simulator
12 of 12, SLVT 4.0%, clock tree in both modes at SS, TT and FF (``clk``
300.6 to 348.5 ps at SS). 1.1: four-state reset on the patched RTL,
random-start resets 6 of 6, the bench in the four-state simulator 12 of 12,
the 1.1 bench failing its late run on the 1.0 RTL in both simulators, four
broken skips caught, scan shift of the 16 chains of the ECO netlist, clock
tree in both modes at SS, TT and FF (``clk`` 302.2 to 348.8 ps at SS) and
SLVT 4.5%.

=====================================  ===================  ===================
Figure                                 1.0 (r16, as r13)    1.1 (r16)
=====================================  ===================  ===================
setup, func SS                         +131.2 ps            +65.0 ps
hold, func FF and shift FF             +6.9 ps, +1.7 ps     +5.1 ps, +2.5 ps
static drop, worst rail                1.56%                1.57%
power on the workload                  54.5 mW              55.2 mW
cell area                              13,289 um2           13,609 um2
placed cells, synthesized cells        85,324, 71,691       87,957, 72,517
wire length                            -                    701,983 um
due to fetch after a burst, a spell    8, 44 cycles         5, 5 cycles
=====================================  ===================  ===================

Frozen against the 1.0 final database: 4,287 cells added, 1,654 removed, 0
moved, 4,601 changed in flavour or size, 16,943 nets routed again; ports,
pins, pin order, outline, placement (but for the removed cells), clock tree
(but for ``clkbuf_3_2__f_clk_trunk``, SLVT) and the M8, V8 and M9 layers
unchanged. Goals of 1.1: lag due to fetch 5 (at most 6), due to fetch 5 and
beat latency 11 as in 1.0, cells added 4,287 (at most 5,000) and shift hold
at FF +2.5 ps (at least +1.7 ps).

Worst paths through the ECO's cells, with r16's sign-off parasitics, one
corner a session (``make eco-paths``)::

    eco paths: func SS, worst max path through the new cells
    Startpoint: u_calendar.drain_q[0]$_SDFFE_PP0P_
    Endpoint: u_calendar.u_intake.second_offset_q[9]$_DFFE_PP_
                                  67.1   slack (MET)
    eco paths: func FF, worst min path through them
    Startpoint: u_regs.scale_q[3][22]$_DFFE_PP_
    Endpoint: u_core_config.scale_q[94]$_SDFFE_PP0P_
                                  27.2   slack (MET)
    eco paths: shift FF
    Startpoint: u_regs.scale_q[3][22]$_DFFE_PP_
    Endpoint: u_core_config.scale_q[94]$_SDFFE_PP0P_
                                  12.7   slack (MET)

The setup path is the intake offset of the skip, from the drain pointer
through the new two-bucket step. The hold paths run through the delay cell
in front of ``scale_q[94]``. After r16, a CI trial of ``.ci/run`` on commit ``7a9a106``
(which adds only documents, records and report targets to ``edcbbeb``), in
a fresh clone with an empty build folder and an empty HOME, took 6 minutes:
12 passed, 0 failed, the function checks of 1.1 among them. Not run:
``make check-views-cases`` on the views of 1.1.
