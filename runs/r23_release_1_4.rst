r23: release 1.4, make signoff from a clean checkout
====================================================

``make signoff`` in a fresh clone of commit ``f7782a1`` with an empty build
folder, run once, on this machine's 15 cores and 47.2 GB. The commit is
that of run r22's passing attempt (``ff92711``) with the 1.4 record rows,
the sums of 1.4 in ``signoff/released.md5``, the picture and documents.
The target builds all five releases, compares the released ones byte for
byte with ``signoff/released.md5``, then judges 1.4 with the release bars
and 1.0, each sign-off with ``-j 6`` and beside its own checks, and the
clock tree check after it. A CI trial of the same commit from an empty
build folder and home ran beside the builds for their first 12 minutes:
21 passed, 0 failed, in 720 s.

Builds and comparison
---------------------

::

    builds: peak memory: 21.7 of 47.2 GB, wall 25 min, exit 0
    caught unparsed_line: unparsed line 10 of build/released_compare/unparsed_line.md5: ...
    caught missing_file: MISSING  1.4   eco14/cones/tahoua_rpe.v
    caught changed_byte: DIFFERS  1.0   final/tahoua_rpe.def (md5 205b7c75..., listed dc662a21...)
    released comparison: 3 of 3 broken copies refused
    released results in build: releases 1.0 1.1 1.2 1.3 1.4 compared, 11 files, 11 same, 0 differ, 0 missing, 0 unparsed
    RELEASED SAME

==========  ====================================  ======================
Release     Final DEF, md5                        Same as
==========  ====================================  ======================
1.0         ``dc662a21e622f037ae52bfa5cf66f03e``  r13, r14, r16, r18, r19, r21
1.1         ``de4db862f5d31e30d6494e79961ae3fb``  r15, r16, r18, r19, r21
1.2         ``6312e44513c20e34e8396f3d8aab9f2e``  r17, r18, r19, r21
1.3         ``f1540a08d3a3566a12b36b4468c3b546``  r20, r21
1.4         ``2a0578c454c4ebabd9bed785ace3c6f8``  r22
==========  ====================================  ======================

The synthesized netlists equal theirs too, for 1.4 both the whole 1.4
synthesis and the cone netlist that sign-off proves the layout against. So
the ECO stage, started from a 1.3 database rebuilt from the sources, gave
the layout of r22 to the byte. The views of each release were written and
read back.

Release 1.4
-----------

``signoff run signoff/tahoua_rpe_eco14.toml --release -j 6``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  frozen       8 of 8 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 441 s
    PASS  power        3 of 3 items passed, 768 s
    PASS  slack        36 of 36 items passed, 843 s
    PASS  equiv        6 of 6 items passed, 913 s
    PASS  ir           2 of 2 items passed, 1098 s
    PASS  rtl          7 of 7 items passed, 1239 s
    PASS  gatesim      24 of 24 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1665 s
    PASS  mutants      2 of 2 items passed, 1782 s
    PASS  clocks       13 of 13 items passed, 3722 s
    PASS  sdc          20 of 20 items passed, 3723 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tahoua_rpe-eco14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    peak memory: 28.5 of 47.2 GB, wall 62 min, exit 0

Its figures are those of run r22 to the last digit: 62.393 mW, setup
+48.0 ps, hold +4.3 ps, 73,747 cells in the cone netlist, 661,984 um of
wire, 17 nets rerouted and no cell added, removed, moved or resized. The
goals check held the four zero-cell goals and the 1.1 cycle figures. The
own checks beside it and the clock tree check after it::

    pass no fakeram_256x128 in 32 netlists and DEFs below build/eco14
    XPROP PASS
    random start: 6 passed, 0 failed
    four-state bench: 12 passed, 0 failed
    SCAN PASS: 16 chains, 6105 steps
    42 passed, 0 failed                      (floorplan and scan targets on the final DEF)
    pass spares (840 cells and 140 tie cells for 70 clusters)     (with the ECO list)
    pass SLVT share 10.8% is within 32%
    clk        17447     271.8     283.6     331.7      59.9     350      80  pass   (func SS)
    clk_ctrl     791     381.1     383.1     385.7       4.7     420      80  pass   (func SS)
    clk        18238     271.8     284.6     331.7      59.9     350      80  pass   (shift SS)
    release 1.4: own checks pass, sign-off peak memory: 28.5 of 47.2 GB, wall 62 min, exit 0

The clock tree passed in both modes at SS, TT and FF. The 1.3 against 1.4
table, the power by unit and class, the worst paths through the rewired
spares, the layers changed and the reading of 1.3 are in the record of run
r22, whose layout this is, and the layout picture with the used clusters
marked is ``runs/tahoua_rpe_eco14.png``.

Release 1.0
-----------

``signoff run signoff/tahoua_rpe.toml -j 6``, beside its own checks::

    PASS  slack        36 of 36 items passed, 645 s
    PASS  ir           2 of 2 items passed, 1269 s
    PASS  mutants      2 of 2 items passed, 1839 s
    PASS  clocks       13 of 13 items passed, 5360 s
    PASS  sdc          20 of 20 items passed, 5361 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tahoua_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release 1.0: own checks pass, sign-off peak memory: 29.0 of 47.2 GB, wall 90 min, exit 0

Its figures are those of run r13: setup +131.2 ps, hold +1.7 ps, 54.547 mW.
The own checks (four-state reset, scan shift through 16 chains,
random-start resets 6 of 6, the bench in four states 12 of 12, SLVT 4.0%)
and the clock tree check in both modes at SS, TT and FF passed (``clk``
300.6 to 348.5 ps with 47.9 ps of skew at SS).

The whole target
----------------

``make signoff`` ended with exit 0::

    builds: peak memory: 21.7 of 47.2 GB, wall 25 min, exit 0
    compare: peak memory: 1.2 of 47.2 GB, wall 0 min, exit 0
    released results in build: releases 1.0 1.1 1.2 1.3 1.4 compared, 11 files, 11 same, 0 differ, 0 missing, 0 unparsed
    release 1.4: peak memory: 28.5 of 47.2 GB, wall 62 min, exit 0
    release 1.0: peak memory: 29.0 of 47.2 GB, wall 90 min, exit 0
    peak memory: 29.0 of 47.2 GB, wall 177 min, exit 0

So one invocation rebuilt 1.0 to 1.4 byte for byte, refused three broken
lists of sums, and signed off 1.4 with the release bars, its power goal and
the record, and 1.0 again, each with every own check, in 177 minutes, within
the four hours that the plan allows. The builds took 25 minutes against 22
in r21, with the 1.4 synthesis, ECO stage and views added and the CI trial
beside them. The 1.4 sign-off took 62 minutes against 58 in r22.

Not run here: ``make signoff-all``, which would judge 1.1, 1.2 and 1.3 as
well and take about five hours by these times, and ``make
e14-layout-equivalence``, which gave no answer after r22.
