r17: the 1 GHz grade, starting point and first attempt
======================================================

Starting point
--------------

We timed the 1.1 final layout (run r16's DEF, md5 ``de4db862...``) at SS
with the slow-corner parasitics of its r16 sign-off, under the grade's
constraints (``scripts/grade_endpoints.tcl``, grouped by
``scripts/grade_groups.py``). Under the 800 MHz constraints the same
script reads +63.3 ps, against +65.0 ps from sign-off. At 1 GHz::

    grade endpoints: 4050 endpoints at or under 0.0 ps, worst -186.7 ps
    tns max -199629.31

     worst ps  count   sum ns  group
       -186.7      1    -0.19  u_scaler.bucket_late_q
       -182.9     10    -1.47  u_calendar.u_intake.second_offset_q
       -173.1     50    -4.06  u_calendar.drain_q
       -166.4     10    -1.53  u_calendar.u_intake.first_offset_q
       -162.6     49    -3.74  u_calendar.lag_q
       -147.7      8    -0.79  u_calendar.u_loop.total_q
       -147.3     31    -3.13  u_rewriter.u_crc.data_term_q
       -141.6    471   -26.40  u_calendar.u_loop.drain_select_q
       -137.8      1    -0.14  u_calendar.hold_q
       -117.6   1533   -88.27  u_calendar.u_loop.count_q
        -82.1    415   -13.99  u_rewriter.u_fcs.data_q
        -81.4    481   -21.99  u_calendar.u_loop.closed_behind_q

The worst paths read as follows. ``bucket_late_q`` is a comparison built as
a chain of 33 AO/OA332 cells. The intake offsets take ``drain_q`` through a
ripple of seven FAx1 carries and then 11 cells of the 1.1 ECO. ``drain_q``
is fed through 33 small SLVT gates of the ECO's copied skip cone.
``drain_select_q`` waits on ``log2_q`` driving 27 loads through RVT
inverters at 140 to 170 ps of slew. The loop's ``count_q`` is about 25
levels. Most of this is the area-minded synthesis at 1,250 ps and the ECO's
cones, so the first fix is a new synthesis, not RTL. The specification
(section The 1 GHz grade) gives the full table and the plan.

Synthesis
---------

The grade's sources synthesized at 1,000 ps, slack before layout with ideal
clocks and wires by fan-out (the estimate is synthesis's own figure of the
period after layout):

=============================  ======  ===========  ===========  =======
Build                          Cells   Worst (ps)   Estimate     Time
=============================  ======  ===========  ===========  =======
balanced, default effort       72,872  -169.3       1,000 ps     11 s
balanced, high effort          72,229  -261.2       1,000 ps     35 s
speed, high effort (taken)     73,624  -44.1        859 ps       45 s
speed, max effort              72,845  -38.4        859 ps       86 s
=============================  ======  ===========  ===========  =======

The balanced builds stop once their estimate meets the clock. The speed
build keeps going, and its estimate of 859 ps leaves margin for the
layout. The max-effort build came to the same estimate in twice the time.

Attempt 1
---------

Commit ``b658e18`` (flow inputs as in ``dda24e2``): the speed synthesis,
the 1.0 floorplan and pins, a 20 ps setup margin in repair, and the clock
tree, its root and the SRAM clock buffers in SLVT (``grade/settings.tcl``).
The whole flow took 3 minutes 18 seconds on 8 threads, and its final DEF
(md5 ``6312e44513c20e34e8396f3d8aab9f2e``) came out the same again from a
clean checkout of commit ``70d13b1``. The flow's own
timer, with both corners loaded:

===========  ============  ===========
Stage        Setup (ps)    Hold (ps)
===========  ============  ===========
placement    +64.8         -
clock tree   +13.8         +3.9
routing      +37.6         +10.0
===========  ============  ===========

Placement holds 78,573 cells without taps at 54.2% utilization, and the
repair at placement changed the flavour of 59,663 cells, mostly back to RVT
on paths with slack, so the final netlist has 4.4% SLVT against 12.5%
after synthesis.

Sign-off: ``signoff run signoff/tahoua_rpe_1ghz.toml --record -j 8``::

    PASS  bench        15 of 15 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  frozen       4 of 4 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 439 s
    PASS  rtl          7 of 7 items passed, 754 s
    PASS  power        3 of 3 items passed, 799 s
    PASS  slack        36 of 36 items passed, 859 s
    PASS  ir           2 of 2 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 1232 s
    PASS  drc          3 of 3 items passed, 1258 s
    PASS  clocks       13 of 13 items passed, 6130 s
    PASS  sdc          20 of 20 items passed, 6132 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS tahoua_rpe-1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before it, a run of the slack and electrical groups alone on the same
layout gave the same slack (+62.6 ps setup at func SS, +6.6 ps hold at FF),
and a run of power and ir first failed: the grade's bench ran its workload
at its 1.25 ns default while the mode signs off 1 ns. The grade's design
description now passes ``+period_ns=1.0`` to every bench run, and the
second run passed (68.12 mW, drop 1.8094% VDD and 1.7636% VSS).

Worst setup path at func SS, from the sign-off report::

    Startpoint: u_scaler.diff_scale_q[14]$_DFFE_PP_
    Endpoint: u_scaler.part_high_q[50]$_DFFE_PP_
    0.2750 ^ u_scaler.diff_scale_q[14]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
    0.4917 v rebuffer20780/Y (BUFx4f_ASAP7_75t_SL)        fan-out 31
    0.7272 v _093623_/SN (FAx1_ASAP7_75t_L)
    1.1321 ^ u_scaler.part_high_q[50]$_DFFE_PP_/D         data arrival
    1.1947                                                 data required
    0.0626   slack (MET)

The next is the occupancy loop, ``drain_select_q[466]`` to
``count_q[735]``, at +66.7 ps. Hold at FF is +6.6 ps in both modes.

Own checks on the same layout (``make grade-checks``, and ``make
grade-clock-tree`` on the parasitics of the whole sign-off, which gave the
same figures as those of the slack run)::

    pass no fakeram_256x128 in 35 netlists and DEFs below build/g1ghz
    25 passed, 0 failed                      (floorplan, both stages)
    XPROP PASS
    random start: 6 passed, 0 failed
    four-state bench: 12 passed, 0 failed
    SCAN PASS: 16 chains, 6105 steps
    pass SLVT share 4.4% is within 32%
    clk        17447     266.9     279.6     306.2      39.3     350      80  pass   (func SS)
    clk_ctrl     791     316.8     318.5     320.2       3.4     420      80  pass   (func SS)
    clk        18238     266.9     280.7     307.5      40.6     350      80  pass   (shift SS)

The clock tree passes in both modes at SS, TT and FF. The views were
written and read back (``make grade-views``), their pin table and pin script
byte-identical to those of 1.0, and the 16 broken views of
``tests/cases/hand_off_views`` were refused. The SRAM read paths keep 512
to 594 ps and the address and write inputs 91 to 296 ps at SS (``make
grade-macro-paths``).

Against 1.1, generated by ``scripts/release_table.py`` from the two
sign-off reports:

==========================  ========  ========
Figure                      1.1, r16  1.2, r17
==========================  ========  ========
clock period, ns            1.25      1.00
setup, func SS, ps          +65.0     +62.6
setup, func TT, ps          +281.6    +193.0
setup, func FF, ps          +335.9    +233.5
setup, shift SS, ps         +1148.4   +1002.9
hold, func SS, ps           +21.5     +22.4
hold, func TT, ps           +12.2     +14.1
hold, func FF, ps           +5.1      +6.6
hold, shift FF, ps          +2.5      +6.6
power, mW                   55.2      68.1
SRAM power, mW              29.0      35.8
clock power, mW             6.1       7.7
leakage, mW                 1.66      1.66
static drop, worst rail, %  1.57      1.81
cells after synthesis       72,517    73,612
placed cells                87,957    85,851
cell area, um2              13,609    13,462
utilisation, %              56.3      55.9
wire length, um             701,983   661,525
vias                        914,848   891,593
die area, um2               41,155    41,155
==========================  ========  ========

Memory
------

``scripts/peak_memory.sh`` sampled the machine's memory in use every 5 s
while the sign-off ran::

    peak memory: 33.2 of 47.2 GB, wall 102 min, exit 0

That is the machine, not the sign-off alone: a CI trial of 7 minutes, the
views and the own checks of the grade ran beside it. The timer's audits of
both modes at SS took about 88 of the 102 minutes. Two such sign-offs side by
side would not fit in 47 GB, which is why ``make signoff`` now runs them one
after another.

Views of 1.1
------------

``make eco-views-cases`` read the 16 broken views of
``tests/cases/hand_off_views`` against the views of 1.1, which run r16 had
not done, and refused every one (``16 broken views refused``). Its views
had to be written again first, and that failed at once: since the stage
files name each release's build folder, the pin script was looked for in
the 1.1 folder, which has no floorplan. It now comes from the 1.0 floorplan
again, and the LEF and pin script of 1.1 are byte-identical to those of
1.0.

Not done in r17
---------------

The sign-off ran without the release bars, since ``--record`` and
``--release`` do not combine. ``make signoff`` from a clean checkout, which
judges 1.0, 1.1 and the grade one after another with the release bars on
the grade, has not run.
